// ============================================================================
// rnc_stack_unit.sv : distance table, sort stage, push, pop and records
// ============================================================================

module rnc_stack_unit
  import rnc_pkg::*;
#(
  parameter int INDEX_W = $clog2(WINDOW_ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           lookup_valid,
  input  logic [WINDOW_ENTRIES-1:0]      lookup_match,
  output logic [STACK_LEVELS-1:0]        pop_read,

  input  logic                           test_valid,
  input  logic [INDEX_W-1:0]             test_index,

  input  logic                           result_valid,
  input  logic [SLOT_W-1:0]              result_slot,
  input  logic [LINE_W-1:0]              result_pop_line,
  input  logic [3:0]                     result_hit,
  input  logic [3:0]                     result_leaf,
  input  logic [4*LINE_W-1:0]            result_ptr,
  input  logic [4*31-1:0]                result_dist,
  input  logic [WINDOW_ENTRIES-1:0]      restart_flags,

  output logic [STACK_LEVELS-1:0]        push_write,
  output logic [SLOT_W-1:0]              push_slot,
  output logic [STACK_LEVELS*LINE_W-1:0] push_line,
  output logic                           push_low_levels,
  output logic                           push_low_next,

  output logic                           insert_valid,
  output logic [SLOT_W-1:0]              insert_slot,
  output logic [LINE_W-1:0]              insert_line,

  output logic [4:0]                     record_valid,
  output logic [5*3-1:0]                 record_position,
  output logic [5*64-1:0]                record_data,
  output logic                           credit_return_valid,
  output logic [2:0]                     credit_return_count,

  output logic                           done_valid,
  output logic [INDEX_W-1:0]             done_index,
  output logic [SLOT_W-1:0]              done_slot,
  output logic                           done_restart,
  output logic                           overflow_valid,
  output logic [INDEX_W-1:0]             overflow_index,
  output logic                           node_test
);

  localparam int LEVELS = STACK_LEVELS;

  // --------------------------------------------------------------------------
  // Index pipeline, cycles 5 to 11
  // --------------------------------------------------------------------------
  logic [11:5]        stage_valid;
  logic [INDEX_W-1:0] stage_index [5:11];

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[10:5], test_valid};
  end

  always_ff @(posedge clk) begin
    stage_index[5] <= test_index;
    for (int stage = 6; stage <= 11; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Distance table
  // --------------------------------------------------------------------------
  logic [LEVELS-1:0] table_valid [WINDOW_ENTRIES];
  logic [LEVELS-1:0] table_pop   [WINDOW_ENTRIES];
  logic [KEY_W-1:0]  table_key   [WINDOW_ENTRIES][LEVELS];

  logic                     row_update;
  logic [INDEX_W-1:0]       row_update_index;
  logic [LEVELS-1:0]        row_update_valid;
  logic [LEVELS-1:0]        key_write;
  logic [KEY_W-1:0]         key_write_data [LEVELS];
  logic                     pop_update;
  logic [INDEX_W-1:0]       pop_update_index;
  logic [LEVELS-1:0]        pop_update_level;

  for (genvar row = 0; row < WINDOW_ENTRIES; row++) begin : g_row
    logic row_selected;
    logic pop_selected;
    logic row_clk;

    assign row_selected = row_update && row_update_index == INDEX_W'(row);
    assign pop_selected = pop_update && pop_update_index == INDEX_W'(row);

    rnc_clock_gate gate (
      .clk         (clk),
      .enable      (row_selected | pop_selected),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [LEVELS-1:0] valid_bits;
    logic [LEVELS-1:0] pop_level;

    always_ff @(posedge row_clk) begin
      if (rst) begin
        valid_bits <= '0;
        pop_level  <= '0;
      end else begin
        if (row_selected)
          valid_bits <= row_update_valid;
        if (pop_selected)
          pop_level <= pop_update_level;
      end
    end

    assign table_valid[row] = valid_bits;
    assign table_pop[row]   = pop_level;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      logic             key_clk;
      logic [KEY_W-1:0] key;

      rnc_clock_gate gate (
        .clk         (clk),
        .enable      (row_selected & key_write[level]),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always_ff @(posedge key_clk) begin
        key <= key_write_data[level];
      end

      assign table_key[row][level] = key;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: pop candidate of the issued ray
  // --------------------------------------------------------------------------
  always_comb begin
    pop_read = '0;
    for (int row = 0; row < WINDOW_ENTRIES; row++) begin
      pop_read = pop_read | ({LEVELS{lookup_match[row]}} & table_pop[row]);
    end
    pop_read = pop_read & {LEVELS{lookup_valid}};
  end

  // --------------------------------------------------------------------------
  // Cycle 8: row read
  // --------------------------------------------------------------------------
  // The row register holds through cycle 10, because the next test enters
  // two cycles later. The ray's own row was last written in cycle 14 of its
  // previous pass, before its decision.
  logic [LEVELS-1:0] read_valid;
  logic [KEY_W-1:0]  read_key [LEVELS];
  logic [LEVELS-1:0] row_valid;
  logic [KEY_W-1:0]  row_key [LEVELS];
  logic              row_clk;

  always_comb begin
    read_valid = '0;
    for (int level = 0; level < LEVELS; level++) begin
      read_key[level] = '0;
    end
    for (int row = 0; row < WINDOW_ENTRIES; row++) begin
      if (stage_index[8] == INDEX_W'(row)) begin
        read_valid = read_valid | table_valid[row];
        for (int level = 0; level < LEVELS; level++) begin
          read_key[level] = read_key[level] | table_key[row][level];
        end
      end
    end
  end

  rnc_clock_gate row_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_valid <= read_valid;
    row_key   <= read_key;
  end

  // --------------------------------------------------------------------------
  // Cycle 9: key compare of the stored entries
  // --------------------------------------------------------------------------
  logic [LEVELS-1:0] compare_beats [LEVELS];
  logic [3:0]        compare_count;
  logic [LEVELS-1:0] row_beats [LEVELS];
  logic [3:0]        row_count;
  logic              beats_clk;

  always_comb begin
    // Lower triangle only, the rest is its complement
    for (int high = 0; high < LEVELS; high++) begin
      compare_beats[high] = '0;
      for (int low = 0; low < high; low++) begin
        compare_beats[high][low] = row_key[high] >= row_key[low];
      end
    end

    compare_count = '0;
    for (int level = 0; level < LEVELS; level++) begin
      compare_count = compare_count + 4'(row_valid[level]);
    end
  end

  rnc_clock_gate beats_gate (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    row_beats <= compare_beats;
    row_count <= compare_count;
  end

  // --------------------------------------------------------------------------
  // Cycle 10: order of the stored entries
  // --------------------------------------------------------------------------
  // Drop order is key descending, then level descending. Pop order is its
  // exact reverse, so one rank serves both: the pop candidate has the lowest.
  logic [LEVELS-1:0] stored_beats [LEVELS];
  logic [2:0]        stored_rank  [LEVELS];
  logic [3:0]        stored_count;
  logic [LEVELS-1:0] stored_top   [3];
  logic [KEY_W-1:0]  stored_top_key [3];
  logic [LEVELS-1:0] stored_bottom;
  logic [LEVELS-1:0] stored_second;
  logic [KEY_W-1:0]  stored_bottom_key;

  always_comb begin
    for (int low = 0; low < LEVELS; low++) begin
      stored_beats[low][low] = 1'b0;
      for (int high = low + 1; high < LEVELS; high++) begin
        stored_beats[high][low] = row_beats[high][low];
        stored_beats[low][high] = !row_beats[high][low];
      end
    end

    stored_count = row_count;

    for (int level = 0; level < LEVELS; level++) begin
      stored_rank[level] = '0;
      for (int other = 0; other < LEVELS; other++) begin
        stored_rank[level] = stored_rank[level] + 3'(row_valid[other] & stored_beats[other][level]);
      end
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int top = 0; top < 3; top++) begin
        stored_top[top][level] = row_valid[level] && stored_rank[level] == 3'(top);
      end
      stored_bottom[level] = row_valid[level] && {1'b0, stored_rank[level]} == stored_count - 4'd1;
      stored_second[level] = row_valid[level] && {1'b0, stored_rank[level]} == stored_count - 4'd2 && stored_count >= 4'd2;
    end

    for (int top = 0; top < 3; top++) begin
      stored_top_key[top] = '0;
    end
    stored_bottom_key = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int top = 0; top < 3; top++) begin
        stored_top_key[top] = stored_top_key[top] | ({KEY_W{stored_top[top][level]}} & row_key[level]);
      end
      stored_bottom_key = stored_bottom_key | ({KEY_W{stored_bottom[level]}} & row_key[level]);
    end
  end

  logic [LEVELS-1:0] an_valid;
  logic [3:0]        an_count;
  logic [LEVELS-1:0] an_top [3];
  logic [KEY_W-1:0]  an_top_key [3];
  logic [LEVELS-1:0] an_bottom;
  logic [LEVELS-1:0] an_second;
  logic [KEY_W-1:0]  an_bottom_key;
  logic              an_clk;

  rnc_clock_gate an_gate (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (an_clk)
  );

  always_ff @(posedge an_clk) begin
    an_valid      <= row_valid;
    an_count      <= stored_count;
    an_top        <= stored_top;
    an_top_key    <= stored_top_key;
    an_bottom     <= stored_bottom;
    an_second     <= stored_second;
    an_bottom_key <= stored_bottom_key;
  end

  // --------------------------------------------------------------------------
  // Cycle 11: sort
  // --------------------------------------------------------------------------
  logic [30:0]      child_dist [4];
  logic [KEY_W-1:0] child_key  [4];
  logic [LINE_W-1:0] child_ptr [4];
  logic [3:0]       child_before [4];
  logic [3:0]       child_beats  [4];
  logic [3:0]       internal;
  logic [3:0]       leaf_hit;
  logic [3:0]       nearest;
  logic [3:0]       push;
  logic [1:0]       push_count;
  logic [1:0]       leaf_rank [4];
  logic [2:0]       leaf_count;
  logic             sort_valid;
  logic             sort_pop;
  logic             sort_complete;
  logic             sort_insert;
  logic [LINE_W-1:0] sort_line;
  logic [3:0]       top_beats [3];
  logic [3:0]       below_bottom;
  logic [3:0]       equal_bottom;

  for (genvar child = 0; child < 4; child++) begin : g_child
    assign child_dist[child] = result_dist[31*child +: 31];
    assign child_key[child]  = result_dist[31*child + 8 +: KEY_W];
    assign child_ptr[child]  = result_ptr[LINE_W*child +: LINE_W];
  end

  // child_before[a][b]: a leaves before b (distance, then child index).
  // child_beats[a][b]: a is dropped before b (key, then child index), which
  // is also "b pops before a".
  always_comb begin
    for (int low = 0; low < 4; low++) begin
      child_before[low][low] = 1'b0;
      child_beats[low][low]  = 1'b0;
      for (int high = low + 1; high < 4; high++) begin
        child_before[low][high] = child_key[low] < child_key[high] || (child_key[low] == child_key[high] && child_dist[low][7:0] <= child_dist[high][7:0]);
        child_before[high][low] = !child_before[low][high];
        child_beats[high][low]  = !(child_key[low] > child_key[high]);
        child_beats[low][high]  = !child_beats[high][low];
      end
    end

    internal = result_hit & ~result_leaf;
    leaf_hit = result_hit & result_leaf;

    for (int child = 0; child < 4; child++) begin
      nearest[child] = internal[child];
      leaf_rank[child] = '0;
      for (int other = 0; other < 4; other++) begin
        if (internal[other] && child_before[other][child])
          nearest[child] = 1'b0;
        leaf_rank[child] = leaf_rank[child] + 2'(leaf_hit[other] & child_before[other][child]);
      end
    end

    push = internal & ~nearest;
    push_count = '0;
    leaf_count = '0;
    for (int child = 0; child < 4; child++) begin
      push_count = push_count + 2'(push[child]);
      leaf_count = leaf_count + 3'(leaf_hit[child]);
    end

    sort_valid    = stage_valid[11];
    sort_pop      = internal == '0 && an_count != '0;
    sort_complete = internal == '0 && an_count == '0;
    sort_insert   = internal != '0 || an_count != '0;

    sort_line = sort_pop ? result_pop_line : '0;
    for (int child = 0; child < 4; child++) begin
      sort_line = sort_line | ({LINE_W{nearest[child]}} & child_ptr[child]);
    end

    for (int child = 0; child < 4; child++) begin
      for (int top = 0; top < 3; top++) begin
        top_beats[top][child] = an_top_key[top] > child_key[child];
      end
      below_bottom[child] = child_key[child] < an_bottom_key;
      equal_bottom[child] = child_key[child] == an_bottom_key;
    end
  end

  assign node_test           = sort_valid;
  assign credit_return_valid = sort_valid;
  assign credit_return_count = 3'(RAY_CREDITS) - leaf_count - 3'(sort_complete);

  // --------------------------------------------------------------------------
  // Cycle 12 registers
  // --------------------------------------------------------------------------
  // The tester holds its outputs until its next result, at the earliest in
  // cycle 13, so pointers, distances and the slot are read again in cycle 12.
  logic               s12_valid;
  logic               s12_insert;
  logic [INDEX_W-1:0] s12_index;
  logic [LINE_W-1:0]  s12_line;
  logic [3:0]         s12_push;
  logic [1:0]         s12_push_count;
  logic               s12_pop;
  logic               s12_complete;
  logic [3:0]         s12_leaf_hit;
  logic [1:0]         s12_leaf_rank [4];
  logic [2:0]         s12_leaf_count;
  logic [3:0]         s12_top_beats [3];
  logic [3:0]         s12_child_beats [4];
  logic [3:0]         s12_below_bottom;
  logic [3:0]         s12_equal_bottom;
  logic               s12_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s12_valid       <= 1'b0;
      s12_insert      <= 1'b0;
    end else begin
      s12_valid       <= sort_valid;
      s12_insert      <= sort_valid && sort_insert;
    end
  end

  rnc_clock_gate s12_gate (
    .clk         (clk),
    .enable      (sort_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    s12_index        <= stage_index[11];
    s12_line         <= sort_line;
    s12_push         <= push;
    s12_push_count   <= push_count;
    s12_pop          <= sort_pop;
    s12_complete     <= sort_complete;
    s12_leaf_hit     <= leaf_hit;
    s12_leaf_rank    <= leaf_rank;
    s12_leaf_count   <= leaf_count;
    s12_top_beats    <= top_beats;
    s12_child_beats  <= child_beats;
    s12_below_bottom <= below_bottom;
    s12_equal_bottom <= equal_bottom;
  end

  assign insert_valid = s12_insert;
  assign insert_slot  = result_slot;
  assign insert_line  = s12_line;

  // --------------------------------------------------------------------------
  // Cycle 12: overflow choice
  // --------------------------------------------------------------------------
  // Only the three highest stored entries can be dropped, because at most
  // three candidates are dropped. Their keys were compared in cycle 11.
  logic [4:0]        total;
  logic              overflow;
  logic [1:0]        excess;
  logic [3:0]        drop_new;
  logic [2:0]        drop_top;
  logic [LEVELS-1:0] dropped_levels;
  logic [3:0]        survive;

  always_comb begin
    logic [2:0] count;

    total    = 5'(an_count) + 5'(s12_push_count);
    overflow = s12_push != '0 && total > 5'(LEVELS);
    excess   = 2'(total - 5'(LEVELS));

    for (int child = 0; child < 4; child++) begin
      count = '0;
      for (int top = 0; top < 3; top++) begin
        count = count + 3'(an_count > 4'(top) && s12_top_beats[top][child]);
      end
      for (int other = 0; other < 4; other++) begin
        count = count + 3'(s12_push[other] & s12_child_beats[other][child]);
      end
      drop_new[child] = overflow && s12_push[child] && count < {1'b0, excess};
    end

    dropped_levels = '0;
    for (int top = 0; top < 3; top++) begin
      count = 3'(top);
      for (int child = 0; child < 4; child++) begin
        count = count + 3'(s12_push[child] & !s12_top_beats[top][child]);
      end
      drop_top[top] = overflow && an_count > 4'(top) && count < {1'b0, excess};
      dropped_levels = dropped_levels | ({LEVELS{drop_top[top]}} & an_top[top]);
    end

    survive = s12_push & ~drop_new;
  end

  assign overflow_valid = s12_valid && overflow;
  assign overflow_index = s12_index;
  assign done_valid     = s12_valid && s12_complete;
  assign done_index     = s12_index;
  assign done_slot      = result_slot;
  assign done_restart   = restart_flags[s12_index];

  // --------------------------------------------------------------------------
  // Cycle 12: records
  // --------------------------------------------------------------------------
  for (genvar child = 0; child < 4; child++) begin : g_record
    assign record_valid[child]           = s12_valid && s12_leaf_hit[child];
    assign record_position[3*child +: 3] = {1'b0, s12_leaf_rank[child]};
    assign record_data[64*child +: 64]   = {KIND_LEAF_HIT, result_slot, child_ptr[child], child_dist[child][30:2]};
  end

  assign record_valid[4]          = done_valid;
  assign record_position[12 +: 3] = s12_leaf_count;
  assign record_data[256 +: 64]   = {KIND_COMPLETION, result_slot, done_restart, 54'd0};

  // --------------------------------------------------------------------------
  // Cycle 13 registers
  // --------------------------------------------------------------------------
  // The tester may present its next result in cycle 13, so the children's
  // pointers and keys are copied here. They hold through cycle 14 for the
  // stack writes.
  logic               s13_valid;
  logic [INDEX_W-1:0] s13_index;
  logic [SLOT_W-1:0]  s13_slot;
  logic               s13_pop;
  logic [LEVELS-1:0]  s13_valid_levels;
  logic [LEVELS-1:0]  s13_dropped;
  logic [LEVELS-1:0]  s13_bottom;
  logic [LEVELS-1:0]  s13_second;
  logic [3:0]         s13_survive;
  logic [3:0]         s13_below_bottom;
  logic [3:0]         s13_equal_bottom;
  logic [3:0]         s13_child_beats [4];
  logic [LINE_W-1:0]  s13_ptr [4];
  logic [KEY_W-1:0]   s13_key [4];
  logic               s13_update;
  logic               s13_clk;

  assign s13_update = s12_valid && (s12_pop || s12_push != '0);

  always_ff @(posedge clk) begin
    if (rst)
      s13_valid <= 1'b0;
    else
      s13_valid <= s13_update;
  end

  rnc_clock_gate s13_gate (
    .clk         (clk),
    .enable      (s13_update),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s13_clk)
  );

  always_ff @(posedge s13_clk) begin
    s13_index        <= s12_index;
    s13_slot         <= result_slot;
    s13_pop          <= s12_pop;
    s13_valid_levels <= an_valid;
    s13_dropped      <= dropped_levels;
    s13_bottom       <= an_bottom;
    s13_second       <= an_second;
    s13_survive      <= survive;
    s13_below_bottom <= s12_below_bottom;
    s13_equal_bottom <= s12_equal_bottom;
    s13_child_beats  <= s12_child_beats;
    s13_ptr          <= child_ptr;
    s13_key          <= child_key;
  end

  // --------------------------------------------------------------------------
  // Cycle 13: push levels and row update
  // --------------------------------------------------------------------------
  // The j-th surviving child (by index) takes the j-th free level. Free
  // levels below each level are counted in parallel, saturating at three,
  // because at most three children survive.
  logic [LEVELS-1:0] free_levels;
  logic [LEVELS-1:0] target [4];
  logic [LEVELS-1:0] levels_written;

  always_comb begin
    logic [1:0] order [4];
    logic [1:0] below [LEVELS];

    free_levels = ~s13_valid_levels | s13_dropped;

    for (int level = 0; level < LEVELS; level++) begin
      below[level] = '0;
      for (int lower = 0; lower < level; lower++) begin
        below[level] = below[level] + 2'(free_levels[lower] && below[level] != 2'd3);
      end
    end

    for (int child = 0; child < 4; child++) begin
      order[child] = '0;
      for (int lower = 0; lower < child; lower++) begin
        order[child] = order[child] + 2'(s13_survive[lower]);
      end
      for (int level = 0; level < LEVELS; level++) begin
        target[child][level] = s13_valid && s13_survive[child] && free_levels[level] && below[level] == order[child];
      end
    end

    levels_written = '0;
    for (int level = 0; level < LEVELS; level++) begin
      key_write_data[level] = '0;
    end
    for (int child = 0; child < 4; child++) begin
      levels_written = levels_written | target[child];
      for (int level = 0; level < LEVELS; level++) begin
        key_write_data[level] = key_write_data[level] | ({KEY_W{target[child][level]}} & s13_key[child]);
      end
    end
  end

  assign key_write        = levels_written;
  assign row_update       = s13_valid;
  assign row_update_index = s13_index;
  assign row_update_valid = (s13_valid_levels & ~s13_dropped & ~({LEVELS{s13_pop}} & s13_bottom)) | levels_written;

  // --------------------------------------------------------------------------
  // Cycle 14 registers
  // --------------------------------------------------------------------------
  logic               s14_valid;
  logic [INDEX_W-1:0] s14_index;
  logic               s14_pop;
  logic [LEVELS-1:0]  s14_second;
  logic [LEVELS-1:0]  s14_bottom;
  logic [3:0]         s14_survive;
  logic [LEVELS-1:0]  s14_target [4];
  logic [3:0]         s14_below_bottom;
  logic [3:0]         s14_equal_bottom;
  logic [3:0]         s14_child_beats [4];
  logic               s14_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s14_valid  <= 1'b0;
      push_write <= '0;
    end else begin
      s14_valid  <= s13_valid;
      push_write <= levels_written;
    end
  end

  rnc_clock_gate s14_gate (
    .clk         (clk),
    .enable      (s13_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s14_clk)
  );

  always_ff @(posedge s14_clk) begin
    s14_index        <= s13_index;
    s14_pop          <= s13_pop;
    s14_second       <= s13_second;
    s14_bottom       <= s13_bottom;
    s14_survive      <= s13_survive;
    s14_target       <= target;
    s14_below_bottom <= s13_below_bottom;
    s14_equal_bottom <= s13_equal_bottom;
    s14_child_beats  <= s13_child_beats;
  end

  // --------------------------------------------------------------------------
  // Cycle 14: stack writes
  // --------------------------------------------------------------------------
  // The pushes are written at the even edge that ends cycle 14, from the
  // registered levels and the pointers held since cycle 12. The ray's next
  // pop read is at the end of cycle 15 at the earliest.
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      push_line[LINE_W*level +: LINE_W] = '0;
      for (int child = 0; child < 4; child++) begin
        push_line[LINE_W*level +: LINE_W] = push_line[LINE_W*level +: LINE_W] | ({LINE_W{s14_target[child][level]}} & s13_ptr[child]);
      end
    end
  end

  assign push_slot       = s13_slot;
  assign push_low_levels = push_write[0] | push_write[1];
  assign push_low_next   = levels_written[0] | levels_written[1];

  // --------------------------------------------------------------------------
  // Cycle 14: pop candidate of the updated row
  // --------------------------------------------------------------------------
  // The bottom entry of the old row is never dropped (an overflow needs six
  // stored entries and drops at most three), so it competes with the pushed
  // children. Equal keys go to the lower level.
  always_comb begin
    logic [3:0] before_bottom;
    logic [3:0] child_lowest;
    logic       bottom_lowest;

    for (int child = 0; child < 4; child++) begin
      before_bottom[child] = s14_below_bottom[child] || (s14_equal_bottom[child] && (s14_target[child] & (s14_bottom - LEVELS'(1))) != '0);
    end

    bottom_lowest = s14_bottom != '0;
    for (int child = 0; child < 4; child++) begin
      if (s14_survive[child] && before_bottom[child])
        bottom_lowest = 1'b0;
    end

    for (int child = 0; child < 4; child++) begin
      child_lowest[child] = s14_survive[child] && (s14_bottom == '0 || before_bottom[child]);
      for (int other = 0; other < 4; other++) begin
        if (s14_survive[other] && s14_child_beats[child][other])
          child_lowest[child] = 1'b0;
      end
    end

    if (s14_pop) begin
      pop_update_level = s14_second;
    end else begin
      pop_update_level = bottom_lowest ? s14_bottom : '0;
      for (int child = 0; child < 4; child++) begin
        pop_update_level = pop_update_level | ({LEVELS{child_lowest[child]}} & s14_target[child]);
      end
    end
  end

  assign pop_update       = s14_valid;
  assign pop_update_index = s14_index;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  result_in_step: assert property (@(posedge clk) disable iff (rst)
    result_valid == stage_valid[11]);

  pop_candidate_consistent: assert property (@(posedge clk) disable iff (rst)
    stage_valid[10] |-> stored_bottom == table_pop[stage_index[10]]);

  pushes_placed: assert property (@(posedge clk) disable iff (rst)
    s13_valid |-> $countones(levels_written) == $countones(s13_survive) && (levels_written & s13_valid_levels & ~s13_dropped) == '0);

  overflow_fills_row: assert property (@(posedge clk) disable iff (rst)
    s13_valid && s13_dropped != '0 |-> row_update_valid == '1);

  one_pop_candidate: assert property (@(posedge clk) disable iff (rst)
    pop_update |-> $onehot0(pop_update_level));

endmodule
