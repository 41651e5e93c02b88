// ============================================================================
// rnc_tester_plane.sv : plane distances of one child on one axis
// ============================================================================

module rnc_tester_plane (
  input  logic               clk,
  input  logic signed [10:0] low_exponent,
  input  logic [7:0]         low_significand,
  input  logic signed [10:0] high_exponent,
  input  logic [7:0]         high_significand,
  input  logic               offset_down_sign,
  input  logic signed [10:0] offset_down_exponent,
  input  logic [23:0]        offset_down_significand,
  input  logic               offset_up_sign,
  input  logic signed [10:0] offset_up_exponent,
  input  logic [23:0]        offset_up_significand,
  input  logic               direction_negative,
  input  logic               inverse_sign,
  input  logic signed [10:0] inverse_exponent,
  input  logic [23:0]        inverse_significand,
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
  // First plane cycle: qlo - o'_up and qhi - o'_dn, swap, alignment and sum
  // --------------------------------------------------------------------------
  logic               low_sum_sign;
  logic signed [10:0] low_sum_exponent;
  logic [27:0]        low_sum_magnitude;
  logic               high_sum_sign;
  logic signed [10:0] high_sum_exponent;
  logic [27:0]        high_sum_magnitude;

  rnc_fp_add_align #(.WIDTH(24)) low_align (
    .a_sign        (1'b0),
    .a_exponent    (low_exponent),
    .a_significand ({low_significand, 16'h0000}),
    .b_sign        (~offset_up_sign),
    .b_exponent    (offset_up_exponent),
    .b_significand (offset_up_significand),
    .sum_sign      (low_sum_sign),
    .sum_exponent  (low_sum_exponent),
    .sum_magnitude (low_sum_magnitude)
  );

  rnc_fp_add_align #(.WIDTH(24)) high_align (
    .a_sign        (1'b0),
    .a_exponent    (high_exponent),
    .a_significand ({high_significand, 16'h0000}),
    .b_sign        (~offset_down_sign),
    .b_exponent    (offset_down_exponent),
    .b_significand (offset_down_significand),
    .sum_sign      (high_sum_sign),
    .sum_exponent  (high_sum_exponent),
    .sum_magnitude (high_sum_magnitude)
  );

  logic               low_sum_sign_q;
  logic signed [10:0] low_sum_exponent_q;
  logic [27:0]        low_sum_magnitude_q;
  logic               high_sum_sign_q;
  logic signed [10:0] high_sum_exponent_q;
  logic [27:0]        high_sum_magnitude_q;

  always_ff @(posedge clk) begin
    low_sum_sign_q       <= low_sum_sign;
    low_sum_exponent_q   <= low_sum_exponent;
    low_sum_magnitude_q  <= low_sum_magnitude;
    high_sum_sign_q      <= high_sum_sign;
    high_sum_exponent_q  <= high_sum_exponent;
    high_sum_magnitude_q <= high_sum_magnitude;
  end

  // --------------------------------------------------------------------------
  // Second plane cycle: A rounded down, B rounded up, entry and exit choice
  // --------------------------------------------------------------------------
  logic               low_sign;
  logic signed [10:0] low_exponent_truncated;
  logic [15:0]        low_truncated;
  logic               low_inexact;
  logic               high_sign;
  logic signed [10:0] high_exponent_truncated;
  logic [15:0]        high_truncated;
  logic               high_inexact;

  rnc_fp_add_normalize #(.WIDTH(24), .RESULT_WIDTH(16)) low_normalize (
    .sum_sign      (low_sum_sign_q),
    .sum_exponent  (low_sum_exponent_q),
    .sum_magnitude (low_sum_magnitude_q),
    .sign          (low_sign),
    .exponent      (low_exponent_truncated),
    .truncated     (low_truncated),
    .inexact       (low_inexact)
  );

  rnc_fp_add_normalize #(.WIDTH(24), .RESULT_WIDTH(16)) high_normalize (
    .sum_sign      (high_sum_sign_q),
    .sum_exponent  (high_sum_exponent_q),
    .sum_magnitude (high_sum_magnitude_q),
    .sign          (high_sign),
    .exponent      (high_exponent_truncated),
    .truncated     (high_truncated),
    .inexact       (high_inexact)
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
    .b_sign        (inverse_sign),
    .b_exponent    (inverse_exponent),
    .b_significand (inverse_significand),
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
    .b_sign        (inverse_sign),
    .b_exponent    (inverse_exponent),
    .b_significand (inverse_significand),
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
