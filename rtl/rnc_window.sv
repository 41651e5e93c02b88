// ============================================================================
// rnc_window.sv : reorder window, ray lists and issue decision
// ============================================================================

module rnc_window
  import rnc_pkg::*;
#(
  parameter int ENTRIES = WINDOW_ENTRIES,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               even,
  input  logic               scan_en,

  input  logic               ins_valid,
  input  logic [SLOT_W-1:0]  ins_slot,
  input  logic [LINE_W-1:0]  ins_line,

  input  logic               credit_ok,
  input  logic               issue_hold,
  output logic               iss_valid,
  output logic [SLOT_W-1:0]  iss_slot,
  output logic               iss_first,
  output logic [LINE_W-1:0]  iss_line,

  input  logic               lookup_hit,
  output logic               kill_c1,
  output logic               kill_c3,
  output logic               miss_push,
  output logic [INDEX_W-1:0] miss_entry,

  input  logic [INDEX_W-1:0] send_entry,
  output logic [LINE_W-1:0]  send_line,
  input  logic [INDEX_W-1:0] fill_entry,
  output logic [LINE_W-1:0]  fill_line,
  output logic [WAYS-1:0]    needed_ways,

  input  logic               fill_done,
  input  logic [1:0]         fill_way,
  input  logic               walk_start,
  output logic               window_empty
);

  typedef enum logic [2:0] {
    FREE   = 3'd0,
    WAIT   = 3'd1,
    ISSUED = 3'd2,
    STREAM = 3'd3,
    MISS   = 3'd4,
    READY  = 3'd5
  } entry_state_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // Each entry keeps its rays in a list of cells. The pick pointer is the
  // next ray to enter the tester: the head while the entry waits, the stream
  // cursor while it is issued or streaming. Rays from head up to the pick
  // pointer of an issued entry are in flight until the lookup result.
  // Entry registers are packed arrays: synthesis folds unpacked arrays with
  // indexed reads into memories, whose flip-flops then lose the entry names.
  entry_state_t [ENTRIES-1:0]                state;
  logic [LINE_W-1:0]                         line        [ENTRIES];
  logic [ENTRIES-1:0][INDEX_W-1:0]           head;
  logic [ENTRIES-1:0]                        head_valid;
  logic [ENTRIES-1:0][INDEX_W-1:0]           tail;
  logic [ENTRIES-1:0][INDEX_W-1:0]           pick;
  logic [ENTRIES-1:0]                        pick_valid;
  logic [ENTRIES-1:0][SLOT_W-1:0]            pick_slot;
  logic [ENTRIES-1:0][INDEX_W-1:0]           stop;
  logic [ENTRIES-1:0]                        stop_valid;
  logic [ENTRIES-1:0][1:0]                   way;
  logic [ENTRIES-1:0]                        current;
  logic [ENTRIES-1:0][ENTRIES-1:0]           older;

  logic [SLOT_W-1:0]  cell_slot       [ENTRIES];
  logic [INDEX_W-1:0] cell_next       [ENTRIES];
  logic               cell_next_valid [ENTRIES];
  logic [ENTRIES-1:0] cell_used;

  logic               insert_valid;
  logic [SLOT_W-1:0]  insert_slot;
  logic [LINE_W-1:0]  insert_line;

  logic               step_valid;
  logic [ENTRIES-1:0] step_entry;
  logic [INDEX_W-1:0] step_cell;
  logic               step_committed;

  logic [INDEX_W-1:0] c1_entry;
  logic [INDEX_W-1:0] c1_cell;
  logic               c2_valid;
  logic               c2_first;
  logic [INDEX_W-1:0] c2_entry;
  logic [INDEX_W-1:0] c2_cell;
  logic [SLOT_W-1:0]  c2_slot;
  logic               c3_valid;
  logic               c3_first;
  logic [INDEX_W-1:0] c3_entry;
  logic [INDEX_W-1:0] c3_cell;
  logic [SLOT_W-1:0]  c3_slot;

  // --------------------------------------------------------------------------
  // Entry decode
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] can_stream;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] eligible_below;
  logic [ENTRIES-1:0] eligible_above;
  logic [ENTRIES-1:0] others;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_free[e]    = state[e] == FREE;
      eligible[e]   = state[e] == WAIT || state[e] == READY;
      can_stream[e] = (state[e] == ISSUED || state[e] == STREAM)
                    && pick_valid[e]
                    && !(stop_valid[e] && stop[e] == pick[e]);
      match[e]      = !is_free[e] && line[e] == insert_line;
    end
  end

  // Other eligible entries, by prefix and suffix OR
  assign eligible_below[0]         = 1'b0;
  assign eligible_above[ENTRIES-1] = 1'b0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_below
    assign eligible_below[e] = eligible_below[e-1] | eligible[e-1];
  end

  for (genvar e = ENTRIES - 2; e >= 0; e--) begin : g_above
    assign eligible_above[e] = eligible_above[e+1] | eligible[e+1];
  end

  assign others = eligible_below | eligible_above;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] oldest;
  logic               stream_go;
  logic               decide;
  logic               take_stream;
  logic               take_new;
  logic [ENTRIES-1:0] take;
  logic               take_any;
  logic [INDEX_W-1:0] take_index;
  logic [INDEX_W-1:0] take_cell;
  logic [SLOT_W-1:0]  take_slot;
  logic [LINE_W-1:0]  take_line;

  // older[i][j] is stored for i < j only, the other half is its inverse
  function automatic logic is_older(int i, int j);
    if (i < j)
      return older[i][j];
    else
      return !older[j][i];
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = eligible[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e)
          oldest[e] = oldest[e] & (!eligible[j] | is_older(e, j));
      end
    end
  end

  assign stream_go   = |(current & can_stream);
  assign decide      = even && !issue_hold && credit_ok;
  assign take_stream = decide && stream_go;
  assign take_new    = decide && !stream_go && |eligible;
  assign take        = take_stream ? (current & can_stream) : (take_new ? oldest : '0);
  assign take_any    = |take;

  always_comb begin
    take_index = '0;
    take_cell  = '0;
    take_slot  = '0;
    take_line  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      take_index = take_index | ({INDEX_W{take[e]}} & INDEX_W'(e));
      take_cell  = take_cell | ({INDEX_W{take[e]}} & pick[e]);
      take_slot  = take_slot | ({SLOT_W{take[e]}} & pick_slot[e]);
      take_line  = take_line | ({LINE_W{take[e]}} & line[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Issue register and lookup stages
  // --------------------------------------------------------------------------
  logic confirm;
  logic [ENTRIES-1:0] confirm_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      c2_valid  <= 1'b0;
      c3_valid  <= 1'b0;
    end else begin
      iss_valid <= take_any;
      c2_valid  <= iss_valid && !kill_c1;
      c3_valid  <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      iss_slot  <= take_slot;
      iss_first <= take_new;
      iss_line  <= take_line;
      c1_entry  <= take_index;
      c1_cell   <= take_cell;
    end
  end

  always_ff @(posedge clk) begin
    c2_first <= iss_first;
    c2_entry <= c1_entry;
    c2_cell  <= c1_cell;
    c2_slot  <= iss_slot;
    c3_first <= c2_first;
    c3_entry <= c2_entry;
    c3_cell  <= c2_cell;
    c3_slot  <= c2_slot;
  end

  assign confirm       = c3_valid && c3_first;
  assign confirm_entry = confirm ? (ENTRIES'(1) << c3_entry) : '0;
  assign kill_c3       = confirm && !lookup_hit;
  assign kill_c1       = kill_c3 && iss_valid && c1_entry == c3_entry;
  assign miss_push     = kill_c3;
  assign miss_entry    = c3_entry;

  // --------------------------------------------------------------------------
  // Pointer step of the previous take
  // --------------------------------------------------------------------------
  logic               step_next_valid;
  logic [INDEX_W-1:0] step_next;
  logic [SLOT_W-1:0]  step_next_slot;

  assign step_next_valid = cell_next_valid[step_cell];
  assign step_next       = cell_next[step_cell];
  assign step_next_slot  = cell_slot[step_next];

  // --------------------------------------------------------------------------
  // Insert: merge, or the lowest free entry and cell
  // --------------------------------------------------------------------------
  logic               insert_alloc;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] alloc_found;
  logic [INDEX_W-1:0] new_cell;
  logic               cell_found;

  assign insert_alloc = insert_valid && !(|match);

  assign alloc_found[0] = is_free[0];
  assign alloc[0]       = insert_alloc && is_free[0];

  for (genvar e = 1; e < ENTRIES; e++) begin : g_alloc
    assign alloc_found[e] = alloc_found[e-1] | is_free[e];
    assign alloc[e]       = insert_alloc && is_free[e] && !alloc_found[e-1];
  end

  always_comb begin
    new_cell   = '0;
    cell_found = 1'b0;
    for (int c = ENTRIES - 1; c >= 0; c--) begin
      if (!cell_used[c]) begin
        new_cell   = INDEX_W'(c);
        cell_found = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry next state
  // --------------------------------------------------------------------------
  // Order within a cycle: decision, pointer step, lookup result, fill,
  // walk, insert. The end of a stream is decided from the registers, so an
  // entry with a merge or a pointer step in this cycle is looked at in the
  // next, and the age update stays off the decision path.
  entry_state_t       state_n      [ENTRIES];
  logic [INDEX_W-1:0] head_n       [ENTRIES];
  logic               head_valid_n [ENTRIES];
  logic [INDEX_W-1:0] tail_n       [ENTRIES];
  logic [INDEX_W-1:0] pick_n       [ENTRIES];
  logic               pick_valid_n [ENTRIES];
  logic [SLOT_W-1:0]  pick_slot_n  [ENTRIES];
  logic [INDEX_W-1:0] stop_n       [ENTRIES];
  logic               stop_valid_n [ENTRIES];
  logic [1:0]         way_n        [ENTRIES];
  logic [ENTRIES-1:0] current_n;
  logic [ENTRIES-1:0] youngest;
  logic [ENTRIES-1:0] link;
  logic [ENTRIES-1:0] joins;
  logic [INDEX_W-1:0] link_cell;
  logic               fill_hit_entry [ENTRIES];

  always_comb begin
    current_n = take_new ? take : current;
    youngest  = alloc;
    link      = '0;
    joins     = '0;

    for (int e = 0; e < ENTRIES; e++) begin
      state_n[e]        = state[e];
      head_n[e]         = head[e];
      head_valid_n[e]   = head_valid[e];
      tail_n[e]         = tail[e];
      pick_n[e]         = pick[e];
      pick_valid_n[e]   = pick_valid[e];
      pick_slot_n[e]    = pick_slot[e];
      stop_n[e]         = stop[e];
      stop_valid_n[e]   = stop_valid[e];
      way_n[e]          = way[e];
      fill_hit_entry[e] = fill_done && fill_entry == INDEX_W'(e);

      // decision
      if (take[e] && take_new) begin
        state_n[e]      = ISSUED;
        stop_valid_n[e] = 1'b0;
      end

      // pointer step
      if (step_valid && step_entry[e]) begin
        pick_n[e]       = step_next;
        pick_valid_n[e] = step_next_valid;
        pick_slot_n[e]  = step_next_slot;
        if (step_committed) begin
          head_n[e]       = step_next;
          head_valid_n[e] = step_next_valid;
        end
      end

      // lookup result
      if (confirm_entry[e]) begin
        if (lookup_hit) begin
          state_n[e]      = STREAM;
          head_n[e]       = pick_n[e];
          head_valid_n[e] = pick_valid_n[e];
        end else begin
          state_n[e]      = MISS;
          pick_n[e]       = head_n[e];
          pick_valid_n[e] = 1'b1;
          pick_slot_n[e]  = c3_slot;
          stop_valid_n[e] = 1'b0;
          current_n[e]    = 1'b0;
        end
      end

      // fill and walk
      if (fill_hit_entry[e]) begin
        state_n[e] = READY;
        way_n[e]   = fill_way;
      end
      if (walk_start && state_n[e] == READY)
        state_n[e] = WAIT;

      // merge
      if (insert_valid && match[e]) begin
        if (head_valid_n[e])
          link[e] = 1'b1;
        else begin
          head_n[e]       = new_cell;
          head_valid_n[e] = 1'b1;
        end
        tail_n[e] = new_cell;
        if (!pick_valid_n[e]) begin
          pick_n[e]       = new_cell;
          pick_valid_n[e] = 1'b1;
          pick_slot_n[e]  = insert_slot;
        end
        if (state_n[e] == ISSUED || state_n[e] == STREAM) begin
          joins[e] = current_n[e] && !stop_valid_n[e] && !others[e];
          if (!joins[e] && !stop_valid_n[e]) begin
            stop_n[e]       = new_cell;
            stop_valid_n[e] = 1'b1;
          end
        end
      end

      // allocation
      if (alloc[e]) begin
        state_n[e]      = WAIT;
        head_n[e]       = new_cell;
        head_valid_n[e] = 1'b1;
        tail_n[e]       = new_cell;
        pick_n[e]       = new_cell;
        pick_valid_n[e] = 1'b1;
        pick_slot_n[e]  = insert_slot;
        stop_valid_n[e] = 1'b0;
      end

      // end of stream
      if (state[e] == STREAM && !(insert_valid && match[e]) && !(step_valid && step_entry[e])) begin
        if (!head_valid[e]) begin
          state_n[e]      = FREE;
          pick_valid_n[e] = 1'b0;
          stop_valid_n[e] = 1'b0;
          current_n[e]    = 1'b0;
        end else if ((stop_valid[e] && stop[e] == pick[e]) || !current[e]) begin
          state_n[e]      = WAIT;
          stop_valid_n[e] = 1'b0;
          current_n[e]    = 1'b0;
          youngest[e]     = 1'b1;
        end
      end
    end
  end

  always_comb begin
    link_cell = '0;
    for (int e = 0; e < ENTRIES; e++)
      link_cell = link_cell | ({INDEX_W{link[e]}} & tail[e]);
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]      <= FREE;
        head_valid[e] <= 1'b0;
        pick_valid[e] <= 1'b0;
        stop_valid[e] <= 1'b0;
      end
    end else begin
      current <= current_n;
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]      <= state_n[e];
        head_valid[e] <= head_valid_n[e];
        pick_valid[e] <= pick_valid_n[e];
        stop_valid[e] <= stop_valid_n[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      head[e]      <= head_n[e];
      tail[e]      <= tail_n[e];
      pick[e]      <= pick_n[e];
      pick_slot[e] <= pick_slot_n[e];
      stop[e]      <= stop_n[e];
      way[e]       <= way_n[e];
    end
  end

  // Line registers load only on allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic              line_clk;
    logic [LINE_W-1:0] value;

    rnc_clock_gate line_gate (
      .clk         (clk),
      .enable      (alloc[e]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (rst)
        value <= '0;
      else
        value <= insert_line;
    end

    assign line[e] = value;
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------
  // An allocated entry is younger than an entry that returns to waiting in
  // the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (rst)
          older[i][j] <= 1'b0;
        else if (youngest[i] && youngest[j])
          older[i][j] <= alloc[j];
        else if (youngest[j])
          older[i][j] <= 1'b1;
        else if (youngest[i])
          older[i][j] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cells
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] cell_free;

  always_comb begin
    cell_free = '0;
    if (step_valid && step_committed)
      cell_free[step_cell] = 1'b1;
    if (confirm && lookup_hit) begin
      cell_free[c3_cell] = 1'b1;
      if (iss_valid && c1_entry == c3_entry)
        cell_free[c1_cell] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cell_used <= '0;
    else begin
      for (int c = 0; c < ENTRIES; c++) begin
        if (insert_valid && new_cell == INDEX_W'(c))
          cell_used[c] <= 1'b1;
        else if (cell_free[c])
          cell_used[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ENTRIES; c++) begin
      if (insert_valid && new_cell == INDEX_W'(c)) begin
        cell_slot[c]       <= insert_slot;
        cell_next_valid[c] <= 1'b0;
      end else if (|link && link_cell == INDEX_W'(c)) begin
        cell_next[c]       <= new_cell;
        cell_next_valid[c] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Insert register and take record
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      step_valid   <= 1'b0;
    end else begin
      insert_valid <= ins_valid;
      step_valid   <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      insert_slot <= ins_slot;
      insert_line <= ins_line;
    end
    if (take_any) begin
      step_entry     <= take;
      step_cell      <= take_cell;
      step_committed <= |(take & state_is(STREAM));
    end
  end

  function automatic logic [ENTRIES-1:0] state_is(entry_state_t value);
    for (int e = 0; e < ENTRIES; e++)
      state_is[e] = state[e] == value;
  endfunction

  // --------------------------------------------------------------------------
  // Line reads and needed ways
  // --------------------------------------------------------------------------
  assign send_line = line[send_entry];
  assign fill_line = line[fill_entry];

  // The head's bank and set are registered to keep the two read muxes out
  // of the victim path. The fill engine waits a cycle after each line.
  logic [SET_W:0] head_set;

  always_ff @(posedge clk) begin
    head_set <= fill_line[SET_W:0];
  end

  always_comb begin
    needed_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (state[e] == READY && line[e][SET_W:0] == head_set)
        needed_ways[way[e]] = 1'b1;
    end
  end

  assign window_empty = &is_free && !insert_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  insert_match_onehot: assert property (@(posedge clk) disable iff (rst)
    insert_valid |-> $onehot0(match));

  insert_finds_entry: assert property (@(posedge clk) disable iff (rst)
    insert_alloc |-> alloc_found[ENTRIES-1]);

  insert_finds_cell: assert property (@(posedge clk) disable iff (rst)
    insert_valid |-> cell_found);

  consecutive_decisions_differ: assert property (@(posedge clk) disable iff (rst)
    iss_valid && iss_first && $past(iss_valid && iss_first, 2) |-> iss_line != $past(iss_line, 2));

  only_current_streams: assert property (@(posedge clk) disable iff (rst)
    (can_stream & ~current) == '0);

  stream_is_current: assert property (@(posedge clk) disable iff (rst)
    $onehot0(current) && (current & ~state_is(ISSUED) & ~state_is(STREAM)) == '0);

  // A miss request names a line that no other entry waits a fill for
  for (genvar j = 0; j < ENTRIES; j++) begin : g_miss_owner
    one_miss_per_line: assert property (@(posedge clk) disable iff (rst)
      miss_push && state[j] == MISS |-> line[j] != line[miss_entry]);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_line_owner
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      line_has_one_entry: assert property (@(posedge clk) disable iff (rst)
        !(state[i] != FREE && state[j] != FREE && line[i] == line[j]));
    end
  end

endmodule
