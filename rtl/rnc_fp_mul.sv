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
  output logic               sign,
  output logic signed [10:0] exponent,
  output logic [15:0]        truncated,
  output logic               inexact
);

  // The operand a is a_truncated plus one unit in its last place when
  // a_increment is set. The increment enters as the bit below the lowest
  // Booth digit, so the rounding of a costs no adder.

  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of a
  // --------------------------------------------------------------------------
  logic [18:0] digit_bits;

  assign digit_bits = {2'b00, a_truncated, a_increment};

  logic [8:0] negative;
  logic [8:0] one;
  logic [8:0] two;

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high        = digit_bits[2*i+2];
    assign middle      = digit_bits[2*i+1];
    assign low         = digit_bits[2*i];
    assign one[i]      = middle ^ low;
    assign two[i]      = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[i] = high & ~(middle & low);
  end

  // --------------------------------------------------------------------------
  // Partial product rows, sign extension folded into constant bits
  // --------------------------------------------------------------------------
  logic [39:0] rows [9];

  for (genvar i = 0; i < 9; i++) begin : g_row
    logic [24:0] multiple;
    logic [24:0] value;

    assign multiple = one[i] ? {1'b0, b_significand} : (two[i] ? {b_significand, 1'b0} : 25'd0);
    assign value    = multiple ^ {25{negative[i]}};

    if (i == 0) begin : g_first
      assign rows[i] = {12'd0, ~negative[i], negative[i], negative[i], value};
    end else if (i < 8) begin : g_middle
      assign rows[i] = 40'({1'b1, ~negative[i], value, 1'b0, negative[i-1]}) << (2 * i - 2);
    end else begin : g_last
      // The top digit is never negative because a is unsigned
      assign rows[i] = {value[23:0], 1'b0, negative[i-1], 14'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, 9 rows to 2 in four levels
  // --------------------------------------------------------------------------
  logic [39:0] level_one   [6];
  logic [39:0] level_two   [4];
  logic [39:0] level_three [3];
  logic [39:0] level_four  [2];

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
  assign {level_one[5], level_one[4]} = compress(rows[6], rows[7], rows[8]);

  assign {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[2]);
  assign {level_two[3], level_two[2]} = compress(level_one[3], level_one[4], level_one[5]);

  assign {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
  assign level_three[2]                   = level_two[3];

  assign {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);

  logic [39:0] product;
  logic        carry;

  assign product = level_four[0] + level_four[1];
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
