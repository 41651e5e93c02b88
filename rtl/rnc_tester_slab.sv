// ============================================================================
// rnc_tester_slab.sv : slab minimum and maximum, hit and entry distance
// ============================================================================

module rnc_tester_slab (
  input  logic [2:0]        entry_sign,
  input  logic [2:0][10:0]  entry_exponent,
  input  logic [2:0][15:0]  entry_truncated,
  input  logic [2:0]        entry_inexact,
  input  logic [2:0]        exit_sign,
  input  logic [2:0][10:0]  exit_exponent,
  input  logic [2:0][15:0]  exit_truncated,
  input  logic [2:0]        exit_inexact,
  input  logic              lower_sign,
  input  logic [10:0]       lower_exponent,
  input  logic [15:0]       lower_significand,
  input  logic              upper_sign,
  input  logic [10:0]       upper_exponent,
  input  logic [15:0]       upper_significand,
  output logic              hit,
  output logic [30:0]       distance
);

  // --------------------------------------------------------------------------
  // Candidates: index 0 is the t range bound, 1 to 3 the axes
  // --------------------------------------------------------------------------
  logic               near_sign        [4];
  logic signed [10:0] near_exponent    [4];
  logic [15:0]        near_significand [4];
  logic               far_sign         [4];
  logic signed [10:0] far_exponent     [4];
  logic [15:0]        far_significand  [4];

  assign near_sign[0]        = lower_sign;
  assign near_exponent[0]    = lower_exponent;
  assign near_significand[0] = lower_significand;
  assign far_sign[0]         = upper_sign;
  assign far_exponent[0]     = upper_exponent;
  assign far_significand[0]  = upper_significand;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign near_sign[axis+1] = entry_sign[axis];
    assign far_sign[axis+1]  = exit_sign[axis];

    rnc_fp_round #(.WIDTH(16), .UP(1'b0)) entry_round (
      .sign                (entry_sign[axis]),
      .exponent            (entry_exponent[axis]),
      .truncated           (entry_truncated[axis]),
      .inexact             (entry_inexact[axis]),
      .rounded_exponent    (near_exponent[axis+1]),
      .rounded_significand (near_significand[axis+1])
    );

    rnc_fp_round #(.WIDTH(16), .UP(1'b1)) exit_round (
      .sign                (exit_sign[axis]),
      .exponent            (exit_exponent[axis]),
      .truncated           (exit_truncated[axis]),
      .inexact             (exit_inexact[axis]),
      .rounded_exponent    (far_exponent[axis+1]),
      .rounded_significand (far_significand[axis+1])
    );
  end

  // --------------------------------------------------------------------------
  // Pairwise order
  // --------------------------------------------------------------------------
  // near_order[i][j] is near i >= near j, far_order[i][j] is far i <= far j (i < j)
  logic [3:0] near_order [4];
  logic [3:0] far_order  [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_pair
        rnc_fp_compare #(.WIDTH(16)) near_compare (
          .a_sign        (near_sign[j]),
          .a_exponent    (near_exponent[j]),
          .a_significand (near_significand[j]),
          .b_sign        (near_sign[i]),
          .b_exponent    (near_exponent[i]),
          .b_significand (near_significand[i]),
          .less_equal    (near_order[i][j])
        );

        rnc_fp_compare #(.WIDTH(16)) far_compare (
          .a_sign        (far_sign[i]),
          .a_exponent    (far_exponent[i]),
          .a_significand (far_significand[i]),
          .b_sign        (far_sign[j]),
          .b_exponent    (far_exponent[j]),
          .b_significand (far_significand[j]),
          .less_equal    (far_order[i][j])
        );
      end else begin : g_unused
        assign near_order[i][j] = 1'b1;
        assign far_order[i][j]  = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Maximum entry and minimum exit, ties to the lower index
  // --------------------------------------------------------------------------
  logic [3:0] near_select;
  logic [3:0] far_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_select[i] = 1'b1;
      far_select[i]  = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          near_select[i] = near_select[i] & near_order[i][j];
          far_select[i]  = far_select[i] & far_order[i][j];
        end else if (j < i) begin
          near_select[i] = near_select[i] & ~near_order[j][i];
          far_select[i]  = far_select[i] & ~far_order[j][i];
        end
      end
    end
  end

  logic               entry_max_sign;
  logic signed [10:0] entry_max_exponent;
  logic [15:0]        entry_max_significand;
  logic               exit_min_sign;
  logic signed [10:0] exit_min_exponent;
  logic [15:0]        exit_min_significand;

  always_comb begin
    entry_max_sign        = 1'b0;
    entry_max_exponent    = '0;
    entry_max_significand = '0;
    exit_min_sign         = 1'b0;
    exit_min_exponent     = '0;
    exit_min_significand  = '0;
    for (int i = 0; i < 4; i++) begin
      entry_max_sign        = entry_max_sign | (near_select[i] & near_sign[i]);
      entry_max_exponent    = entry_max_exponent | ({11{near_select[i]}} & near_exponent[i]);
      entry_max_significand = entry_max_significand | ({16{near_select[i]}} & near_significand[i]);
      exit_min_sign         = exit_min_sign | (far_select[i] & far_sign[i]);
      exit_min_exponent     = exit_min_exponent | ({11{far_select[i]}} & far_exponent[i]);
      exit_min_significand  = exit_min_significand | ({16{far_select[i]}} & far_significand[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Hit and reported distance
  // --------------------------------------------------------------------------
  rnc_fp_compare #(.WIDTH(16)) hit_compare (
    .a_sign        (entry_max_sign),
    .a_exponent    (entry_max_exponent),
    .a_significand (entry_max_significand),
    .b_sign        (exit_min_sign),
    .b_exponent    (exit_min_exponent),
    .b_significand (exit_min_significand),
    .less_equal    (hit)
  );

  rnc_fp_pack distance_pack (
    .exponent    (entry_max_exponent),
    .significand (entry_max_significand),
    .word        (distance)
  );

endmodule
