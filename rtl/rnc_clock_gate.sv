// ============================================================================
// rnc_clock_gate.sv : integrated clock gate with reset and test enable
// ============================================================================

module rnc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that a synchronous reset reaches every gated flop.
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
