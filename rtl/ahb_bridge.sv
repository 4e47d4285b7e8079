// ------------------------------------------------------------------
// ahb_bridge.sv   AHB-Lite slave and request side of the handshake
// ------------------------------------------------------------------

module ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        core_alive
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WAIT_LOW,
    STATE_WAIT_ACK,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        bus_rst_n;
  logic        request_allowed;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        acknowledge_sync;
  logic        alive_sync;
  logic        transfer_start;
  logic        transfer_legal;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // The bus side leaves reset with the pin, which AHB-Lite releases
  // synchronously to hclk, so that it takes a transfer on the first edge
  // after the release. The assertion still comes through the synchronizer.
  assign bus_rst_n = hrst_n | hresetn;

  // ----------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------
  // Neither is reset, so that after a bridge reset they already show the
  // core's real acknowledge and alive flag rather than a cleared copy.
  sync_2ff u_sync_acknowledge (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_sync_alive (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_alive),
    .data_out (alive_sync)
  );

  // ----------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------
  assign transfer_start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // A request waits until the synchronized reset has released too. The
  // core may still answer a request that the reset cut off, and the wait
  // keeps the next request clear of that late acknowledge.
  assign request_allowed = ~acknowledge_sync & hrst_n;

  // ----------------------------------------------------------------
  // Transfer state
  // ----------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      state   <= STATE_IDLE;
      ready   <= 1'b1;
      error   <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ready <= 1'b1;
          error <= 1'b0;
          if (transfer_start) begin
            ready <= 1'b0;
            if (!transfer_legal || !alive_sync) begin
              error <= 1'b1;
              state <= STATE_ERROR;
            end else if (ahb_hwrite) begin
              state <= STATE_DATA;
            end else if (request_allowed) begin
              request <= 1'b1;
              state   <= STATE_WAIT_ACK;
            end else begin
              state <= STATE_WAIT_LOW;
            end
          end
        end

        // The bridge sees a bus reset one edge late, so the request of a
        // write waits a cycle after its data is taken. A reset in the data
        // phase then clears the bridge before it passes data that the
        // master may no longer drive.
        STATE_DATA: begin
          state <= STATE_WAIT_LOW;
        end

        STATE_WAIT_LOW: begin
          if (!alive_sync) begin
            error <= 1'b1;
            state <= STATE_ERROR;
          end else if (request_allowed) begin
            request <= 1'b1;
            state   <= STATE_WAIT_ACK;
          end
        end

        STATE_WAIT_ACK: begin
          if (!alive_sync) begin
            request <= 1'b0;
            error   <= 1'b1;
            state   <= STATE_ERROR;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              error <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              ready <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_ERROR: begin
          ready <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Request payload
  // ----------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE && transfer_start) begin
      request_address <= ahb_haddr;
      request_write   <= ahb_hwrite;
    end
    if (state == STATE_DATA) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // ----------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (state == STATE_WAIT_ACK && acknowledge_sync) begin
      read_data <= response_read_data;
    end
  end

  // The ports come straight from flops, so that no input reaches an
  // output in the same cycle, not even the reset through the test bypass.
  // The reset sets them to ready and OKAY.
  assign ahb_hreadyout = ready;
  assign ahb_hresp     = error;
  assign ahb_hrdata    = read_data;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  assert property (@(posedge hclk) disable iff (!bus_rst_n)
    !(request && $past(request))
    || ({request_address, request_write, request_write_data}
        == $past({request_address, request_write, request_write_data})));

  assert property (@(posedge hclk) disable iff (!bus_rst_n)
    !(request && !$past(request)) || (!$past(acknowledge_sync) && $past(hrst_n)));

endmodule
