// ------------------------------------------------------------------
// seam_xbar.sv   lane to seam bank crossbar
// ------------------------------------------------------------------

module seam_xbar
  import frac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] lane_request_valid,
  output logic [LANES-1:0] lane_request_ready,
  input  bank_request_t    lane_request [LANES],

  output logic [3:0]       bank_request_valid,
  input  logic [3:0]       bank_request_ready,
  output seam_request_t    bank_request [4],

  output logic             idle
);

  localparam int LANE_W = $clog2(LANES);

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  // One choice register for each pass, serving both of its banks
  logic [1:0]             chosen_valid;
  logic [LANES-1:0]       chosen_lane [2];
  logic [1:0]             chosen_side;
  logic [LANE_W-1:0]      last_lane [2];
  logic [1:0]             taken;
  logic [1:0]             open;

  logic [LANES-1:0]       wants [2];
  logic [LANES-1:0]       grant [2];
  logic                   grant_side [2];
  seam_request_t          narrow [LANES];
  seam_request_t          payload [2];

  // ----------------------------------------------------------------
  // Requests as the banks take them
  // ----------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      narrow[i].merge           = lane_request[i].merge;
      narrow[i].entry           = lane_request[i].entry;
      narrow[i].piece           = lane_request[i].piece;
      narrow[i].fallback_pass   = lane_request[i].fallback_pass;
      narrow[i].fallback_split  = lane_request[i].fallback.split;
      narrow[i].fallback_corner = lane_request[i].fallback.corner;
    end
  end

  // ----------------------------------------------------------------
  // Round-robin choice per pass
  // ----------------------------------------------------------------
  // A choice holds until its bank takes the request, and the lane's own
  // register holds the payload meanwhile. A lane being taken in this cycle
  // is not chosen again.
  always_comb begin
    for (int pass = 0; pass < 2; pass++) begin
      taken[pass] = chosen_valid[pass] && bank_request_ready[2*pass + int'(chosen_side[pass])];
      open[pass]  = !chosen_valid[pass] || taken[pass];
    end
  end

  assign lane_request_ready = (taken[0] ? chosen_lane[0] : '0) | (taken[1] ? chosen_lane[1] : '0);

  // The lane after the last one chosen comes first
  always_comb begin
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < LANES; i++) begin
        wants[pass][i] = lane_request_valid[i] && lane_request[i].bank[1] == 1'(pass) && !lane_request_ready[i];
      end
      grant[pass]      = '0;
      grant_side[pass] = 1'b0;
      for (int step = LANES; step >= 1; step--) begin
        int lane;
        lane = (int'(last_lane[pass]) + step) % LANES;
        if (wants[pass][lane]) begin
          grant[pass]      = LANES'(1) << lane;
          grant_side[pass] = lane_request[lane].bank[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 2'b00;
      for (int pass = 0; pass < 2; pass++) begin
        chosen_lane[pass] <= '0;
        chosen_side[pass] <= 1'b0;
        last_lane[pass]   <= LANE_W'(LANES - 1);
      end
    end else begin
      for (int pass = 0; pass < 2; pass++) begin
        if (open[pass]) begin
          chosen_valid[pass] <= |wants[pass];
          chosen_lane[pass]  <= grant[pass];
          chosen_side[pass]  <= grant_side[pass];
          for (int i = 0; i < LANES; i++) begin
            if (grant[pass][i]) begin
              last_lane[pass] <= LANE_W'(i);
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Payload
  // ----------------------------------------------------------------
  // The chosen lane's request goes to both banks of its pass, and only
  // the chosen bank sees it valid.
  always_comb begin
    for (int pass = 0; pass < 2; pass++) begin
      payload[pass] = '0;
      for (int i = 0; i < LANES; i++) begin
        payload[pass] |= {$bits(seam_request_t){chosen_lane[pass][i]}} & narrow[i];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_request_valid[bank] = chosen_valid[bank / 2] && chosen_side[bank / 2] == 1'(bank % 2);
    assign bank_request[bank]       = payload[bank / 2];
  end

  assign idle = chosen_valid == 2'b00;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // A merge request's fallback must be the sliver itself
  for (genvar i = 0; i < LANES; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      lane_request_valid[i] && lane_request[i].merge |->
        lane_request[i].fallback.x_left == lane_request[i].piece.x_left
        && lane_request[i].fallback.y_bottom == lane_request[i].piece.y_bottom
        && lane_request[i].fallback.width_bottom == lane_request[i].piece.width_bottom
        && lane_request[i].fallback.height == lane_request[i].piece.height
        && lane_request[i].fallback.slant_left == lane_request[i].piece.slant_left
        && lane_request[i].fallback.slant_right == lane_request[i].piece.slant_right
        && lane_request[i].fallback.dose == lane_request[i].piece.dose
        && !lane_request[i].fallback.merged);
  end

  // An idle pass chooses a waiting request at once, so the crossbar adds
  // exactly one cycle on an idle path
  for (genvar pass = 0; pass < 2; pass++) begin : g_pass_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (!chosen_valid[pass] && wants[pass] != '0) |=> chosen_valid[pass]);
  end

endmodule
