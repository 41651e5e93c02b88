// ============================================================================
// rnc_tester_offset.sv : one o' value placed in the plane window
// ============================================================================

module rnc_tester_offset (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [23:0]        significand,
  output logic [32:0]        window,
  output logic signed [10:0] anchor,
  output logic [10:0]        plane_shift,
  output logic               dominant,
  output logic [7:0]         whole,
  output logic               subtract,
  output logic               negated_sign,
  output logic [15:0]        negated_truncated,
  output logic               negated_inexact
);

  // Window bit 32 weighs 2^anchor and bit 0 is sticky. Below anchor 7 the
  // plane bytes are integers in bits 32 to 25. Above it o' exceeds every
  // plane, and the plane byte is shifted instead of o'.
  logic zero;

  assign zero  = ~significand[23];
  assign dominant = ~zero & (exponent > 11'sd7);

  assign anchor      = dominant ? exponent : 11'sd7;
  assign plane_shift = dominant ? 11'(exponent - 11'sd7) : '0;

  logic [10:0] offset_shift;

  assign offset_shift = dominant ? '0 : 11'(11'sd7 - exponent);

  rnc_fp_window_shift #(.IN_W(24), .OUT_W(32)) offset_window (
    .value    (significand),
    .distance (offset_shift),
    .window   (window)
  );

  // --------------------------------------------------------------------------
  // Integer part for the order against a plane byte
  // --------------------------------------------------------------------------
  logic        below_one;
  logic [2:0]  integer_shift;

  assign below_one     = exponent < 11'sd0;
  assign integer_shift = 3'(11'sd7 - exponent);
  assign whole         = (zero | below_one) ? 8'd0 : significand[23:16] >> integer_shift;

  // --------------------------------------------------------------------------
  // Plane byte of zero: the distance is -o' itself
  // --------------------------------------------------------------------------
  assign subtract          = ~sign;
  assign negated_sign      = ~sign;
  assign negated_truncated = significand[23:8];
  assign negated_inexact   = |significand[7:0];

endmodule
