// ============================================================================
// rnc_tester_plane_sum.sv : plane byte minus o', truncated to 16 bits
// ============================================================================

module rnc_tester_plane_sum (
  input  logic               clk,
  input  logic [7:0]         plane,
  input  logic [32:0]        window,
  input  logic [10:0]        plane_shift,
  input  logic               dominant,
  input  logic [7:0]         whole,
  input  logic               subtract,
  input  logic signed [10:0] anchor_q,
  input  logic               negated_sign_q,
  input  logic signed [10:0] negated_exponent_q,
  input  logic [15:0]        negated_truncated_q,
  input  logic               negated_inexact_q,
  output logic               sign,
  output logic signed [10:0] exponent,
  output logic [15:0]        truncated,
  output logic               inexact
);

  // --------------------------------------------------------------------------
  // First cycle: plane byte in the window, order, sum of magnitudes
  // --------------------------------------------------------------------------
  logic [32:0] plane_window;

  rnc_fp_window_shift #(.IN_W(8), .OUT_W(32)) plane_align (
    .value    (plane),
    .distance (plane_shift),
    .window   (plane_window)
  );

  // Below anchor 7 the byte is an integer, so it exceeds o' exactly when it
  // exceeds the integer part of o'. An equal o' gives zero in either order.
  logic plane_larger;
  logic invert_plane;
  logic invert_offset;

  assign plane_larger  = ~dominant & (plane > whole);
  assign invert_plane  = subtract & ~plane_larger;
  assign invert_offset = subtract & plane_larger;

  logic [33:0] sum;

  rnc_fp_adder #(.WIDTH(34)) magnitude_add (
    .x        ({1'b0, plane_window} ^ {34{invert_plane}}),
    .y        ({1'b0, window} ^ {34{invert_offset}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  logic [33:0] sum_q;
  logic        sign_q;
  logic        plane_zero_q;

  always_ff @(posedge clk) begin
    sum_q        <= sum;
    sign_q       <= invert_plane;
    plane_zero_q <= ~|plane;
  end

  // --------------------------------------------------------------------------
  // Second cycle: normalization, or -o' for a zero byte
  // --------------------------------------------------------------------------
  logic [5:0]  leading;
  logic [33:0] normalized;

  // A zero sum stays zero after the shift
  rnc_fp_lzc #(.LEVELS(6)) leading_zeros (
    .value ({sum_q, 30'd0}),
    .zero  (),
    .count (leading)
  );

  // Bit 33 of the sum weighs 2^(anchor + 1)
  assign normalized = sum_q << leading;

  always_comb begin
    if (plane_zero_q) begin
      sign      = negated_sign_q;
      exponent  = negated_exponent_q;
      truncated = negated_truncated_q;
      inexact   = negated_inexact_q;
    end else begin
      sign      = sign_q;
      exponent  = anchor_q + 11'sd1 - 11'(leading);
      truncated = normalized[33:18];
      inexact   = |normalized[17:0];
    end
  end

endmodule
