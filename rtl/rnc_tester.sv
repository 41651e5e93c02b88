// ============================================================================
// rnc_tester.sv : box tester, four children in two cycles
// ============================================================================

module rnc_tester #(
  parameter int TAG_W = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [255:0]       in_ray,
  input  logic [511:0]       in_node,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic [3:0]         out_hit,
  output logic [3:0]         out_leaf,
  output logic [4*26-1:0]    out_ptr,
  output logic [4*31-1:0]    out_dist
);

  // Data registers load in every cycle and have no reset. A ray's inputs hold
  // for two cycles and rays come at most every other cycle, so each stage
  // holds one ray for two cycles: the plane stages take children 0 and 1 in
  // the first and children 2 and 3 in the second.

  // --------------------------------------------------------------------------
  // Valid pipeline, stage_valid[k] marks a ray in cycle k
  // --------------------------------------------------------------------------
  logic [10:5] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:5], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Transform, cycles 4 and 5
  // --------------------------------------------------------------------------
  logic               subtract                 [3];
  logic [32:0]        up_window                [3];
  logic [10:0]        up_plane_shift           [3];
  logic               up_dominant              [3];
  logic [7:0]         up_whole                 [3];
  logic signed [10:0] up_anchor_q              [3];
  logic               up_negated_sign_q        [3];
  logic signed [10:0] up_negated_exponent_q    [3];
  logic [15:0]        up_negated_truncated_q   [3];
  logic               up_negated_inexact_q     [3];
  logic [32:0]        down_window              [3];
  logic [10:0]        down_plane_shift         [3];
  logic               down_dominant            [3];
  logic [7:0]         down_whole               [3];
  logic signed [10:0] down_anchor_q            [3];
  logic               down_negated_sign_q      [3];
  logic signed [10:0] down_negated_exponent_q  [3];
  logic [15:0]        down_negated_truncated_q [3];
  logic               down_negated_inexact_q   [3];
  logic               direction_negative       [3];
  logic               inverse_sign             [3];
  logic signed [10:0] inverse_exponent         [3];
  logic [23:0]        inverse_significand      [3];
  logic [25:0]        inverse_triple           [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    rnc_tester_axis transform (
      .clk                      (clk),
      .origin                   (in_ray[rnc_pkg::RAY_ORIGIN_X + 32*axis +: 32]),
      .parent                   (in_node[rnc_pkg::NODE_ORIGIN + 32*axis +: 32]),
      .inverse                  (in_ray[rnc_pkg::RAY_INVERSE_X + 32*axis +: 32]),
      .scale                    (in_node[rnc_pkg::NODE_EXPONENT + 8*axis +: 8]),
      .load_early               (stage_valid[5]),
      .subtract                 (subtract[axis]),
      .up_window                (up_window[axis]),
      .up_plane_shift           (up_plane_shift[axis]),
      .up_dominant              (up_dominant[axis]),
      .up_whole                 (up_whole[axis]),
      .up_anchor_q              (up_anchor_q[axis]),
      .up_negated_sign_q        (up_negated_sign_q[axis]),
      .up_negated_exponent_q    (up_negated_exponent_q[axis]),
      .up_negated_truncated_q   (up_negated_truncated_q[axis]),
      .up_negated_inexact_q     (up_negated_inexact_q[axis]),
      .down_window              (down_window[axis]),
      .down_plane_shift         (down_plane_shift[axis]),
      .down_dominant            (down_dominant[axis]),
      .down_whole               (down_whole[axis]),
      .down_anchor_q            (down_anchor_q[axis]),
      .down_negated_sign_q      (down_negated_sign_q[axis]),
      .down_negated_exponent_q  (down_negated_exponent_q[axis]),
      .down_negated_truncated_q (down_negated_truncated_q[axis]),
      .down_negated_inexact_q   (down_negated_inexact_q[axis]),
      .direction_negative       (direction_negative[axis]),
      .inverse_sign             (inverse_sign[axis]),
      .inverse_exponent         (inverse_exponent[axis]),
      .inverse_significand      (inverse_significand[axis]),
      .inverse_triple           (inverse_triple[axis])
    );
  end

  // --------------------------------------------------------------------------
  // t range, rounded outward to 16 bits in cycle 4
  // --------------------------------------------------------------------------
  logic               t_min_sign;
  logic signed [10:0] t_min_exponent;
  logic [23:0]        t_min_significand;
  logic               t_max_sign;
  logic signed [10:0] t_max_exponent;
  logic [23:0]        t_max_significand;
  logic signed [10:0] lower_exponent;
  logic [15:0]        lower_significand;
  logic signed [10:0] upper_exponent;
  logic [15:0]        upper_significand;

  rnc_fp_unpack t_min_unpack (
    .word        (in_ray[rnc_pkg::RAY_T_MIN +: 32]),
    .sign        (t_min_sign),
    .exponent    (t_min_exponent),
    .significand (t_min_significand)
  );

  rnc_fp_unpack t_max_unpack (
    .word        (in_ray[rnc_pkg::RAY_T_MAX +: 32]),
    .sign        (t_max_sign),
    .exponent    (t_max_exponent),
    .significand (t_max_significand)
  );

  rnc_fp_round #(.WIDTH(16), .UP(1'b0)) t_min_round (
    .sign                (t_min_sign),
    .exponent            (t_min_exponent),
    .truncated           (t_min_significand[23:8]),
    .inexact             (|t_min_significand[7:0]),
    .rounded_exponent    (lower_exponent),
    .rounded_significand (lower_significand)
  );

  rnc_fp_round #(.WIDTH(16), .UP(1'b1)) t_max_round (
    .sign                (t_max_sign),
    .exponent            (t_max_exponent),
    .truncated           (t_max_significand[23:8]),
    .inexact             (|t_max_significand[7:0]),
    .rounded_exponent    (upper_exponent),
    .rounded_significand (upper_significand)
  );

  // Held from cycle 5 to cycle 10 in three registers that load every other cycle
  localparam int RANGE_W = 2 * (1 + 11 + 16);

  logic [RANGE_W-1:0] range_stage [3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      range_stage[0] <= {t_min_sign, lower_exponent, lower_significand,
                         t_max_sign, upper_exponent, upper_significand};
    end
    if (stage_valid[6]) begin
      range_stage[1] <= range_stage[0];
    end
    if (stage_valid[8]) begin
      range_stage[2] <= range_stage[1];
    end
  end

  logic               range_lower_sign;
  logic [10:0]        range_lower_exponent;
  logic [15:0]        range_lower_significand;
  logic               range_upper_sign;
  logic [10:0]        range_upper_exponent;
  logic [15:0]        range_upper_significand;

  assign {range_lower_sign, range_lower_exponent, range_lower_significand,
          range_upper_sign, range_upper_exponent, range_upper_significand} = range_stage[2];

  // --------------------------------------------------------------------------
  // Plane bytes: children 0 and 1 in cycle 4, children 2 and 3 in cycle 5
  // --------------------------------------------------------------------------
  logic [95:0] pair_planes;
  logic [95:0] pair_planes_q;
  logic [95:0] pair_planes_qq;

  assign pair_planes = in_valid ? in_node[rnc_pkg::NODE_PLANES +: 96]
                                : in_node[rnc_pkg::NODE_PLANES + 96 +: 96];

  always_ff @(posedge clk) begin
    pair_planes_q  <= pair_planes;
    pair_planes_qq <= pair_planes_q;
  end

  // --------------------------------------------------------------------------
  // Plane units, one per child of the pair and axis, cycles 6 to 8
  // --------------------------------------------------------------------------
  logic [2:0]       entry_sign      [2];
  logic [2:0][10:0] entry_exponent  [2];
  logic [2:0][15:0] entry_truncated [2];
  logic [2:0]       entry_inexact   [2];
  logic [2:0]       exit_sign       [2];
  logic [2:0][10:0] exit_exponent   [2];
  logic [2:0][15:0] exit_truncated  [2];
  logic [2:0]       exit_inexact    [2];

  for (genvar member = 0; member < 2; member++) begin : g_member
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      localparam int LOW  = 6 * member + axis;
      localparam int HIGH = 6 * member + 3 + axis;

      rnc_tester_plane plane (
        .clk                      (clk),
        .low_plane                (pair_planes_qq[8*LOW +: 8]),
        .high_plane               (pair_planes_qq[8*HIGH +: 8]),
        .subtract                 (subtract[axis]),
        .up_window                (up_window[axis]),
        .up_plane_shift           (up_plane_shift[axis]),
        .up_dominant              (up_dominant[axis]),
        .up_whole                 (up_whole[axis]),
        .up_anchor_q              (up_anchor_q[axis]),
        .up_negated_sign_q        (up_negated_sign_q[axis]),
        .up_negated_exponent_q    (up_negated_exponent_q[axis]),
        .up_negated_truncated_q   (up_negated_truncated_q[axis]),
        .up_negated_inexact_q     (up_negated_inexact_q[axis]),
        .down_window              (down_window[axis]),
        .down_plane_shift         (down_plane_shift[axis]),
        .down_dominant            (down_dominant[axis]),
        .down_whole               (down_whole[axis]),
        .down_anchor_q            (down_anchor_q[axis]),
        .down_negated_sign_q      (down_negated_sign_q[axis]),
        .down_negated_exponent_q  (down_negated_exponent_q[axis]),
        .down_negated_truncated_q (down_negated_truncated_q[axis]),
        .down_negated_inexact_q   (down_negated_inexact_q[axis]),
        .load_inverse             (stage_valid[7]),
        .direction_negative       (direction_negative[axis]),
        .inverse_sign             (inverse_sign[axis]),
        .inverse_exponent         (inverse_exponent[axis]),
        .inverse_significand      (inverse_significand[axis]),
        .inverse_triple           (inverse_triple[axis]),
        .entry_sign               (entry_sign[member][axis]),
        .entry_exponent           (entry_exponent[member][axis]),
        .entry_truncated          (entry_truncated[member][axis]),
        .entry_inexact            (entry_inexact[member][axis]),
        .exit_sign                (exit_sign[member][axis]),
        .exit_exponent            (exit_exponent[member][axis]),
        .exit_truncated           (exit_truncated[member][axis]),
        .exit_inexact             (exit_inexact[member][axis])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Slab test, cycle 9 for children 0 and 1, cycle 10 for children 2 and 3
  // --------------------------------------------------------------------------
  logic [1:0]       pair_hit;
  logic [1:0][30:0] pair_distance;

  for (genvar member = 0; member < 2; member++) begin : g_slab
    rnc_tester_slab slab (
      .entry_sign        (entry_sign[member]),
      .entry_exponent    (entry_exponent[member]),
      .entry_truncated   (entry_truncated[member]),
      .entry_inexact     (entry_inexact[member]),
      .exit_sign         (exit_sign[member]),
      .exit_exponent     (exit_exponent[member]),
      .exit_truncated    (exit_truncated[member]),
      .exit_inexact      (exit_inexact[member]),
      .lower_sign        (range_lower_sign),
      .lower_exponent    (range_lower_exponent),
      .lower_significand (range_lower_significand),
      .upper_sign        (range_upper_sign),
      .upper_exponent    (range_upper_exponent),
      .upper_significand (range_upper_significand),
      .hit               (pair_hit[member]),
      .distance          (pair_distance[member])
    );
  end

  // Children 0 and 1 wait one cycle for children 2 and 3
  logic [1:0]       first_hit_q;
  logic [1:0][30:0] first_distance_q;

  always_ff @(posedge clk) begin
    first_hit_q      <= pair_hit;
    first_distance_q <= pair_distance;
  end

  // --------------------------------------------------------------------------
  // Pointers, leaf and valid bits and tag, held from cycle 5 to cycle 10
  // --------------------------------------------------------------------------
  localparam int CARRY_W = TAG_W + 4 + 4 + 4*26;

  logic [CARRY_W-1:0] carry_stage [3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      carry_stage[0] <= {in_tag,
                         in_node[rnc_pkg::NODE_VALID +: 4],
                         in_node[rnc_pkg::NODE_LEAF +: 4],
                         in_node[rnc_pkg::NODE_POINTERS +: 4*26]};
    end
    if (stage_valid[6]) begin
      carry_stage[1] <= carry_stage[0];
    end
    if (stage_valid[8]) begin
      carry_stage[2] <= carry_stage[1];
    end
  end

  logic [TAG_W-1:0] carry_tag;
  logic [3:0]       carry_valid;
  logic [3:0]       carry_leaf;
  logic [4*26-1:0]  carry_pointers;

  assign {carry_tag, carry_valid, carry_leaf, carry_pointers} = carry_stage[2];

  // --------------------------------------------------------------------------
  // Output register, loaded at the end of cycle 10
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_hit   <= '0;
    end else begin
      out_valid <= stage_valid[10];
      if (stage_valid[10]) begin
        out_hit <= carry_valid & {pair_hit, first_hit_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      out_tag  <= carry_tag;
      out_leaf <= carry_leaf;
      out_ptr  <= carry_pointers;
      out_dist <= {pair_distance, first_distance_q};
    end
  end

endmodule
