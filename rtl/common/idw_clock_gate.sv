// ------------------------------------------------------------------
// idw_clock_gate.sv
// Integrated clock gate of the kit
// ------------------------------------------------------------------

module idw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
