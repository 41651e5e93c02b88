// ============================================================================
// rnc_fp_add_normalize.sv : floating-point add, normalization and truncation
// ============================================================================

module rnc_fp_add_normalize #(
  parameter int WIDTH        = 24,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                    sum_sign,
  input  logic signed [10:0]      sum_exponent,
  input  logic [WIDTH+3:0]        sum_magnitude,
  output logic                    sign,
  output logic signed [10:0]      exponent,
  output logic [RESULT_WIDTH-1:0] truncated,
  output logic                    inexact
);

  localparam int SUM_W = WIDTH + 4;

  logic [4:0]        leading;
  logic [SUM_W-1:0]  normalized;

  // A zero sum stays zero after the shift
  rnc_fp_lzc #(.LEVELS(5)) leading_zeros (
    .value ({sum_magnitude, (32 - SUM_W)'(0)}),
    .zero  (),
    .count (leading)
  );

  // Bit SUM_W-1 of the sum carries weight 2^(sum_exponent + 1)
  assign normalized = sum_magnitude << leading;
  assign sign       = sum_sign;
  assign exponent   = sum_exponent + 11'sd1 - 11'(leading);
  assign truncated  = normalized[SUM_W-1 -: RESULT_WIDTH];
  assign inexact    = |normalized[SUM_W-RESULT_WIDTH-1:0];

endmodule
