// ============================================================================
// rnc_fp_pack.sv : magnitude field to FP32 bits 30:0, rounded down
// ============================================================================

module rnc_fp_pack (
  input  logic [25:0] magnitude,
  output logic [30:0] word
);

  // The field is the exponent with its top bit flipped above 15 fraction
  // bits, and zero for a zero value. Below the FP32 normal range reads as
  // zero, above it as the largest finite value.
  logic signed [10:0] exponent;
  logic               below;
  logic               above;

  assign exponent = magnitude[25:15] ^ 11'h400;
  assign below    = (magnitude == '0) | (exponent < -11'sd126);
  assign above    = exponent > 11'sd127;

  always_comb begin
    if (below) begin
      word = '0;
    end else if (above) begin
      word = 31'h7F7F_FFFF;
    end else begin
      word = {8'(exponent + 11'sd127), magnitude[14:0], 8'h00};
    end
  end

endmodule
