// ============================================================================
// rnc_tester_slab.sv : slab maximum and minimum, hit and entry distance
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
  // Rounded magnitudes and order keys: index 0 is the t range bound
  // --------------------------------------------------------------------------
  logic [25:0] near_magnitude [4];
  logic [26:0] near_key       [4];
  logic        near_step      [4];
  logic [25:0] far_magnitude  [4];
  logic [26:0] far_key        [4];
  logic        far_step       [4];

  rnc_fp_key #(.UP(1'b0)) lower_key (
    .sign      (lower_sign),
    .exponent  (lower_exponent),
    .truncated (lower_significand),
    .inexact   (1'b0),
    .magnitude (near_magnitude[0]),
    .key       (near_key[0]),
    .step      (near_step[0])
  );

  rnc_fp_key #(.UP(1'b1)) upper_key (
    .sign      (upper_sign),
    .exponent  (upper_exponent),
    .truncated (upper_significand),
    .inexact   (1'b0),
    .magnitude (far_magnitude[0]),
    .key       (far_key[0]),
    .step      (far_step[0])
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    rnc_fp_key #(.UP(1'b0)) entry_key (
      .sign      (entry_sign[axis]),
      .exponent  (entry_exponent[axis]),
      .truncated (entry_truncated[axis]),
      .inexact   (entry_inexact[axis]),
      .magnitude (near_magnitude[axis+1]),
      .key       (near_key[axis+1]),
      .step      (near_step[axis+1])
    );

    rnc_fp_key #(.UP(1'b1)) exit_key (
      .sign      (exit_sign[axis]),
      .exponent  (exit_exponent[axis]),
      .truncated (exit_truncated[axis]),
      .inexact   (exit_inexact[axis]),
      .magnitude (far_magnitude[axis+1]),
      .key       (far_key[axis+1]),
      .step      (far_step[axis+1])
    );
  end

  // --------------------------------------------------------------------------
  // Hit: every entry at most every exit
  // --------------------------------------------------------------------------
  logic [15:0] pair_order;

  for (genvar i = 0; i < 4; i++) begin : g_near
    for (genvar j = 0; j < 4; j++) begin : g_far
      rnc_fp_compare pair_compare (
        .a_key      (near_key[i]),
        .a_down     (near_step[i]),
        .b_key      (far_key[j]),
        .b_down     (1'b0),
        .b_up       (far_step[j]),
        .less_equal (pair_order[4*i+j])
      );
    end
  end

  assign hit = &pair_order;

  // --------------------------------------------------------------------------
  // Maximum entry, ties to the lower index
  // --------------------------------------------------------------------------
  // near_order[i][j] is near i >= near j, for i < j
  logic [3:0] near_order [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_pair
        rnc_fp_compare near_compare (
          .a_key      (near_key[j]),
          .a_down     (near_step[j]),
          .b_key      (near_key[i]),
          .b_down     (near_step[i]),
          .b_up       (1'b0),
          .less_equal (near_order[i][j])
        );
      end else begin : g_unused
        assign near_order[i][j] = 1'b1;
      end
    end
  end

  logic [3:0] near_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_select[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          near_select[i] = near_select[i] & near_order[i][j];
        end else if (j < i) begin
          near_select[i] = near_select[i] & ~near_order[j][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reported distance, every candidate packed before the selection
  // --------------------------------------------------------------------------
  logic [30:0] candidate [4];

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    rnc_fp_pack candidate_pack (
      .magnitude (near_magnitude[i]),
      .word      (candidate[i])
    );
  end

  always_comb begin
    distance = '0;
    for (int i = 0; i < 4; i++) begin
      distance = distance | ({31{near_select[i]}} & candidate[i]);
    end
  end

endmodule
