// ------------------------------------------------------------------
// ahb_master.svh   AHB-Lite master tasks and response monitor
// ------------------------------------------------------------------

// Included inside a bench module that declares hclk, ahb_reset_n, the
// ahb_* bus signals, errors and check(). The master drives and samples
// at the falling edge, half a cycle away from every register update.

localparam int SEQUENCE_MAX  = 512;
localparam int WAIT_LIMIT    = 40;
localparam logic [2:0] WORD  = 3'b010;

logic [11:0] sequence_address    [SEQUENCE_MAX];
logic        sequence_write      [SEQUENCE_MAX];
logic [2:0]  sequence_size       [SEQUENCE_MAX];
logic [31:0] sequence_write_data [SEQUENCE_MAX];
logic [31:0] sequence_read_data  [SEQUENCE_MAX];
logic        sequence_response   [SEQUENCE_MAX];
int          sequence_waits      [SEQUENCE_MAX];
logic        sequence_aborted;
int          longest_wait = 0;

task automatic bus_idle();
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hsize  = WORD;
  ahb_haddr  = 12'h000;
endtask

// Runs transfers 0 to count-1 back to back, each address phase in the
// data phase of the one before. Stops when the bus reset asserts.
task automatic ahb_sequence(input int count);
  int  address_index;
  int  data_index;
  int  waits;
  logic ready_now;

  address_index    = 0;
  data_index       = -1;
  waits            = 0;
  sequence_aborted = 1'b0;
  @(negedge hclk);
  while (address_index < count || data_index >= 0) begin
    if (!ahb_reset_n) begin
      sequence_aborted = 1'b1;
      bus_idle();
      break;
    end
    if (address_index < count) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = sequence_address[address_index];
      ahb_hwrite = sequence_write[address_index];
      ahb_hsize  = sequence_size[address_index];
    end else begin
      bus_idle();
    end
    if (data_index >= 0) begin
      ahb_hwdata = sequence_write_data[data_index];
    end else begin
      ahb_hwdata = 32'hdead_beef;
    end
    ready_now = ahb_hready;
    if (ready_now) begin
      if (data_index >= 0) begin
        sequence_read_data[data_index] = ahb_hrdata;
        sequence_response[data_index]  = ahb_hresp;
        sequence_waits[data_index]     = waits;
        if (waits > longest_wait) begin
          longest_wait = waits;
        end
      end
      data_index = (address_index < count) ? address_index : -1;
      if (address_index < count) begin
        address_index++;
      end
      waits = 0;
    end else begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        check(1'b0, $sformatf("AHB transfer %0d still waiting after %0d cycles", data_index, waits));
        sequence_aborted = 1'b1;
        bus_idle();
        break;
      end
    end
    @(negedge hclk);
  end
endtask

task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic response);
  sequence_address[0]    = address;
  sequence_write[0]      = write;
  sequence_size[0]       = size;
  sequence_write_data[0] = write_data;
  sequence_read_data[0]  = 32'hx;
  sequence_response[0]   = 1'bx;
  ahb_sequence(1);
  read_data = sequence_read_data[0];
  response  = sequence_response[0];
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
  logic [31:0] read_data;
  logic        response;
  ahb_transfer(address, 1'b1, WORD, data, read_data, response);
  check(response === expect_error,
        $sformatf("write %h to %h response %b, expected %b", data, address, response, expect_error));
endtask

task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected);
  logic [31:0] read_data;
  logic        response;
  ahb_transfer(address, 1'b0, WORD, 32'h0, read_data, response);
  check(response === 1'b0 && read_data === expected,
        $sformatf("read %h gave %h response %b, expected %h", address, read_data, response, expected));
endtask

// ERROR takes two cycles: the first with ready low, then ready high
logic previous_response = 1'b0;
logic previous_ready    = 1'b1;

always @(negedge hclk) begin
  if (ahb_reset_n) begin
    if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
      check(previous_response === 1'b1 && previous_ready === 1'b0, "ERROR without its first cycle");
    end
    if (previous_response === 1'b1 && previous_ready === 1'b0) begin
      check(ahb_hresp === 1'b1, "ERROR first cycle not followed by ERROR");
    end
  end
  previous_response = ahb_hresp;
  previous_ready    = ahb_hreadyout;
end
