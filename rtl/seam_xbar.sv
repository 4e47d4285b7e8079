// ------------------------------------------------------------------
// seam_xbar.sv   lane to seam bank crossbar
// ------------------------------------------------------------------

module seam_xbar
  import frac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] lane_request_valid,
  output logic [LANES-1:0] lane_request_ready,
  input  bank_request_t    lane_request [LANES],

  output logic [3:0]       bank_request_valid,
  input  logic [3:0]       bank_request_ready,
  output bank_request_t    bank_request [4],

  output logic             idle
);

  localparam int LANE_W    = $clog2(LANES);
  localparam int REQUEST_W = $bits(bank_request_t);

  logic [LANES-1:0]  ahead        [4][LANES];
  logic [LANES-1:0]  winning;
  logic [LANES-1:0]  taking       [4];
  logic [REQUEST_W-1:0] incoming  [4];
  logic [LANE_W-1:0] chosen_lane  [4];
  logic [LANE_W-1:0] last_lane    [4];
  logic [3:0]        bank_open;
  logic [3:0]        bank_load;

  // ----------------------------------------------------------------
  // Round-robin choice per bank
  // ----------------------------------------------------------------
  // Lane j is ahead of lane i at a bank when it comes first in the
  // rotation that starts after the lane the bank served last.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < LANES; j++)
        for (int i = 0; i < LANES; i++)
          ahead[bank][j][i] = (j - int'(last_lane[bank]) + LANES - 1) % LANES
                            < (i - int'(last_lane[bank]) + LANES - 1) % LANES;
  end

  assign bank_open = ~bank_request_valid | bank_request_ready;

  // A lane wins its bank when no waiting lane ahead of it wants the same
  // bank, and it is taken when that bank's register is open.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic passed;
      passed = 1'b0;
      for (int j = 0; j < LANES; j++)
        if (j != i)
          passed = passed || (lane_request_valid[j]
                           && lane_request[j].bank == lane_request[i].bank
                           && ahead[lane_request[i].bank][j][i]);
      winning[i]            = lane_request_valid[i] && !passed;
      lane_request_ready[i] = winning[i] && bank_open[lane_request[i].bank];
    end
  end

  // At most one lane wins each bank, so the payload is an AND-OR of the
  // lanes rather than a mux on an encoded lane number.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      incoming[bank]    = '0;
      chosen_lane[bank] = '0;
      for (int i = 0; i < LANES; i++) begin
        taking[bank][i] = winning[i] && lane_request[i].bank == 2'(bank);
        if (taking[bank][i])
          chosen_lane[bank] = LANE_W'(i);
        incoming[bank] = incoming[bank] | ({REQUEST_W{taking[bank][i]}} & lane_request[i]);
      end
      bank_load[bank] = |taking[bank] && bank_open[bank];
    end
  end

  // ----------------------------------------------------------------
  // Bank-side registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_valid <= '0;
      for (int bank = 0; bank < 4; bank++)
        last_lane[bank] <= LANE_W'(LANES - 1);
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_open[bank])
          bank_request_valid[bank] <= bank_load[bank];
        if (bank_load[bank])
          last_lane[bank] <= chosen_lane[bank];
      end
    end
  end

  // Payload registers, one clock gate each
  for (genvar bank = 0; bank < 4; bank++) begin : g_register
    logic          register_clk;
    bank_request_t payload_inverted;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load[bank]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    // The kit's flops have an inverted output only, so the payload is
    // stored inverted and the output needs no inverter.
    always_ff @(posedge register_clk) begin
      payload_inverted <= ~incoming[bank];
    end

    assign bank_request[bank] = ~payload_inverted;
  end

  assign idle = bank_request_valid == '0;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // An empty bank register takes a waiting request at once, so the
  // crossbar adds exactly one cycle on an idle path.
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    logic wanted;

    always_comb begin
      wanted = 1'b0;
      for (int i = 0; i < LANES; i++)
        wanted = wanted || (lane_request_valid[i] && lane_request[i].bank == 2'(bank));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      (!bank_request_valid[bank] && wanted) |=> bank_request_valid[bank]);
  end

endmodule
