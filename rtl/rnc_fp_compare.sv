// ============================================================================
// rnc_fp_compare.sv : less-or-equal of two internal floating-point values
// ============================================================================

module rnc_fp_compare #(
  parameter int WIDTH = 16
) (
  input  logic               a_sign,
  input  logic signed [10:0] a_exponent,
  input  logic [WIDTH-1:0]   a_significand,
  input  logic               b_sign,
  input  logic signed [10:0] b_exponent,
  input  logic [WIDTH-1:0]   b_significand,
  output logic               less_equal
);

  // Order keys: both zeros map to one key, negatives below it, reversed
  logic [WIDTH+9:0]  a_magnitude;
  logic [WIDTH+9:0]  b_magnitude;
  logic              a_negative;
  logic              b_negative;
  logic [WIDTH+10:0] a_key;
  logic [WIDTH+10:0] b_key;

  assign a_magnitude = a_significand[WIDTH-1] ? {a_exponent ^ 11'h400, a_significand[WIDTH-2:0]} : '0;
  assign b_magnitude = b_significand[WIDTH-1] ? {b_exponent ^ 11'h400, b_significand[WIDTH-2:0]} : '0;
  assign a_negative  = a_sign & a_significand[WIDTH-1];
  assign b_negative  = b_sign & b_significand[WIDTH-1];
  assign a_key       = a_negative ? {1'b0, ~a_magnitude} : {1'b1, a_magnitude};
  assign b_key       = b_negative ? {1'b0, ~b_magnitude} : {1'b1, b_magnitude};
  assign less_equal  = a_key <= b_key;

endmodule
