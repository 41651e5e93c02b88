// ============================================================================
// rnc_fp_key.sv : directed rounding and order key of a truncated value
// ============================================================================

module rnc_fp_key #(
  parameter bit UP = 1'b0
) (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [15:0]        truncated,
  input  logic               inexact,
  output logic [25:0]        magnitude,
  output logic [26:0]        key,
  output logic               step
);

  // The magnitude field is the exponent with its top bit flipped above the
  // fraction, so one unit in the last place is one step of the field, also
  // across a binade. Keys compare as unsigned integers in the order of the
  // values, and both zeros share one key. The key is that of the truncated
  // value. Rounding moves it by one step, down for a negative value rounded
  // down and up for a positive value rounded up, which step flags.
  logic [25:0] field;
  logic        increment;
  logic [26:0] carry;
  logic        negative;

  assign field     = truncated[15] ? {exponent ^ 11'h400, truncated[14:0]} : '0;
  assign increment = inexact & (UP ? ~sign : sign);

  // Off the comparison paths, so the tree is left to logic mapping
  rnc_fp_carry_tree #(.WIDTH(26), .KEEP(1'b0)) increment_carry (
    .x        (field),
    .y        ('0),
    .carry_in (increment),
    .carry    (carry)
  );

  assign magnitude = field ^ carry[25:0];
  assign negative  = sign & truncated[15];
  assign key       = negative ? {1'b0, ~field} : {1'b1, field};
  assign step      = increment;

endmodule
