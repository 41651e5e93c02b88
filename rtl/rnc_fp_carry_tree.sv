// ============================================================================
// rnc_fp_carry_tree.sv : Kogge-Stone carries of a two-operand sum
// ============================================================================

module rnc_fp_carry_tree #(
  parameter int WIDTH = 28,
  parameter bit KEEP  = 1'b1
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH:0]   carry
);

  // Position 0 holds the carry in, position i + 1 bit i of the operands, so
  // carry[i] is the carry into bit i. With KEEP some levels are kept nets, so
  // that logic mapping of the flat design cannot turn the tree into a ripple
  // chain.
  localparam int SPAN   = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [SPAN-1:0] generate_level  [LEVELS+1];
  logic [SPAN-1:0] propagate_level [LEVELS+1];

  assign generate_level[0]  = {x & y, carry_in};
  assign propagate_level[0] = {x ^ y, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_combine
        assign generate_level[level+1][i]  = generate_level[level][i]
                                           | (propagate_level[level][i] & generate_level[level][i-DISTANCE]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i-DISTANCE];
      end else begin : g_pass
        assign generate_level[level+1][i]  = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  // Every second level and the last one are enough to bound the depth
  for (genvar level = 2; level <= LEVELS; level++) begin : g_kept
    if (KEEP && (level % 2 == 0 || level == LEVELS)) begin : g_level
      (* keep *) logic [SPAN-1:0] generate_kept;
      (* keep *) logic [SPAN-1:0] propagate_kept;

      assign generate_kept  = generate_level[level];
      assign propagate_kept = propagate_level[level];
    end
  end

  assign carry = generate_level[LEVELS];

endmodule
