// ============================================================================
// rnc_fp_compare.sv : order of two keys, each off by one step
// ============================================================================

module rnc_fp_compare #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a_key,
  input  logic             a_down,
  input  logic [WIDTH-1:0] b_key,
  input  logic             b_down,
  input  logic             b_up,
  output logic             less_equal
);

  // less_equal is (a_key - a_down <= b_key - b_down + b_up), the sign of
  // b_key - a_key + a_down - b_down + b_up. The pending roundings of the keys
  // enter as low addends, so no key is incremented before the comparison.
  localparam int SUM_W  = WIDTH + 2;
  localparam int SPAN   = SUM_W;
  localparam int LEVELS = $clog2(SPAN);

  logic             b_kept;
  logic [SUM_W-1:0] x;
  logic [SUM_W-1:0] y;
  logic [SUM_W-1:0] z;
  logic [SUM_W-1:0] sum;
  logic [SUM_W-1:0] carry;

  // b_key - a_key - 1 + (1 - b_down) + b_up, then a_down as the carry in
  assign b_kept = ~b_down;
  assign x      = {2'b00, b_key};
  assign y      = {2'b11, ~a_key};
  assign z      = SUM_W'({b_kept & b_up, b_kept ^ b_up});
  assign sum    = x ^ y ^ z;
  assign carry  = SUM_W'(((x & y) | (x & z) | (y & z)) << 1);

  // --------------------------------------------------------------------------
  // Carry into the sign bit: reduction of bits 0 to SUM_W-2 and the carry in
  // --------------------------------------------------------------------------
  logic [SPAN-1:0] generate_level  [LEVELS+1];
  logic [SPAN-1:0] propagate_level [LEVELS+1];

  assign generate_level[0]  = {sum[SUM_W-2:0] & carry[SUM_W-2:0], a_down};
  assign propagate_level[0] = {sum[SUM_W-2:0] ^ carry[SUM_W-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = (SPAN + (1 << level) - 1) >> level;

    for (genvar node = 0; node < SPAN; node++) begin : g_node
      if (2 * node + 1 < COUNT) begin : g_combine
        assign generate_level[level+1][node]  = generate_level[level][2*node+1]
                                              | (propagate_level[level][2*node+1] & generate_level[level][2*node]);
        assign propagate_level[level+1][node] = propagate_level[level][2*node+1] & propagate_level[level][2*node];
      end else if (2 * node < COUNT) begin : g_pass
        assign generate_level[level+1][node]  = generate_level[level][2*node];
        assign propagate_level[level+1][node] = propagate_level[level][2*node];
      end else begin : g_unused
        assign generate_level[level+1][node]  = 1'b0;
        assign propagate_level[level+1][node] = 1'b0;
      end
    end
  end

  assign less_equal = ~(sum[SUM_W-1] ^ carry[SUM_W-1] ^ generate_level[LEVELS][0]);

endmodule
