// ============================================================================
// rnc_tester_axis.sv : ray transform into the node frame, one axis
// ============================================================================

module rnc_tester_axis (
  input  logic               clk,
  input  logic [31:0]        origin,
  input  logic [31:0]        parent,
  input  logic [31:0]        inverse,
  input  logic [7:0]         scale,
  input  logic               load_early,
  output logic               subtract,
  output logic [32:0]        up_window,
  output logic [10:0]        up_plane_shift,
  output logic               up_dominant,
  output logic [7:0]         up_whole,
  output logic signed [10:0] up_anchor_q,
  output logic               up_negated_sign_q,
  output logic signed [10:0] up_negated_exponent_q,
  output logic [15:0]        up_negated_truncated_q,
  output logic               up_negated_inexact_q,
  output logic [32:0]        down_window,
  output logic [10:0]        down_plane_shift,
  output logic               down_dominant,
  output logic [7:0]         down_whole,
  output logic signed [10:0] down_anchor_q,
  output logic               down_negated_sign_q,
  output logic signed [10:0] down_negated_exponent_q,
  output logic [15:0]        down_negated_truncated_q,
  output logic               down_negated_inexact_q,
  output logic               direction_negative,
  output logic               inverse_sign,
  output logic signed [10:0] inverse_exponent,
  output logic [23:0]        inverse_significand,
  output logic [25:0]        inverse_triple
);

  // --------------------------------------------------------------------------
  // Cycle 4: origin difference, swap, alignment and sum
  // --------------------------------------------------------------------------
  logic               origin_sign;
  logic signed [10:0] origin_exponent;
  logic [23:0]        origin_significand;
  logic               parent_sign;
  logic signed [10:0] parent_exponent;
  logic [23:0]        parent_significand;
  logic signed [10:0] shift_exponent;

  rnc_fp_unpack origin_unpack (
    .word        (origin),
    .sign        (origin_sign),
    .exponent    (origin_exponent),
    .significand (origin_significand)
  );

  rnc_fp_unpack parent_unpack (
    .word        (parent),
    .sign        (parent_sign),
    .exponent    (parent_exponent),
    .significand (parent_significand)
  );

  assign shift_exponent = $signed({3'b000, scale}) - 11'sd127;

  logic               sum_sign;
  logic signed [10:0] sum_exponent;
  logic [27:0]        sum_magnitude;

  rnc_fp_add_align #(.WIDTH(24)) difference_align (
    .a_sign        (origin_sign),
    .a_exponent    (origin_exponent),
    .a_significand (origin_significand),
    .b_sign        (~parent_sign),
    .b_exponent    (parent_exponent),
    .b_significand (parent_significand),
    .sum_sign      (sum_sign),
    .sum_exponent  (sum_exponent),
    .sum_magnitude (sum_magnitude)
  );

  // Scaling by 2^(-s) is exact, so it is applied to the exponent before rounding
  logic               sum_sign_q;
  logic signed [10:0] sum_exponent_q;
  logic [27:0]        sum_magnitude_q;

  always_ff @(posedge clk) begin
    sum_sign_q      <= sum_sign;
    sum_exponent_q  <= sum_exponent - shift_exponent;
    sum_magnitude_q <= sum_magnitude;
  end

  // --------------------------------------------------------------------------
  // Cycle 5: normalization, rounding down and up
  // --------------------------------------------------------------------------
  logic               offset_sign;
  logic signed [10:0] offset_exponent;
  logic [23:0]        offset_truncated;
  logic               offset_inexact;
  logic signed [10:0] down_exponent;
  logic [23:0]        down_significand;
  logic signed [10:0] up_exponent;
  logic [23:0]        up_significand;

  rnc_fp_add_normalize #(.WIDTH(24), .RESULT_WIDTH(24)) difference_normalize (
    .sum_sign      (sum_sign_q),
    .sum_exponent  (sum_exponent_q),
    .sum_magnitude (sum_magnitude_q),
    .sign          (offset_sign),
    .exponent      (offset_exponent),
    .truncated     (offset_truncated),
    .inexact       (offset_inexact)
  );

  rnc_fp_round #(.WIDTH(24), .UP(1'b0)) round_down (
    .sign                (offset_sign),
    .exponent            (offset_exponent),
    .truncated           (offset_truncated),
    .inexact             (offset_inexact),
    .rounded_exponent    (down_exponent),
    .rounded_significand (down_significand)
  );

  rnc_fp_round #(.WIDTH(24), .UP(1'b1)) round_up (
    .sign                (offset_sign),
    .exponent            (offset_exponent),
    .truncated           (offset_truncated),
    .inexact             (offset_inexact),
    .rounded_exponent    (up_exponent),
    .rounded_significand (up_significand)
  );

  // --------------------------------------------------------------------------
  // Cycles 5 to 7: o'_up and o'_dn placed in the plane window
  // --------------------------------------------------------------------------
  logic               up_subtract;
  logic signed [10:0] up_anchor;
  logic               up_negated_sign;
  logic signed [10:0] up_negated_exponent;
  logic [15:0]        up_negated_truncated;
  logic               up_negated_inexact;
  logic signed [10:0] down_anchor;
  logic               down_negated_sign;
  logic signed [10:0] down_negated_exponent;
  logic [15:0]        down_negated_truncated;
  logic               down_negated_inexact;

  rnc_tester_offset up_offset (
    .clk               (clk),
    .sign              (offset_sign),
    .exponent          (up_exponent),
    .significand       (up_significand),
    .window            (up_window),
    .anchor            (up_anchor),
    .plane_shift       (up_plane_shift),
    .dominant          (up_dominant),
    .whole             (up_whole),
    .subtract          (up_subtract),
    .negated_sign      (up_negated_sign),
    .negated_exponent  (up_negated_exponent),
    .negated_truncated (up_negated_truncated),
    .negated_inexact   (up_negated_inexact)
  );

  rnc_tester_offset down_offset (
    .clk               (clk),
    .sign              (offset_sign),
    .exponent          (down_exponent),
    .significand       (down_significand),
    .window            (down_window),
    .anchor            (down_anchor),
    .plane_shift       (down_plane_shift),
    .dominant          (down_dominant),
    .whole             (down_whole),
    .subtract          (),
    .negated_sign      (down_negated_sign),
    .negated_exponent  (down_negated_exponent),
    .negated_truncated (down_negated_truncated),
    .negated_inexact   (down_negated_inexact)
  );

  assign subtract = up_subtract;

  // One cycle later for the normalization of each child pair
  always_ff @(posedge clk) begin
    up_anchor_q              <= up_anchor;
    up_negated_sign_q        <= up_negated_sign;
    up_negated_exponent_q    <= up_negated_exponent;
    up_negated_truncated_q   <= up_negated_truncated;
    up_negated_inexact_q     <= up_negated_inexact;
    down_anchor_q            <= down_anchor;
    down_negated_sign_q      <= down_negated_sign;
    down_negated_exponent_q  <= down_negated_exponent;
    down_negated_truncated_q <= down_negated_truncated;
    down_negated_inexact_q   <= down_negated_inexact;
  end

  // --------------------------------------------------------------------------
  // Scaled inverse direction
  // --------------------------------------------------------------------------
  logic               unpacked_sign;
  logic signed [10:0] unpacked_exponent;
  logic [23:0]        unpacked_significand;

  rnc_fp_unpack inverse_unpack (
    .word        (inverse),
    .sign        (unpacked_sign),
    .exponent    (unpacked_exponent),
    .significand (unpacked_significand)
  );

  // Loaded at the end of cycle 5. Each plane unit loads its own copy at the
  // end of cycle 7, which keeps the fanout of the multiplier operand low.
  always_ff @(posedge clk) begin
    if (load_early) begin
      inverse_sign        <= unpacked_sign;
      inverse_exponent    <= unpacked_exponent + shift_exponent;
      inverse_significand <= unpacked_significand;
    end
  end

  // Radix-8 multiple 3 x d', in cycles 6 and 7
  assign inverse_triple = {2'b00, inverse_significand} + {1'b0, inverse_significand, 1'b0};

  // Sign of d' for the plane operand choice, in cycles 7 and 8
  logic [1:0] sign_delay;

  always_ff @(posedge clk) begin
    sign_delay[0]      <= unpacked_sign;
    sign_delay[1]      <= sign_delay[0];
    direction_negative <= sign_delay[1];
  end

endmodule
