// ============================================================================
// rnc_reset_sync.sv : reset synchronizer, active-high synchronous output
// ============================================================================

module rnc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  // The raw reset is sampled like data, so every flop behind it keeps a
  // synchronous reset. Assertion and release both lag the input by two clocks.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_out = ~second_stage;

endmodule
