// ============================================================================
// rnc_fp_pack.sv : internal magnitude to FP32 bits 30:0, rounded down
// ============================================================================

module rnc_fp_pack (
  input  logic signed [10:0] exponent,
  input  logic [15:0]        significand,
  output logic [30:0]        word
);

  logic below;
  logic above;

  // Below the normal range reads as zero, above it as the largest finite
  assign below = ~significand[15] | (exponent < -11'sd126);
  assign above = exponent > 11'sd127;

  always_comb begin
    if (below) begin
      word = '0;
    end else if (above) begin
      word = 31'h7F7F_FFFF;
    end else begin
      word = {8'(exponent + 11'sd127), significand[14:0], 8'h00};
    end
  end

endmodule
