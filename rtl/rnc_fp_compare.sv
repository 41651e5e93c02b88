// ============================================================================
// rnc_fp_compare.sv : less-or-equal of two order keys
// ============================================================================

module rnc_fp_compare #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a_key,
  input  logic [WIDTH-1:0] b_key,
  output logic             less_equal
);

  // Binary tree of (greater, equal) pairs, the upper half deciding first
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN   = 1 << LEVELS;

  logic [SPAN-1:0] greater [LEVELS+1];
  logic [SPAN-1:0] equal   [LEVELS+1];

  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign greater[0][i] = a_key[i] & ~b_key[i];
      assign equal[0][i]   = ~(a_key[i] ^ b_key[i]);
    end else begin : g_pad
      assign greater[0][i] = 1'b0;
      assign equal[0][i]   = 1'b1;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < SPAN >> (level + 1); node++) begin : g_node
      assign greater[level+1][node] = greater[level][2*node+1]
                                    | (equal[level][2*node+1] & greater[level][2*node]);
      assign equal[level+1][node]   = equal[level][2*node+1] & equal[level][2*node];
    end
    for (genvar node = SPAN >> (level + 1); node < SPAN; node++) begin : g_unused
      assign greater[level+1][node] = 1'b0;
      assign equal[level+1][node]   = 1'b1;
    end
  end

  assign less_equal = ~greater[LEVELS][0];

endmodule
