// ============================================================================
// rnc_fp_add_align.sv : floating-point add, alignment and sum of magnitudes
// ============================================================================

module rnc_fp_add_align #(
  parameter int WIDTH = 24
) (
  input  logic                 a_sign,
  input  logic signed [10:0]   a_exponent,
  input  logic [WIDTH-1:0]     a_significand,
  input  logic                 b_sign,
  input  logic signed [10:0]   b_exponent,
  input  logic [WIDTH-1:0]     b_significand,
  output logic                 sum_sign,
  output logic signed [10:0]   sum_exponent,
  output logic [WIDTH+3:0]     sum_magnitude
);

  // A value is zero when its significand is all zeros. The sum keeps two
  // guard bits and a sticky bit below the larger operand, which is enough for
  // a directed rounding to WIDTH bits or fewer. Both operands are aligned
  // against each other at once, and the order by magnitude only selects.
  localparam int EXTENDED = WIDTH + 3;

  logic [EXTENDED-1:0] a_aligned;
  logic [EXTENDED-1:0] b_aligned;

  rnc_fp_align_shift #(.WIDTH(WIDTH)) a_shift (
    .exponent       (a_exponent),
    .other_exponent (b_exponent),
    .significand    (a_significand),
    .aligned        (a_aligned)
  );

  rnc_fp_align_shift #(.WIDTH(WIDTH)) b_shift (
    .exponent       (b_exponent),
    .other_exponent (a_exponent),
    .significand    (b_significand),
    .aligned        (b_aligned)
  );

  // --------------------------------------------------------------------------
  // Order by magnitude
  // --------------------------------------------------------------------------
  logic a_zero;
  logic b_zero;
  logic exponent_greater;
  logic exponent_equal;
  logic significand_not_less;
  logic a_larger;

  assign a_zero               = ~a_significand[WIDTH-1];
  assign b_zero               = ~b_significand[WIDTH-1];
  assign exponent_greater     = a_exponent > b_exponent;
  assign exponent_equal       = a_exponent == b_exponent;
  assign significand_not_less = a_significand >= b_significand;
  assign a_larger             = b_zero | (~a_zero & (exponent_greater | (exponent_equal & significand_not_less)));

  // --------------------------------------------------------------------------
  // Sum of magnitudes
  // --------------------------------------------------------------------------
  logic [EXTENDED-1:0] larger;
  logic [EXTENDED-1:0] smaller;
  logic                subtract;

  assign larger    = a_larger ? {a_significand, 3'b000} : {b_significand, 3'b000};
  assign smaller    = a_larger ? b_aligned : a_aligned;
  assign subtract = a_sign ^ b_sign;

  rnc_fp_adder #(.WIDTH(EXTENDED+1)) magnitude_add (
    .x        ({1'b0, larger}),
    .y        ({1'b0, smaller} ^ {(EXTENDED+1){subtract}}),
    .carry_in (subtract),
    .sum      (sum_magnitude)
  );

  assign sum_sign     = a_larger ? a_sign : b_sign;
  assign sum_exponent = a_larger ? a_exponent : b_exponent;

endmodule
