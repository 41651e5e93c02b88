// ============================================================================
// rnc_tester_offset.sv : one o' value placed in the plane window
// ============================================================================

module rnc_tester_offset (
  input  logic               clk,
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
  output logic signed [10:0] negated_exponent,
  output logic [15:0]        negated_truncated,
  output logic               negated_inexact
);

  // Window bit 32 weighs 2^anchor and bit 0 is sticky. Below anchor 7 the
  // plane bytes are integers in bits 32 to 25. Above it o' exceeds every
  // plane, and the plane byte is shifted instead of o'.

  // --------------------------------------------------------------------------
  // Cycle 5: shift distances from the rounded exponent
  // --------------------------------------------------------------------------
  logic        zero;
  logic        above;
  logic [10:0] offset_shift;
  logic        below_one;

  assign zero         = ~significand[23];
  assign above        = ~zero & (exponent > 11'sd7);
  assign offset_shift = above ? '0 : 11'(11'sd7 - exponent);
  assign below_one    = zero | (exponent < 11'sd0);

  logic               sign_q;
  logic signed [10:0] exponent_q;
  logic [23:0]        significand_q;
  logic [10:0]        offset_shift_q;
  logic               below_one_q;

  always_ff @(posedge clk) begin
    sign_q         <= sign;
    exponent_q     <= exponent;
    significand_q  <= significand;
    offset_shift_q <= offset_shift;
    below_one_q    <= below_one;
    dominant       <= above;
    anchor         <= above ? exponent : 11'sd7;
    plane_shift    <= above ? 11'(exponent - 11'sd7) : '0;
  end

  // --------------------------------------------------------------------------
  // Cycles 6 and 7: o' in the window
  // --------------------------------------------------------------------------
  rnc_fp_window_shift #(.IN_W(24), .OUT_W(32)) offset_window (
    .value    (significand_q),
    .distance (offset_shift_q),
    .window   (window)
  );

  // Integer part for the order against a plane byte, used below anchor 7 only
  assign whole = below_one_q ? 8'd0 : significand_q[23:16] >> offset_shift_q[2:0];

  // A zero plane byte gives -o' itself
  assign subtract          = ~sign_q;
  assign negated_sign      = ~sign_q;
  assign negated_exponent  = exponent_q;
  assign negated_truncated = significand_q[23:8];
  assign negated_inexact   = |significand_q[7:0];

endmodule
