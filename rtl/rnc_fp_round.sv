// ============================================================================
// rnc_fp_round.sv : directed rounding of a truncated significand
// ============================================================================

module rnc_fp_round #(
  parameter int WIDTH = 16,
  parameter bit UP    = 1'b0
) (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [WIDTH-1:0]   truncated,
  input  logic               inexact,
  output logic signed [10:0] rounded_exponent,
  output logic [WIDTH-1:0]   rounded_significand
);

  // Toward +inf a positive value grows, toward -inf a negative one does
  logic             increment;
  logic [WIDTH:0]   incremented;

  assign increment   = inexact & (UP ? ~sign : sign);
  assign incremented = {1'b0, truncated} + (WIDTH+1)'(increment);

  assign rounded_significand = incremented[WIDTH] ? {1'b1, (WIDTH-1)'(0)} : incremented[WIDTH-1:0];
  assign rounded_exponent    = exponent + 11'(incremented[WIDTH]);

endmodule
