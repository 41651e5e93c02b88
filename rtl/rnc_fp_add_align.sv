// ============================================================================
// rnc_fp_add_align.sv : floating-point add, swap, alignment and sum
// ============================================================================

module rnc_fp_add_align #(
  parameter int WIDTH = 24
) (
  input  logic                 a_sign,
  input  logic signed [10:0]   a_exponent,
  input  logic [WIDTH-1:0]     a_significand,
  input  logic                 b_sign,
  input  logic signed [10:0]   b_exponent,
  input  logic [WIDTH-1:0]     b_significand,
  output logic                 sum_sign,
  output logic signed [10:0]   sum_exponent,
  output logic [WIDTH+3:0]     sum_magnitude
);

  // A value is zero when its significand is all zeros. The sum keeps two
  // guard bits and a sticky bit below the larger operand, which is enough for
  // a directed rounding to WIDTH bits or fewer.
  localparam int EXTENDED = WIDTH + 3;
  localparam int SHIFT_W  = $clog2(EXTENDED + 1);

  // --------------------------------------------------------------------------
  // Order by magnitude
  // --------------------------------------------------------------------------
  logic [WIDTH+10:0] a_key;
  logic [WIDTH+10:0] b_key;
  logic              a_larger;

  assign a_key    = {a_significand[WIDTH-1], a_exponent ^ 11'h400, a_significand[WIDTH-2:0]};
  assign b_key    = {b_significand[WIDTH-1], b_exponent ^ 11'h400, b_significand[WIDTH-2:0]};
  assign a_larger = a_key >= b_key;

  logic                      large_sign;
  logic signed [10:0]        large_exponent;
  logic [WIDTH-1:0]          large_significand;
  logic signed [10:0]        small_exponent;
  logic [WIDTH-1:0]          small_significand;

  assign large_sign        = a_larger ? a_sign : b_sign;
  assign large_exponent    = a_larger ? a_exponent : b_exponent;
  assign large_significand = a_larger ? a_significand : b_significand;
  assign small_exponent    = a_larger ? b_exponent : a_exponent;
  assign small_significand = a_larger ? b_significand : a_significand;

  // --------------------------------------------------------------------------
  // Alignment and sticky
  // --------------------------------------------------------------------------
  logic signed [11:0] distance;
  logic [SHIFT_W-1:0] shift;
  logic [EXTENDED-1:0] shifted;
  logic [31:0]        reversed;
  logic               small_zero;
  logic [4:0]         trailing;
  logic               sticky;
  logic [EXTENDED-1:0] small_aligned;

  assign distance = 12'(large_exponent) - 12'(small_exponent);
  assign shift    = (distance > 12'(EXTENDED)) ? SHIFT_W'(EXTENDED) : distance[SHIFT_W-1:0];
  assign shifted  = {small_significand, 3'b000} >> shift;

  // Bits shifted out are nonzero when the shift exceeds the trailing zeros
  for (genvar i = 0; i < 32; i++) begin : g_reverse
    if (i < WIDTH) begin : g_bit
      assign reversed[31-i] = small_significand[i];
    end else begin : g_pad
      assign reversed[31-i] = 1'b0;
    end
  end

  rnc_fp_lzc #(.LEVELS(5)) trailing_zeros (
    .value (reversed),
    .zero  (small_zero),
    .count (trailing)
  );

  assign sticky        = ~small_zero & (distance > $signed({7'd0, trailing}) + 12'sd3);
  assign small_aligned = {shifted[EXTENDED-1:1], shifted[0] | sticky};

  // --------------------------------------------------------------------------
  // Sum of magnitudes
  // --------------------------------------------------------------------------
  logic subtract;

  assign subtract = a_sign ^ b_sign;

  always_comb begin
    if (subtract) begin
      sum_magnitude = {1'b0, large_significand, 3'b000} - {1'b0, small_aligned};
    end else begin
      sum_magnitude = {1'b0, large_significand, 3'b000} + {1'b0, small_aligned};
    end
  end

  assign sum_sign     = large_sign;
  assign sum_exponent = large_exponent;

endmodule
