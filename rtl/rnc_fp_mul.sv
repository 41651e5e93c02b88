// ============================================================================
// rnc_fp_mul.sv : floating-point multiply with truncation to 16 bits
// ============================================================================

module rnc_fp_mul #(
  parameter int A_WIDTH      = 16,
  parameter int B_WIDTH      = 24,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                    a_sign,
  input  logic signed [10:0]      a_exponent,
  input  logic [A_WIDTH-1:0]      a_significand,
  input  logic                    b_sign,
  input  logic signed [10:0]      b_exponent,
  input  logic [B_WIDTH-1:0]      b_significand,
  output logic                    sign,
  output logic signed [10:0]      exponent,
  output logic [RESULT_WIDTH-1:0] truncated,
  output logic                    inexact
);

  localparam int PRODUCT_W = A_WIDTH + B_WIDTH;

  logic [PRODUCT_W-1:0] product;
  logic                 carry;

  assign product = a_significand * b_significand;
  assign carry   = product[PRODUCT_W-1];

  // A zero operand gives a zero product, whatever the exponents
  assign sign      = a_sign ^ b_sign;
  assign exponent  = a_exponent + b_exponent + 11'(carry);
  assign truncated = carry ? product[PRODUCT_W-1 -: RESULT_WIDTH] : product[PRODUCT_W-2 -: RESULT_WIDTH];
  assign inexact   = |product[PRODUCT_W-RESULT_WIDTH-2:0] | (carry & product[PRODUCT_W-RESULT_WIDTH-1]);

endmodule
