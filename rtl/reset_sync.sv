// ------------------------------------------------------------------
// reset_sync.sv   reset synchronizer with a retiming stage
// ------------------------------------------------------------------

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset_out_n
);

  logic              stage1_n;
  logic              stage1;
  logic              stage2_n;
  logic              stage2;
  // The copies start asserted in simulation, where their power-up value
  // is otherwise random and the units' assertions would judge a random
  // state at the first edge, before the reset can reach them. Synthesis
  // drops the start value.
  logic [COPIES-1:0] retimed = '0;

  // Synchronizer cells
  // The cells store the inverse of D and raise QN while RESETN is low,
  // so each stage output is taken through an inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  assign stage1 = ~stage1_n;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign stage2 = ~stage2_n;

  // Retiming stage
  // One copy for each unit, placed by its loads. The copies share their
  // input, so they are kept, or synthesis would merge them into one flop
  // that drives the whole domain.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      retimed[copy] <= stage2;
    end
  end

  assign reset_out_n = test_mode ? {COPIES{reset_in_n}} : retimed;

endmodule
