// ============================================================================
// rnc_tester_plane.sv : plane distances of one child on one axis
// ============================================================================

module rnc_tester_plane (
  input  logic               clk,
  input  logic [7:0]         low_plane,
  input  logic [7:0]         high_plane,
  input  logic               subtract,
  input  logic [32:0]        up_window,
  input  logic [10:0]        up_plane_shift,
  input  logic               up_dominant,
  input  logic [7:0]         up_whole,
  input  logic signed [10:0] up_anchor_q,
  input  logic               up_negated_sign_q,
  input  logic signed [10:0] up_negated_exponent_q,
  input  logic [15:0]        up_negated_truncated_q,
  input  logic               up_negated_inexact_q,
  input  logic [32:0]        down_window,
  input  logic [10:0]        down_plane_shift,
  input  logic               down_dominant,
  input  logic [7:0]         down_whole,
  input  logic signed [10:0] down_anchor_q,
  input  logic               down_negated_sign_q,
  input  logic signed [10:0] down_negated_exponent_q,
  input  logic [15:0]        down_negated_truncated_q,
  input  logic               down_negated_inexact_q,
  input  logic               load_inverse,
  input  logic               direction_negative,
  input  logic               inverse_sign,
  input  logic signed [10:0] inverse_exponent,
  input  logic [23:0]        inverse_significand,
  input  logic [25:0]        inverse_triple,
  output logic               entry_sign,
  output logic signed [10:0] entry_exponent,
  output logic [15:0]        entry_truncated,
  output logic               entry_inexact,
  output logic               exit_sign,
  output logic signed [10:0] exit_exponent,
  output logic [15:0]        exit_truncated,
  output logic               exit_inexact
);

  // --------------------------------------------------------------------------
  // First and second plane cycles: qlo - o'_up and qhi - o'_dn
  // --------------------------------------------------------------------------
  logic               low_sign;
  logic signed [10:0] low_exponent_truncated;
  logic [15:0]        low_truncated;
  logic               low_inexact;
  logic               high_sign;
  logic signed [10:0] high_exponent_truncated;
  logic [15:0]        high_truncated;
  logic               high_inexact;

  rnc_tester_plane_sum low_sum (
    .clk                 (clk),
    .plane               (low_plane),
    .window              (up_window),
    .plane_shift         (up_plane_shift),
    .dominant            (up_dominant),
    .whole               (up_whole),
    .subtract            (subtract),
    .anchor_q            (up_anchor_q),
    .negated_sign_q      (up_negated_sign_q),
    .negated_exponent_q  (up_negated_exponent_q),
    .negated_truncated_q (up_negated_truncated_q),
    .negated_inexact_q   (up_negated_inexact_q),
    .sign                (low_sign),
    .exponent            (low_exponent_truncated),
    .truncated           (low_truncated),
    .inexact             (low_inexact)
  );

  rnc_tester_plane_sum high_sum (
    .clk                 (clk),
    .plane               (high_plane),
    .window              (down_window),
    .plane_shift         (down_plane_shift),
    .dominant            (down_dominant),
    .whole               (down_whole),
    .subtract            (subtract),
    .anchor_q            (down_anchor_q),
    .negated_sign_q      (down_negated_sign_q),
    .negated_exponent_q  (down_negated_exponent_q),
    .negated_truncated_q (down_negated_truncated_q),
    .negated_inexact_q   (down_negated_inexact_q),
    .sign                (high_sign),
    .exponent            (high_exponent_truncated),
    .truncated           (high_truncated),
    .inexact             (high_inexact)
  );

  // A is rounded down and B up. The multiplier adds the last-place unit, and
  // a negative d' meets the high plane first.
  logic               low_increment;
  logic               high_increment;

  assign low_increment  = low_inexact & low_sign;
  assign high_increment = high_inexact & ~high_sign;

  logic               entry_operand_sign;
  logic signed [10:0] entry_operand_exponent;
  logic [15:0]        entry_operand_truncated;
  logic               entry_operand_increment;
  logic               exit_operand_sign;
  logic signed [10:0] exit_operand_exponent;
  logic [15:0]        exit_operand_truncated;
  logic               exit_operand_increment;

  always_ff @(posedge clk) begin
    if (direction_negative) begin
      entry_operand_sign      <= high_sign;
      entry_operand_exponent  <= high_exponent_truncated;
      entry_operand_truncated <= high_truncated;
      entry_operand_increment <= high_increment;
      exit_operand_sign       <= low_sign;
      exit_operand_exponent   <= low_exponent_truncated;
      exit_operand_truncated  <= low_truncated;
      exit_operand_increment  <= low_increment;
    end else begin
      entry_operand_sign      <= low_sign;
      entry_operand_exponent  <= low_exponent_truncated;
      entry_operand_truncated <= low_truncated;
      entry_operand_increment <= low_increment;
      exit_operand_sign       <= high_sign;
      exit_operand_exponent   <= high_exponent_truncated;
      exit_operand_truncated  <= high_truncated;
      exit_operand_increment  <= high_increment;
    end
  end

  // --------------------------------------------------------------------------
  // Third plane cycle: products with d', truncated to 16 bits
  // --------------------------------------------------------------------------
  logic               scaled_sign;
  logic signed [10:0] scaled_exponent;
  logic [23:0]        scaled_significand;
  logic [25:0]        scaled_triple;

  // d' for cycles 8 and 9
  always_ff @(posedge clk) begin
    if (load_inverse) begin
      scaled_sign        <= inverse_sign;
      scaled_exponent    <= inverse_exponent;
      scaled_significand <= inverse_significand;
      scaled_triple      <= inverse_triple;
    end
  end

  logic               entry_product_sign;
  logic signed [10:0] entry_product_exponent;
  logic [15:0]        entry_product_truncated;
  logic               entry_product_inexact;
  logic               exit_product_sign;
  logic signed [10:0] exit_product_exponent;
  logic [15:0]        exit_product_truncated;
  logic               exit_product_inexact;

  rnc_fp_mul entry_multiply (
    .a_sign        (entry_operand_sign),
    .a_exponent    (entry_operand_exponent),
    .a_truncated   (entry_operand_truncated),
    .a_increment   (entry_operand_increment),
    .b_sign        (scaled_sign),
    .b_exponent    (scaled_exponent),
    .b_significand (scaled_significand),
    .b_triple      (scaled_triple),
    .sign          (entry_product_sign),
    .exponent      (entry_product_exponent),
    .truncated     (entry_product_truncated),
    .inexact       (entry_product_inexact)
  );

  rnc_fp_mul exit_multiply (
    .a_sign        (exit_operand_sign),
    .a_exponent    (exit_operand_exponent),
    .a_truncated   (exit_operand_truncated),
    .a_increment   (exit_operand_increment),
    .b_sign        (scaled_sign),
    .b_exponent    (scaled_exponent),
    .b_significand (scaled_significand),
    .b_triple      (scaled_triple),
    .sign          (exit_product_sign),
    .exponent      (exit_product_exponent),
    .truncated     (exit_product_truncated),
    .inexact       (exit_product_inexact)
  );

  always_ff @(posedge clk) begin
    entry_sign      <= entry_product_sign;
    entry_exponent  <= entry_product_exponent;
    entry_truncated <= entry_product_truncated;
    entry_inexact   <= entry_product_inexact;
    exit_sign       <= exit_product_sign;
    exit_exponent   <= exit_product_exponent;
    exit_truncated  <= exit_product_truncated;
    exit_inexact    <= exit_product_inexact;
  end

endmodule
