`timescale 1ns/1ps
// ------------------------------------------------------------------
// fourstate_tb.sv   four-state reset bench of the netlist
// ------------------------------------------------------------------

module fourstate_tb;

  localparam real CLK_PERIOD   = 1.176;
  localparam real HCLK_PERIOD  = 5.0;
  localparam real HCLK_PHASE   = 1.3;
  localparam real RESET_NS     = 20.0;
  localparam int  AFTER_CYCLES = 64;
  localparam int  SETTLE_EDGES = 2;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         fig_tvalid;
  wire          fig_tready;
  logic [255:0] fig_tdata;
  logic         fig_tlast;
  wire          shot0_tvalid;
  logic         shot0_tready;
  wire  [127:0] shot0_tdata;
  wire          shot0_tlast;
  wire          shot1_tvalid;
  logic         shot1_tready;
  wire  [127:0] shot1_tdata;
  wire          shot1_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  fracturer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fig_tvalid    (fig_tvalid),
    .fig_tready    (fig_tready),
    .fig_tdata     (fig_tdata),
    .fig_tlast     (fig_tlast),
    .shot0_tvalid  (shot0_tvalid),
    .shot0_tready  (shot0_tready),
    .shot0_tdata   (shot0_tdata),
    .shot0_tlast   (shot0_tlast),
    .shot1_tvalid  (shot1_tvalid),
    .shot1_tready  (shot1_tready),
    .shot1_tdata   (shot1_tdata),
    .shot1_tlast   (shot1_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ----------------------------------------------------------------
  // Idle inputs and reset
  // ----------------------------------------------------------------
  // Both consumers hold tready low, so that a valid flop that lost its
  // reset keeps its unknown value instead of being drained
  initial begin
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    fig_tvalid   = 1'b0;
    fig_tdata    = '0;
    fig_tlast    = 1'b0;
    shot0_tready = 1'b0;
    shot1_tready = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = '0;
    ahb_hready   = 1'b1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    #(RESET_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
  end

  // ----------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------
  // The reset of each domain takes hold within two rising edges of its
  // clock, so each domain is sampled at every falling edge from then on.
  int clk_edges   = 0;
  int hclk_edges  = 0;
  int after_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n === 1'b1)
      after_edges++;
  end

  always @(posedge hclk)
    hclk_edges++;

  localparam int SIGNALS = 8;

  // Outputs, their domains and idle values
  string   names    [SIGNALS] = '{"fig_tready", "shot0_tvalid", "shot0_tlast", "shot1_tvalid", "shot1_tlast",
                                  "ahb_hreadyout", "ahb_hresp", "scan_out"};
  bit      on_hclk  [SIGNALS] = '{0, 0, 0, 0, 0, 1, 1, 0};
  logic    expected [SIGNALS] = '{1'b0, 1'b0, 1'bx, 1'b0, 1'bx, 1'b1, 1'b0, 1'bx};
  int      samples  [SIGNALS];
  int      unknown  [SIGNALS];
  int      wrong    [SIGNALS];
  realtime first_bad[SIGNALS];

  function automatic string image_of(int index);
    case (index)
      0:       return $sformatf("%b", fig_tready);
      1:       return $sformatf("%b", shot0_tvalid);
      2:       return $sformatf("%b", shot0_tlast);
      3:       return $sformatf("%b", shot1_tvalid);
      4:       return $sformatf("%b", shot1_tlast);
      5:       return $sformatf("%b", ahb_hreadyout);
      6:       return $sformatf("%b", ahb_hresp);
      default: return $sformatf("%h", scan_out);
    endcase
  endfunction

  function automatic logic [15:0] value_of(int index);
    case (index)
      0:       return {15'd0, fig_tready};
      1:       return {15'd0, shot0_tvalid};
      2:       return {15'd0, shot0_tlast};
      3:       return {15'd0, shot1_tvalid};
      4:       return {15'd0, shot1_tlast};
      5:       return {15'd0, ahb_hreadyout};
      6:       return {15'd0, ahb_hresp};
      default: return scan_out;
    endcase
  endfunction

  task automatic sample(int index);
    logic [15:0] value = value_of(index);
    bit          bad   = 1'b0;
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      bad = 1'b1;
    end
    else if (expected[index] !== 1'bx && value[0] !== expected[index]) begin
      wrong[index]++;
      bad = 1'b1;
    end
    if (bad && unknown[index] + wrong[index] == 1)
      first_bad[index] = $realtime;
  endtask

  always @(negedge clk)
    if (clk_edges >= SETTLE_EDGES)
      for (int i = 0; i < SIGNALS; i++)
        if (!on_hclk[i])
          sample(i);

  always @(negedge hclk)
    if (hclk_edges >= SETTLE_EDGES)
      for (int i = 0; i < SIGNALS; i++)
        if (on_hclk[i])
          sample(i);

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------
  // Unknown resets or clocks could keep the count below its end, so the
  // run also ends at a fixed time
  localparam real LIMIT_NS = 1000.0;

  initial begin
    #(LIMIT_NS);
    $display("FOURSTATE FAIL after only %0d of %0d cycles out of reset by %0.0f ns", after_edges, AFTER_CYCLES, LIMIT_NS);
    $finish;
  end

  initial begin
    int    failures;
    string state;

    failures = 0;

    wait (after_edges == AFTER_CYCLES);
    @(negedge clk);

    for (int i = 0; i < SIGNALS; i++) begin
      state = "ok";
      if (samples[i] == 0) begin
        state = "never sampled";
        failures++;
      end
      else if (unknown[i] > 0 || wrong[i] > 0) begin
        state = $sformatf("%0d of %0d samples X or Z, %0d off the idle value, first at %0.3f ns", unknown[i],
                          samples[i], wrong[i], first_bad[i]);
        failures++;
      end
      $display("%-14s %-5s %s", names[i], image_of(i), state);
    end

    $display("sampled from the second edge of each clock, resets released at %0.3f ns, checked to %0.3f ns",
             RESET_NS, $realtime);
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL on %0d outputs", failures);
    $finish;
  end

endmodule
