// ============================================================================
// miter.sv : rnc_tester_slab against its copy with free negative results
// ============================================================================

module miter (
  input  logic [2:0]       entry_sign,
  input  logic [2:0][10:0] entry_exponent,
  input  logic [2:0][15:0] entry_truncated,
  input  logic [2:0]       entry_inexact,
  input  logic [2:0]       exit_sign,
  input  logic [2:0][10:0] exit_exponent,
  input  logic [2:0][15:0] exit_truncated,
  input  logic [2:0]       exit_inexact,
  input  logic             lower_sign,
  input  logic [10:0]      lower_exponent,
  input  logic [15:0]      lower_significand,
  input  logic             upper_sign,
  input  logic [10:0]      upper_exponent,
  input  logic [15:0]      upper_significand
);

  logic        hit_exact;
  logic        hit_free;
  logic [30:0] distance_exact;
  logic [30:0] distance_free;

  rnc_tester_slab exact (.*, .hit (hit_exact), .distance (distance_exact));
  rnc_tester_slab_free free (.*, .hit (hit_free), .distance (distance_free));

  // t_min >= 0, so the rounded lower bound is not negative (LEGAL_T_MIN)
  always_comb begin
`ifdef LEGAL_T_MIN
    assume (!(lower_sign && lower_significand[15]));
`endif
    assert (hit_exact == hit_free);
    assert (distance_exact == distance_free);
  end

endmodule
