// ------------------------------------------------------------------
// reset_sync.sv   reset synchronizer with a retiming stage
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage1;
  logic stage2_n;
  logic stage2;
  logic retimed;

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
  always_ff @(posedge clk) begin
    retimed <= stage2;
  end

  assign reset_out_n = test_mode ? reset_in_n : retimed;

endmodule
