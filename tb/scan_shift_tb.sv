`timescale 1ns/1ps
// ------------------------------------------------------------------
// scan_shift_tb.sv   scan chains shifted through the netlist
// ------------------------------------------------------------------

module scan_shift_tb;

  localparam int      Chains      = 16;
  localparam int      ExtraCycles = 128;
  localparam int      MinWindow   = 64;
  localparam int      FlopCycles  = 64;
  localparam realtime Period      = 10ns;
  localparam realtime Sample      = 1ns;

  // ----------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------
  logic               clk  = 1'b0;
  logic               hclk = 1'b0;
  logic [Chains-1:0]  scan_in = '0;
  logic [Chains-1:0]  scan_out;

  // Functional inputs
  logic               ahb_hsel;
  logic [11:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic               fig_tvalid;
  logic [255:0]       fig_tdata;
  logic               fig_tlast;
  logic               shot0_tready;
  logic               shot1_tready;

  fracturer dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .fig_tvalid    (fig_tvalid),
    .fig_tready    (),
    .fig_tdata     (fig_tdata),
    .fig_tlast     (fig_tlast),
    .shot0_tvalid  (),
    .shot0_tready  (shot0_tready),
    .shot0_tdata   (),
    .shot0_tlast   (),
    .shot1_tvalid  (),
    .shot1_tready  (shot1_tready),
    .shot1_tdata   (),
    .shot1_tlast   ()
  );

  // ----------------------------------------------------------------
  // Chain lengths, run length and seeds
  // ----------------------------------------------------------------
  // Each chain has its own xorshift register, so that no two chains see
  // the same bits and a short between them shows.
  int          lengths [Chains];
  int          cycles;
  int          seed = 1;
  logic [31:0] state [Chains];

  initial begin
    int longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), lengths[k])) begin
        $display("scan_shift: FAIL no +length_%0d", k);
        $fatal(1);
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < Chains; k++) begin
      state[k] = 32'h9e37_79b9 * (k + 1) ^ seed;
      state[k] = (state[k] == 0) ? 32'h1 : state[k];
    end
    cycles = longest + ExtraCycles;
  end

  // ----------------------------------------------------------------
  // Flops by chain position
  // ----------------------------------------------------------------
  // scan_flops.svh is written from the chain file. It sets MaxFlops and
  // ties flop_qn[k][i] to the QN pin of flop i of chain k.
  `include "scan_flops.svh"

  bit flop_wrong [Chains][MaxFlops];

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------
  function automatic logic [31:0] next_state(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // hclk trails clk by a quarter period, so that chain 0 shifts on
  // edges of its own.
  always #(Period / 2) clk = ~clk;

  initial begin
    #(Period / 4);
    forever #(Period / 2) hclk = ~hclk;
  end

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // scan_in changes on the falling edge and scan_out is read just before
  // the rising edge, so a chain of L flops shows at cycle s the bit
  // that went in at cycle s - L. Flop i holds the bit of cycle s - 1 - i,
  // inverted i + 1 times, and is read in the last FlopCycles cycles.
  bit in_bits  [Chains][$];
  bit out_bits [Chains][$];
  int clk_cycle  = 0;
  int hclk_cycle = 0;

  task automatic shift_in(int first, int last);
    for (int k = first; k <= last; k++) begin
      state[k] = next_state(state[k]);
      scan_in[k] = state[k][31];
      in_bits[k].push_back(state[k][31]);
    end
  endtask

  task automatic sample_out(int first, int last, int cycle);
    for (int k = first; k <= last; k++) begin
      out_bits[k].push_back(scan_out[k]);
      if (cycle >= cycles - FlopCycles) begin
        for (int i = 0; i < lengths[k]; i++) begin
          if (flop_qn[k][i] != (in_bits[k][cycle - 1 - i] ^ 1'(i + 1))) begin
            flop_wrong[k][i] = 1'b1;
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_cycle < cycles) begin
      shift_in(1, Chains - 1);

      // Functional inputs at random
      fig_tvalid   = 1'($urandom);
      fig_tdata    = {8{$urandom}};
      fig_tlast    = 1'($urandom);
      shot0_tready = 1'($urandom);
      shot1_tready = 1'($urandom);

      #(Period / 2 - Sample);
      sample_out(1, Chains - 1, clk_cycle);
      clk_cycle++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_cycle < cycles) begin
      shift_in(0, 0);

      // Functional inputs at random
      ahb_hsel   = 1'($urandom);
      ahb_haddr  = 12'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize  = 3'($urandom);
      ahb_hwdata = $urandom;
      ahb_hready = 1'($urandom);

      #(Period / 2 - Sample);
      sample_out(0, 0, hclk_cycle);
      hclk_cycle++;
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  // The delay seen at the ports is the one shift at which every output
  // bit repeats an input bit, straight or inverted, over at least
  // MinWindow cycles.
  function automatic bit repeats_input(int k, int delay, bit inverted);
    for (int s = delay; s < cycles; s++) begin
      if (out_bits[k][s] != (in_bits[k][s - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit check_chain(int k);
    int    length      = lengths[k];
    bit    inverted    = length[0];
    int    wrong       = 0;
    int    first       = -1;
    int    seen        = -1;
    bit    seen_inverted;
    int    flops_wrong = 0;
    int    first_flop  = -1;
    bit    passed;
    string ports;
    string verdict;

    // Every bit against the one that went in L cycles before
    for (int s = length; s < cycles; s++) begin
      if (out_bits[k][s] != (in_bits[k][s - length] ^ inverted)) begin
        wrong++;
        first = (first < 0) ? s : first;
      end
    end

    // Length at the ports
    for (int delay = 0; delay <= cycles - MinWindow && seen < 0; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (seen < 0 && repeats_input(k, delay, 1'(polarity))) begin
          seen          = delay;
          seen_inverted = 1'(polarity);
        end
      end
    end

    // Flops
    for (int i = 0; i < length; i++) begin
      if (flop_wrong[k][i]) begin
        flops_wrong++;
        first_flop = (first_flop < 0) ? i : first_flop;
      end
    end

    // Report
    passed  = wrong == 0 && seen == length && seen_inverted == inverted && flops_wrong == 0;
    ports   = (seen < 0) ? "none" : $sformatf("%0d %s", seen, seen_inverted ? "inverted" : "straight");
    verdict = passed ? "PASS" : "FAIL";
    if (first >= 0) begin
      verdict = {verdict, $sformatf(" first wrong bit at cycle %0d", first)};
    end
    if (first_flop >= 0) begin
      verdict = {verdict, $sformatf(" first wrong flop %0d", first_flop)};
    end
    $display("scan_shift: chain %2d  %-4s  file %4d  ports %-13s  bits %4d wrong %4d  flops wrong %4d  %s",
             k, (k == 0) ? "hclk" : "clk", length, ports, cycles - length, wrong, flops_wrong, verdict);
    return passed;
  endfunction

  initial begin
    int failed = 0;
    wait (cycles > 0 && clk_cycle == cycles && hclk_cycle == cycles);
    $display("scan_shift: %0d cycles on clk and hclk, period %0.0f ns, seed %0d", cycles, Period / 1ns, seed);
    for (int k = 0; k < Chains; k++) begin
      failed += check_chain(k) ? 0 : 1;
    end

    // Verdict
    if (failed) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, Chains);
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains", Chains);
    $finish;
  end

  // A run that stops shifting never reaches the checks
  initial begin
    wait (cycles > 0);
    #((cycles + 16) * Period);
    $display("scan_shift: FAIL shift stopped at cycle %0d on clk, %0d on hclk", clk_cycle, hclk_cycle);
    $fatal(1);
  end

endmodule
