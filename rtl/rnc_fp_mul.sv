// ============================================================================
// rnc_fp_mul.sv : floating-point multiply, 16 x 24 bits, truncated to 16
// ============================================================================

module rnc_fp_mul (
  input  logic               a_sign,
  input  logic signed [10:0] a_exponent,
  input  logic [15:0]        a_truncated,
  input  logic               a_increment,
  input  logic               b_sign,
  input  logic signed [10:0] b_exponent,
  input  logic [23:0]        b_significand,
  input  logic [25:0]        b_triple,
  output logic               sign,
  output logic signed [10:0] exponent,
  output logic [15:0]        truncated,
  output logic               inexact
);

  // The operand a is a_truncated plus one unit in its last place when
  // a_increment is set. The increment enters as the bit below the lowest
  // Booth digit, so the rounding of a costs no adder. b_triple is 3 x b,
  // formed once per axis.

  // --------------------------------------------------------------------------
  // Radix-8 Booth digits of a
  // --------------------------------------------------------------------------
  logic [18:0] digit_bits;

  assign digit_bits = {2'b00, a_truncated, a_increment};

  logic [5:0] negative;
  logic [5:0] one;
  logic [5:0] two;
  logic [5:0] three;
  logic [5:0] four;

  // A negative digit takes the magnitude from its inverted low bits
  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic [2:0] low;

    assign low         = digit_bits[3*i +: 3] ^ {3{digit_bits[3*i+3]}};
    assign negative[i] = digit_bits[3*i+3] & ~&digit_bits[3*i +: 3];
    assign one[i]      = ~low[2] & (low[1] ^ low[0]);
    assign two[i]      = (~low[2] & low[1] & low[0]) | (low[2] & ~low[1] & ~low[0]);
    assign three[i]    = low[2] & (low[1] ^ low[0]);
    assign four[i]     = low[2] & low[1] & low[0];
  end

  // --------------------------------------------------------------------------
  // Partial product rows, sign extension folded into constant bits
  // --------------------------------------------------------------------------
  logic [39:0] rows [6];

  for (genvar i = 0; i < 6; i++) begin : g_row
    logic [26:0] multiple;
    logic [26:0] value;

    assign multiple = ({27{one[i]}}   & {3'b000, b_significand})
                    | ({27{two[i]}}   & {2'b00, b_significand, 1'b0})
                    | ({27{three[i]}} & {1'b0, b_triple})
                    | ({27{four[i]}}  & {1'b0, b_significand, 2'b00});
    assign value    = multiple ^ {27{negative[i]}};

    // Row 0 also carries the constant of every row's sign extension
    if (i == 0) begin : g_first
      assign rows[i] = {1'b0, 2'b11, 1'b0, 2'b11, 1'b0, 2'b11, ~negative[i],
                        {3{negative[i]}}, value};
    end else if (i < 5) begin : g_middle
      assign rows[i] = 40'({~negative[i], value, 2'b00, negative[i-1]}) << (3 * i - 3);
    end else begin : g_last
      // The top digit is never negative because a is unsigned
      assign rows[i] = {value[24:0], 2'b00, negative[i-1], 12'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, 6 rows to 2 in three levels
  // --------------------------------------------------------------------------
  // Kept nets, so that logic mapping of the flat design keeps three levels
  (* keep *) logic [39:0] level_one   [4];
  (* keep *) logic [39:0] level_two   [3];
  (* keep *) logic [39:0] level_three [2];

  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y,
                                           input logic [39:0] z);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, sum};
  endfunction

  assign {level_one[1], level_one[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level_one[3], level_one[2]} = compress(rows[3], rows[4], rows[5]);

  assign {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[2]);
  assign level_two[2]                 = level_one[3];

  assign {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);

  logic [39:0] product;
  logic        carry;

  rnc_fp_adder #(.WIDTH(40)) final_add (
    .x        (level_three[0]),
    .y        (level_three[1]),
    .carry_in (1'b0),
    .sum      (product)
  );
  assign carry   = product[39];

  // --------------------------------------------------------------------------
  // Truncation and exponent
  // --------------------------------------------------------------------------
  logic signed [10:0] exponent_sum;

  // A zero operand gives a zero product, whatever the exponents
  assign exponent_sum = a_exponent + b_exponent;
  assign sign         = a_sign ^ b_sign;
  assign exponent     = carry ? exponent_sum + 11'sd1 : exponent_sum;
  assign truncated    = carry ? product[39:24] : product[38:23];
  assign inexact      = |product[22:0] | (carry & product[23]);

endmodule
