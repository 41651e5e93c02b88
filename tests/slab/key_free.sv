// ============================================================================
// key_free.sv : rnc_fp_key with its negative-value results left free
// ============================================================================

module rnc_fp_key_free #(
  parameter bit UP = 1'b0
) (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [15:0]        truncated,
  input  logic               inexact,
  output logic [25:0]        magnitude,
  output logic [26:0]        key,
  output logic               step
);

  // An entry (UP = 0) of negative sign takes any magnitude and any rounding
  // step, and a negative exit (UP = 1) any key below the non-negative ones.
  (* anyseq *) logic [25:0] any_magnitude;
  (* anyseq *) logic [25:0] any_key;
  (* anyseq *) logic        any_step;
  logic [25:0] exact_magnitude;
  logic [26:0] exact_key;
  logic        exact_step;
  logic        negative;

  rnc_fp_key #(.UP(UP)) exact (
    .sign      (sign),
    .exponent  (exponent),
    .truncated (truncated),
    .inexact   (inexact),
    .magnitude (exact_magnitude),
    .key       (exact_key),
    .step      (exact_step)
  );

  assign negative  = sign & truncated[15];
  assign magnitude = (!UP && sign) ? any_magnitude : exact_magnitude;
  assign key       = (UP && negative) ? {1'b0, any_key} : exact_key;
  assign step      = (!UP && sign) ? any_step : exact_step;

endmodule
