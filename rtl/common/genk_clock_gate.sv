// ----------------------------------------------------------------------
// genk_clock_gate.sv          Clock gate wrapper around the kit ICG
// ----------------------------------------------------------------------

module genk_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  logic gate_enable;

  // Open while reset is asserted, so that gated registers see the reset
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (clk_gated)
  );

endmodule
