// ------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_R.sv   simulation model of the kit reset flop
// ------------------------------------------------------------------

// Models the kit cell for simulation only. The kit's own model is built
// from primitives that Verilator 5.046 evaluates in one pass, so a flop
// that feeds another on the same clock passes its new value through.
// The output is inverted, RESETN low raises QN, SETN low clears it and
// wins when both are low.
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
