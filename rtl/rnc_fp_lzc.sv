// ============================================================================
// rnc_fp_lzc.sv : leading-zero counter, binary tree
// ============================================================================

module rnc_fp_lzc #(
  parameter int LEVELS = 5
) (
  input  logic [2**LEVELS-1:0] value,
  output logic                 zero,
  output logic [LEVELS-1:0]    count
);

  localparam int WIDTH = 2**LEVELS;

  // Node n of level l covers bits [n * 2^l +: 2^l]
  logic [WIDTH-1:0]             any   [LEVELS+1];
  logic [WIDTH-1:0][LEVELS-1:0] zeros [LEVELS+1];

  assign any[0]   = value;
  assign zeros[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < WIDTH >> (level + 1); node++) begin : g_node
      assign any[level+1][node]   = any[level][2*node+1] | any[level][2*node];
      assign zeros[level+1][node] = any[level][2*node+1] ? zeros[level][2*node+1]
                                                        : zeros[level][2*node] | LEVELS'(1 << level);
    end
    for (genvar node = WIDTH >> (level + 1); node < WIDTH; node++) begin : g_unused
      assign any[level+1][node]   = 1'b0;
      assign zeros[level+1][node] = '0;
    end
  end

  assign zero  = ~any[LEVELS][0];
  assign count = zeros[LEVELS][0];

endmodule
