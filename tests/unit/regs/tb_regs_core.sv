// ------------------------------------------------------------------
// tb_regs_core.sv   register file handshake, counters and dose tables
// ------------------------------------------------------------------
`timescale 1ns/1ps

module tb_regs_core;

  import frac_pkg::*;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Clock and register file
  // ----------------------------------------------------------------
  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  logic              rst_n = 1'b0;
  logic              request = 1'b0;
  logic [11:0]       request_address = 12'h0;
  logic              request_write = 1'b0;
  logic [31:0]       request_write_data = 32'h0;
  logic              acknowledge;
  logic [31:0]       response_read_data;
  logic              response_error;
  logic              core_alive;
  geometry_t         geometry;
  logic              running;
  logic              running_next;
  logic              idle = 1'b1;
  logic [5:0]        dose_class = 6'd0;
  logic [DOSE_W-1:0] dose0;
  logic [DOSE_W-1:0] dose1;
  logic              table_claim;
  logic [5:0]        table_row;
  logic [LANES-1:0]  fig_done = '0;
  logic [LANES-1:0]  fig_drop = '0;
  logic [1:0]        split_event = '0;
  logic [1:0]        corner_event = '0;
  logic [3:0]        merge_event = '0;

  // Distributor side of the lookup: the selects take the class, or in
  // the cycle after a table claim the claimed row
  logic [1:0][7:0] dose_pick;
  logic            claim_seen = 1'b0;
  logic [5:0]      picked_class;

  always @(posedge clk) begin
    claim_seen   <= table_claim;
    picked_class <= claim_seen ? table_row : dose_class;
    dose_pick    <= claim_seen ? {8'b0000_0001 << table_row[5:3], 8'b0000_0001 << table_row[2:0]}
                               : {8'b0000_0001 << dose_class[5:3], 8'b0000_0001 << dose_class[2:0]};
  end

  frac_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_alive         (core_alive),
    .geometry           (geometry),
    .running            (running),
    .running_next       (running_next),
    .idle               (idle),
    .dose_pick          (dose_pick),
    .dose0              (dose0),
    .dose1              (dose1),
    .table_claim        (table_claim),
    .table_row          (table_row),
    .fig_done           (fig_done),
    .fig_drop           (fig_drop),
    .split_event        (split_event),
    .corner_event       (corner_event),
    .merge_event        (merge_event)
  );

  // ----------------------------------------------------------------
  // Lookups while rows are read
  // ----------------------------------------------------------------
  // A row read takes the lookup multiplexers two cycles after it claims
  // them, and every other cycle must give the class's doses.
  logic [15:0] expected0 [64];
  logic [15:0] expected1 [64];
  bit          lookup_watch = 1'b0;
  logic [1:0]  claim_history = 2'b00;
  int          claimed_turns = 0;

  always @(posedge clk) begin
    claim_history <= {claim_history[0], table_claim};
    if (lookup_watch) begin
      if (claim_history[1]) begin
        claimed_turns++;
      end else begin
        check(dose0 === expected0[picked_class] && dose1 === expected1[picked_class],
              $sformatf("lookup of class %0d during a row read", picked_class));
      end
      dose_class <= 6'($urandom);
    end
  end

  // ----------------------------------------------------------------
  // Request side of the handshake, as the bridge drives it
  // ----------------------------------------------------------------
  localparam int ACK_LIMIT = 40;

  task automatic wait_acknowledge(input logic level, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
      if (acknowledge === level) begin
        seen = 1'b1;
        break;
      end
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    bit seen;
    wait_acknowledge(1'b0, seen);
    check(seen, "acknowledge low before a request");
    request_address    = address;
    request_write      = write;
    request_write_data = data;
    #0.3;
    request = 1'b1;
    wait_acknowledge(1'b1, seen);
    check(seen, $sformatf("acknowledge for %h", address));
    read_data = response_read_data;
    error     = response_error;
    #0.7;
    request = 1'b0;
    wait_acknowledge(1'b0, seen);
    check(seen, "acknowledge falls after the request");
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    access(address, 1'b1, data, read_data, error);
    check(error === expect_error, $sformatf("write %h error %b", address, error));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    access(address, 1'b0, 32'h0, read_data, error);
    check(error === 1'b0 && read_data === expected,
          $sformatf("read %h gave %h error %b, expected %h", address, read_data, error, expected));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Counter events
  // ----------------------------------------------------------------
  // Every event that reaches the inputs must be counted exactly once,
  // either in a value that a clear removed or in the final value.
  bit          events_on = 1'b0;
  longint      presented [5];
  longint      cleared   [5];

  initial begin
    for (int index = 0; index < 5; index++) begin
      presented[index] = 0;
      cleared[index]   = 0;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (events_on) begin
      fig_done     = 4'($urandom);
      fig_drop     = 4'($urandom);
      split_event  = 2'($urandom);
      merge_event  = 4'($urandom);
      corner_event = 2'($urandom);
    end else begin
      fig_done     = '0;
      fig_drop     = '0;
      split_event  = '0;
      merge_event  = '0;
      corner_event = '0;
    end
    presented[0] += $countones(fig_done);
    presented[1] += $countones(fig_drop);
    presented[2] += $countones(split_event);
    presented[3] += $countones(merge_event);
    presented[4] += $countones(corner_event);
  end

  // Value removed by each clear, seen in the cycle of the clear
  int clears_with_events = 0;

  // A clear takes the adder, whose sum is the count that it removes
  always @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (u_regs.counter_clear && u_regs.counter_select[index]) begin
        cleared[index] += 64'(u_regs.counter_sum);
        if (u_regs.increment[index] != 0) begin
          clears_with_events++;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------
  initial begin
    logic [31:0] read_data;
    logic        error;
    logic [15:0] table0 [64];
    logic [15:0] table1 [64];
    bit          seen;
    int          acknowledge_edges;

    // Request already high when the core reset ends is ignored
    #0.2;
    request_address = 12'h008;
    request_write   = 1'b0;
    request = 1'b1;
    repeat (20) @(posedge clk);
    check(core_alive === 1'b0 && running === 1'b0 && acknowledge === 1'b0, "outputs low in reset");
    #0.1;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check(core_alive === 1'b1, "core_alive after reset");
    check(acknowledge === 1'b0, "request high at reset release was answered");
    #0.3;
    request = 1'b0;
    repeat (4) @(posedge clk);
    read_check(12'h008, 32'h0000_0800);

    // Reset values
    read_check(12'h000, 32'h0);
    read_check(12'h004, 32'h0);
    read_check(12'h00C, 32'h64);
    read_check(12'h010, 32'h0);
    read_check(12'h014, 32'h0800_0800);
    for (int word = 8; word <= 12; word++) begin
      read_check(12'(word * 4), 32'h0);
    end

    // Dose tables, every row of both passes
    for (int row = 0; row < 64; row++) begin
      table0[row] = 16'($urandom);
      table1[row] = 16'($urandom);
      write_check(12'h400 + 12'(row * 4), {16'hffff, table0[row]}, 1'b0);
      write_check(12'h500 + 12'(row * 4), {16'ha5a5, table1[row]}, 1'b0);
    end
    for (int row = 0; row < 64; row++) begin
      read_check(12'h400 + 12'(row * 4), {16'h0, table0[row]});
      read_check(12'h500 + 12'(row * 4), {16'h0, table1[row]});
      dose_class = 6'(row);
      @(posedge clk);
      #0.1;
      check(dose0 === table0[row] && dose1 === table1[row], $sformatf("dose lookup class %0d", row));
    end

    // Row reads with a lookup in every cycle
    for (int row = 0; row < 64; row++) begin
      expected0[row] = table0[row];
      expected1[row] = table1[row];
    end
    lookup_watch = 1'b1;
    for (int row = 0; row < 64; row += 3) begin
      read_check(12'h400 + 12'(row * 4), {16'h0, table0[row]});
      read_check(12'h500 + 12'(row * 4), {16'h0, table1[row]});
    end
    lookup_watch = 1'b0;
    check(claimed_turns == 44, $sformatf("%0d claimed cycles for 44 row reads", claimed_turns));

    // The tables keep their contents through a core reset
    core_reset(20);
    repeat (5) @(posedge clk);
    for (int row = 0; row < 64; row += 7) begin
      read_check(12'h400 + 12'(row * 4), {16'h0, table0[row]});
      read_check(12'h500 + 12'(row * 4), {16'h0, table1[row]});
    end

    // Counters without a clear
    events_on = 1'b1;
    repeat (300) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int index = 0; index < 5; index++) begin
      read_check(12'h020 + 12'(index * 4), 32'(presented[index]));
    end

    // Clears while events arrive in every cycle
    events_on = 1'b1;
    for (int round = 0; round < 40; round++) begin
      int index;
      index = $urandom_range(0, 4);
      write_check(12'h020 + 12'(index * 4), $urandom, 1'b0);
      repeat ($urandom_range(0, 7)) @(posedge clk);
    end
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    check(clears_with_events > 10, $sformatf("only %0d clears met an event", clears_with_events));
    for (int index = 0; index < 5; index++) begin
      access(12'h020 + 12'(index * 4), 1'b0, 32'h0, read_data, error);
      check(!error && 64'(read_data) + cleared[index] == presented[index],
            $sformatf("counter %0d kept %0d, cleared %0d, events %0d",
                      index, read_data, cleared[index], presented[index]));
    end

    // Counters wrap at 32 bits
    write_check(12'h020, 32'h0, 1'b0);
    force u_regs.g_counter[0].count_inverted = ~32'hffff_fffe;
    @(posedge clk);
    #0.1;
    release u_regs.g_counter[0].count_inverted;
    @(negedge clk);
    fig_done = 4'b1111;
    @(posedge clk);
    #0.1;
    fig_done = 4'b0000;
    repeat (3) @(posedge clk);
    read_check(12'h020, 32'h0000_0002);

    // Core reset in each cycle of an access, with the request held
    // high through the release, which must then be ignored
    for (int offset = 0; offset < 9; offset++) begin
      wait_acknowledge(1'b0, seen);
      request_address    = 12'h408;
      request_write      = 1'b1;
      request_write_data = 32'h0000_1234 + 32'(offset);
      @(posedge clk);
      #0.3;
      request = 1'b1;
      repeat (offset) @(posedge clk);
      core_reset(20);
      acknowledge_edges = 0;
      repeat (30) begin
        @(posedge clk);
        if (acknowledge === 1'b1) begin
          acknowledge_edges++;
        end
      end
      check(acknowledge_edges == 0, $sformatf("request held through reset at offset %0d was answered", offset));
      #0.3;
      request = 1'b0;
      repeat (4) @(posedge clk);
      access(12'h408, 1'b0, 32'h0, read_data, error);
      check(!error && (read_data === {16'h0, table0[2]} || read_data === 32'h0000_1234 + 32'(offset)),
            $sformatf("row after reset at offset %0d holds %h", offset, read_data));
      table0[2] = read_data[15:0];
    end

    if (errors == 0) begin
      $display("PASS tb_regs_core");
    end else begin
      $display("FAIL tb_regs_core with %0d errors", errors);
    end
    $finish;
  end

endmodule
