// ============================================================================
// rnc_fp_adder.sv : two-operand adder on a kept carry tree
// ============================================================================

module rnc_fp_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH:0] carry;

  rnc_fp_carry_tree #(.WIDTH(WIDTH)) carries (
    .x        (x),
    .y        (y),
    .carry_in (carry_in),
    .carry    (carry)
  );

  assign sum = x ^ y ^ carry[WIDTH-1:0];

endmodule
