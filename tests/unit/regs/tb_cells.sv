// ------------------------------------------------------------------
// tb_cells.sv   reset synchronizer, synchronizer, clock gate and SRAMs
// ------------------------------------------------------------------
`timescale 1ns/1ps

module tb_cells;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------
  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) edge_count++;

  // ----------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------
  logic       reset_in_n = 1'b0;
  logic       test_mode  = 1'b0;
  logic [2:0] reset_out_n;

  reset_sync #(.COPIES(3)) u_reset_sync (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_out_n)
  );

  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_in    = 3'd0;
  logic [2:0] sync_out;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  logic gate_enable  = 1'b0;
  logic gate_rst_n   = 1'b1;
  logic gate_scan_en = 1'b0;
  logic gate_glitch  = 1'b0;
  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable | gate_glitch),
    .rst_n     (gate_rst_n),
    .scan_en   (gate_scan_en),
    .gated_clk (gated_clk)
  );

  logic        small_enable = 1'b0;
  logic        small_write  = 1'b0;
  logic [6:0]  small_address;
  logic [63:0] small_write_data;
  logic [63:0] small_read_data;

  sram_128x64 u_small (
    .clk          (clk),
    .chip_enable  (small_enable),
    .write_enable (small_write),
    .address      (small_address),
    .write_data   (small_write_data),
    .read_data    (small_read_data)
  );

  logic        large_enable = 1'b0;
  logic        large_write  = 1'b0;
  logic [7:0]  large_address;
  logic [63:0] large_write_data;
  logic [63:0] large_read_data;

  sram_256x64 u_large (
    .clk          (clk),
    .chip_enable  (large_enable),
    .write_enable (large_write),
    .address      (large_address),
    .write_data   (large_write_data),
    .read_data    (large_read_data)
  );

  // ----------------------------------------------------------------
  // Gated flop against a flop with a load condition
  // ----------------------------------------------------------------
  logic [15:0] stimulus;
  logic [15:0] next_stimulus;
  logic        next_enable  = 1'b0;
  logic        next_rst_n   = 1'b1;
  logic        next_scan_en = 1'b0;
  logic [15:0] gated_value;
  logic [15:0] loaded_value;
  int          gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_value <= stimulus;
    gated_edges++;
  end

  // Enables and data come from flops on the same clock, as in the design
  always @(posedge clk) begin
    gate_enable  <= next_enable;
    gate_rst_n   <= next_rst_n;
    gate_scan_en <= next_scan_en;
    stimulus     <= next_stimulus;
  end

  always @(posedge clk) begin
    if (gate_enable || !gate_rst_n || gate_scan_en) begin
      loaded_value <= stimulus;
    end
  end

  // Inputs change just after the edge, as flop outputs do
  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------
  initial begin
    int start_edge;
    int edges;
    logic [63:0] expected_small [128];
    logic [63:0] expected_large [256];
    logic [63:0] previous;

    // Reset synchronizer, release three edges after the input
    repeat (4) step();
    check(reset_out_n === 3'b000, "reset_sync copies low while the input is low");
    #0.3;
    reset_in_n = 1'b1;
    start_edge = edge_count;
    while (reset_out_n === 3'b000) begin
      @(posedge clk);
      #0.01;
    end
    edges = edge_count - start_edge;
    check(edges == 3, $sformatf("reset_sync release after %0d edges, expected 3", edges));
    check(reset_out_n === 3'b111, $sformatf("reset_sync copies %b at release", reset_out_n));

    // Reset synchronizer, assertion within two edges
    repeat (5) step();
    #0.2;
    reset_in_n = 1'b0;
    start_edge = edge_count;
    while (reset_out_n === 3'b111) begin
      @(posedge clk);
      #0.01;
    end
    edges = edge_count - start_edge;
    check(edges >= 1 && edges <= 2, $sformatf("reset_sync assertion after %0d edges", edges));
    check(reset_out_n === 3'b000, $sformatf("reset_sync copies %b at assertion", reset_out_n));

    // A pulse shorter than a clock period still resets
    repeat (3) step();
    reset_in_n = 1'b1;
    repeat (6) step();
    check(reset_out_n === 3'b111, "reset_sync released before the pulse");
    #0.2;
    reset_in_n = 1'b0;
    #0.3;
    reset_in_n = 1'b1;
    @(posedge clk);
    #0.01;
    check(reset_out_n === 3'b000, "reset_sync caught a short pulse");
    repeat (3) step();
    check(reset_out_n === 3'b111, "reset_sync released after the short pulse");

    // Test mode bypass
    test_mode = 1'b1;
    #0.1;
    reset_in_n = 1'b0;
    #0.01;
    check(reset_out_n === 3'b000, "test_mode passes the reset input low");
    reset_in_n = 1'b1;
    #0.01;
    check(reset_out_n === 3'b111, "test_mode passes the reset input high");
    test_mode = 1'b0;

    // Synchronizer latency and reset
    step();
    sync_rst_n = 1'b1;
    step();
    sync_in = 3'b101;
    step();
    check(sync_out === 3'b000, "sync_2ff output after one edge");
    step();
    check(sync_out === 3'b101, "sync_2ff output after two edges");
    sync_rst_n = 1'b0;
    step();
    check(sync_out === 3'b000, "sync_2ff synchronous reset");
    sync_rst_n = 1'b1;

    // Clock gate against a load condition, random enable and data
    gated_edges = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      next_enable   = $urandom_range(0, 2) == 0;
      next_rst_n    = $urandom_range(0, 15) != 0;
      next_scan_en  = $urandom_range(0, 31) == 0;
      next_stimulus = 16'($urandom);
      step();
      if (cycle > 2) begin
        check(gated_value === loaded_value,
              $sformatf("gated flop %h, loaded flop %h", gated_value, loaded_value));
      end
    end
    check(gated_edges > 500 && gated_edges < 1500, $sformatf("gated edges %0d", gated_edges));

    // Clock gate holds while closed, and an enable that falls in the high phase gives no glitch
    next_enable  = 1'b0;
    next_rst_n   = 1'b1;
    next_scan_en = 1'b0;
    repeat (2) step();
    gated_edges = 0;
    repeat (20) begin
      @(posedge clk);
      #0.2;
      gate_glitch = 1'b1;
      #0.2;
      gate_glitch = 1'b0;
    end
    check(gated_edges == 0, $sformatf("gate closed gave %0d edges", gated_edges));

    // SRAM 128x64, every address written then read
    for (int address = 0; address < 128; address++) begin
      expected_small[address] = {$urandom, $urandom};
      small_enable     = 1'b1;
      small_write      = 1'b1;
      small_address    = 7'(address);
      small_write_data = expected_small[address];
      step();
    end

    // Plain write, not ORed with the old word
    small_write_data  = 64'd0;
    small_address     = 7'd5;
    expected_small[5] = 64'd0;
    step();
    small_write = 1'b0;
    for (int address = 0; address < 128; address++) begin
      small_address = 7'(address);
      step();
      check(small_read_data === expected_small[address],
            $sformatf("sram_128x64 address %0d read %h", address, small_read_data));
    end

    // Read data holds while the macro is not enabled
    previous     = small_read_data;
    small_enable = 1'b0;
    small_address = 7'd3;
    repeat (4) step();
    check(small_read_data === previous, "sram_128x64 read data held while idle");

    // SRAM 256x64
    for (int address = 0; address < 256; address++) begin
      expected_large[address] = {$urandom, $urandom};
      large_enable     = 1'b1;
      large_write      = 1'b1;
      large_address    = 8'(address);
      large_write_data = expected_large[address];
      step();
    end
    large_write_data    = 64'h0000_0000_ffff_0000;
    large_address       = 8'd200;
    expected_large[200] = 64'h0000_0000_ffff_0000;
    step();
    large_write = 1'b0;
    for (int address = 255; address >= 0; address--) begin
      large_address = 8'(address);
      step();
      check(large_read_data === expected_large[address],
            $sformatf("sram_256x64 address %0d read %h", address, large_read_data));
    end
    previous      = large_read_data;
    large_enable  = 1'b0;
    large_address = 8'd9;
    repeat (4) step();
    check(large_read_data === previous, "sram_256x64 read data held while idle");

    if (errors == 0) begin
      $display("PASS tb_cells");
    end else begin
      $display("FAIL tb_cells with %0d errors", errors);
    end
    $finish;
  end

endmodule
