// ------------------------------------------------------------------
// clock_gate.sv   integrated clock gate with reset forced open
// ------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Open while in reset, so that gated flops see the synchronous reset
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
