// ============================================================================
// rnc_fp_align_shift.sv : right shift to another exponent, with sticky bit
// ============================================================================

module rnc_fp_align_shift #(
  parameter int WIDTH = 24
) (
  input  logic signed [10:0]  exponent,
  input  logic signed [10:0]  other_exponent,
  input  logic [WIDTH-1:0]    significand,
  output logic [WIDTH+2:0]    aligned
);

  // Only used when the other exponent is the larger one, so a negative
  // distance never reaches the sum. Shifts from EXTENDED to 31 already clear
  // every bit, so only distances of 32 and more need the clamp.
  localparam int EXTENDED = WIDTH + 3;

  logic signed [11:0]  distance;
  logic [EXTENDED-1:0] shifted;
  logic [31:0]         reversed;
  logic                zero;
  logic [4:0]          trailing;
  logic                sticky;

  assign distance = 12'(other_exponent) - 12'(exponent);
  assign shifted  = (|distance[11:5]) ? '0 : {significand, 3'b000} >> distance[4:0];

  // Bits shifted out are nonzero when the shift exceeds the trailing zeros
  for (genvar i = 0; i < 32; i++) begin : g_reverse
    if (i < WIDTH) begin : g_bit
      assign reversed[31-i] = significand[i];
    end else begin : g_pad
      assign reversed[31-i] = 1'b0;
    end
  end

  rnc_fp_lzc #(.LEVELS(5)) trailing_zeros (
    .value (reversed),
    .zero  (zero),
    .count (trailing)
  );

  assign sticky  = ~zero & (distance > $signed({7'd0, trailing}) + 12'sd3);
  assign aligned = {shifted[EXTENDED-1:1], shifted[0] | sticky};

endmodule
