// ============================================================================
// rnc_fp_unpack.sv : FP32 word to internal floating-point fields
// ============================================================================

module rnc_fp_unpack (
  input  logic [31:0]        word,
  output logic               sign,
  output logic signed [10:0] exponent,
  output logic [23:0]        significand
);

  logic normal;

  // Subnormals read as zero, and exponent field 255 reads as 2^128
  assign normal      = |word[30:23];
  assign sign        = word[31];
  assign exponent    = $signed({3'b000, word[30:23]}) - 11'sd127;
  assign significand = normal ? {1'b1, word[22:0]} : 24'd0;

endmodule
