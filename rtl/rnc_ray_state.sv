// ============================================================================
// rnc_ray_state.sv : slot state, active indices, parked list, activation
// ============================================================================

module rnc_ray_state
  import rnc_pkg::*;
#(
  parameter int INDEX_W = $clog2(WINDOW_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      even,
  input  logic                      scan_en,
  input  logic                      walk_busy,

  input  logic                      iss_valid,
  input  logic [SLOT_W-1:0]         iss_slot,
  output logic [WINDOW_ENTRIES-1:0] iss_match,
  output logic [INDEX_W-1:0]        iss_index,

  input  logic [SLOT_W-1:0]         launch_slot,
  input  logic [15:0]               launch_group,
  input  logic [15:0]               launch_member,
  output logic                      launch_slot_busy,
  output logic                      launch_room,
  output logic                      park_linked,
  output logic [SLOT_W-1:0]         park_tail,
  input  logic                      launch_insert,
  input  logic                      launch_park,
  input  logic [LINE_W-1:0]         launch_root,
  input  logic                      launch_hold,

  input  logic [1:0]                pop_low,
  output logic [1:0]                head_read,
  output logic [SLOT_W-1:0]         head_slot,
  input  logic [LINE_W-1:0]         read_root,
  input  logic [SLOT_W-1:0]         read_link,
  output logic                      act_insert,
  output logic [SLOT_W-1:0]         act_insert_slot,
  output logic [LINE_W-1:0]         act_insert_line,
  output logic                      issue_hold,

  input  logic                      done_valid,
  input  logic [INDEX_W-1:0]        done_index,
  input  logic [SLOT_W-1:0]         done_slot,
  input  logic                      overflow_valid,
  input  logic [INDEX_W-1:0]        overflow_index,
  output logic [WINDOW_ENTRIES-1:0] restart_flags,

  output logic                      rays_active,
  output logic                      rays_parked
);

  // --------------------------------------------------------------------------
  // Slot busy bits, sixteen gated groups
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]  busy;
  logic              busy_set;
  logic [SLOTS-1:0]  busy_set_decode;
  logic [SLOTS-1:0]  busy_clear_decode;
  logic              busy_set_delayed;
  logic [SLOT_W-1:0] busy_set_slot;

  // A launch sets its busy bit one cycle late. The next launch decision is
  // two cycles later, and completions clear bits only in even cycles.
  always_ff @(posedge clk) begin
    if (rst)
      busy_set_delayed <= 1'b0;
    else
      busy_set_delayed <= launch_insert | launch_park;
  end

  always_ff @(posedge clk) begin
    busy_set_slot <= launch_slot;
  end

  assign busy_set          = busy_set_delayed;
  assign busy_set_decode   = busy_set ? (SLOTS'(1) << busy_set_slot) : '0;
  assign busy_clear_decode = done_valid ? (SLOTS'(1) << done_slot) : '0;

  for (genvar group = 0; group < SLOTS / 16; group++) begin : g_busy
    logic group_enable;
    logic group_clk;

    assign group_enable = |busy_set_decode[16*group +: 16] | |busy_clear_decode[16*group +: 16];

    rnc_clock_gate gate (
      .clk         (clk),
      .enable      (group_enable),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst)
        busy[16*group +: 16] <= '0;
      else
        busy[16*group +: 16] <= (busy[16*group +: 16] | busy_set_decode[16*group +: 16]) & ~busy_clear_decode[16*group +: 16];
    end
  end

  always_comb begin
    launch_slot_busy = 1'b0;
    for (int group = 0; group < SLOTS / 16; group++) begin
      launch_slot_busy = launch_slot_busy | (launch_group[group] && (busy[16*group +: 16] & launch_member) != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Active index table
  // --------------------------------------------------------------------------
  logic [WINDOW_ENTRIES-1:0] index_valid;
  logic [SLOT_W-1:0]         index_slot [WINDOW_ENTRIES];
  logic                      free_found;
  logic [INDEX_W-1:0]        free_index;
  logic                      allocate;
  logic [SLOT_W-1:0]         allocate_slot;
  logic                      act_go;
  logic [SLOT_W-1:0]         list_head;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int row = WINDOW_ENTRIES - 1; row >= 0; row--) begin
      if (!index_valid[row]) begin
        free_found = 1'b1;
        free_index = INDEX_W'(row);
      end
    end
  end

  assign allocate      = launch_insert | act_go;
  assign allocate_slot = launch_insert ? launch_slot : list_head;

  for (genvar row = 0; row < WINDOW_ENTRIES; row++) begin : g_index
    logic              row_allocate;
    logic              row_free;
    logic              row_overflow;
    logic              row_clk;
    logic [SLOT_W-1:0] slot;

    assign row_allocate = allocate && free_index == INDEX_W'(row);
    assign row_free     = done_valid && done_index == INDEX_W'(row);
    assign row_overflow = overflow_valid && overflow_index == INDEX_W'(row);

    rnc_clock_gate gate (
      .clk         (clk),
      .enable      (row_allocate | row_free | row_overflow),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        index_valid[row]   <= 1'b0;
        restart_flags[row] <= 1'b0;
      end else if (row_allocate) begin
        index_valid[row]   <= 1'b1;
        slot               <= allocate_slot;
        restart_flags[row] <= 1'b0;
      end else begin
        index_valid[row]   <= index_valid[row] & ~row_free;
        restart_flags[row] <= restart_flags[row] | row_overflow;
      end
    end

    assign index_slot[row] = slot;
    assign iss_match[row]  = index_valid[row] && slot == iss_slot;
  end

  always_comb begin
    iss_index = '0;
    for (int row = 0; row < WINDOW_ENTRIES; row++) begin
      if (iss_match[row])
        iss_index = iss_index | INDEX_W'(row);
    end
  end

  assign rays_active = |index_valid;

  // --------------------------------------------------------------------------
  // Parked list
  // --------------------------------------------------------------------------
  // The list is linked through stack level 1, which a parked ray never uses:
  // the word at row s holds the slot parked after s. The root and the link
  // of the head are prefetched into registers at odd edges on which the
  // issued ray does not read the same level, or taken straight from a park,
  // so an activation needs no macro access of its own. The read-ahead holds
  // no decision slot. With seven or more rays active every slot can be
  // filled without an activation, and with six or fewer at least one slot
  // in seven issues no ray, which leaves both levels free.
  logic [SLOT_W-1:0] list_tail;
  logic [SLOT_W:0]   list_count;
  logic [LINE_W-1:0] head_root;
  logic              head_root_valid;
  logic [SLOT_W-1:0] head_link;
  logic              head_link_valid;
  logic [1:0]        read_granted;
  logic [1:0]        read_done;
  logic              one_parked;
  logic              two_parked;

  assign one_parked   = list_count == (SLOT_W + 1)'(1);
  assign two_parked   = list_count == (SLOT_W + 1)'(2);
  assign head_read[0] = !even && list_count != '0 && !head_root_valid && !read_done[0];
  assign head_read[1] = !even && list_count > (SLOT_W + 1)'(1) && !head_link_valid && !read_done[1];
  assign head_slot    = list_head;
  assign read_granted = head_read & ~pop_low;
  assign act_go       = even && list_count != '0 && head_root_valid && (one_parked || head_link_valid) && free_found && !walk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count      <= '0;
      head_root_valid <= 1'b0;
      head_link_valid <= 1'b0;
      read_done       <= '0;
      act_insert      <= 1'b0;
      issue_hold      <= 1'b0;
    end else begin
      if (launch_park && !act_go)
        list_count <= list_count + (SLOT_W + 1)'(1);
      else if (act_go && !launch_park)
        list_count <= list_count - (SLOT_W + 1)'(1);
      read_done  <= read_granted;
      act_insert <= act_go;
      issue_hold <= !even && launch_hold;

      if (act_go) begin
        head_root_valid <= launch_park && one_parked;
        head_link_valid <= launch_park && two_parked;
      end else begin
        head_root_valid <= head_root_valid || read_done[0] || (launch_park && list_count == '0);
        head_link_valid <= head_link_valid || read_done[1] || (launch_park && one_parked);
      end
    end
  end

  // An activation and a park may meet. The park then refills an emptied list,
  // or names the link of a head that is the old tail.
  logic head_clk;
  logic insert_clk;

  rnc_clock_gate head_gate (
    .clk         (clk),
    .enable      (act_go | launch_park | read_done != '0),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (act_go && launch_park && one_parked)
      list_head <= launch_slot;
    else if (act_go)
      list_head <= head_link;
    else if (launch_park && list_count == '0)
      list_head <= launch_slot;

    if ((launch_park && list_count == '0 && !act_go) || (act_go && launch_park && one_parked))
      head_root <= launch_root;
    else if (read_done[0])
      head_root <= read_root;

    if (launch_park && ((one_parked && !act_go) || (two_parked && act_go)))
      head_link <= launch_slot;
    else if (read_done[1])
      head_link <= read_link;

    if (launch_park)
      list_tail <= launch_slot;
  end

  rnc_clock_gate insert_gate (
    .clk         (clk),
    .enable      (act_go),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    act_insert_slot <= list_head;
    act_insert_line <= head_root;
  end

  assign park_linked = list_count != '0;
  assign park_tail   = list_tail;
  assign rays_parked = list_count != '0 || act_insert;

  // Indices and the list change only in even cycles, and act_insert is low
  // in every even cycle, so the value registered in an odd cycle is exact
  // for the launch decision of the even cycle that follows.
  always_ff @(posedge clk) begin
    if (rst)
      launch_room <= 1'b1;
    else
      launch_room <= free_found && list_count == '0;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  one_index_per_issued_ray: assert property (@(posedge clk) disable iff (rst)
    iss_valid |-> $onehot(iss_match));

  function automatic logic slot_indexed(input logic [SLOT_W-1:0] slot);
    slot_indexed = 1'b0;
    for (int row = 0; row < WINDOW_ENTRIES; row++) begin
      if (index_valid[row] && index_slot[row] == slot)
        slot_indexed = 1'b1;
    end
  endfunction

  allocation_unique: assert property (@(posedge clk) disable iff (rst)
    allocate |-> free_found && !slot_indexed(allocate_slot));

  launch_busy_lookup: assert property (@(posedge clk) disable iff (rst)
    launch_slot_busy == busy[launch_slot]);

  launch_to_free_slot: assert property (@(posedge clk) disable iff (rst)
    busy_set |-> !busy[busy_set_slot]);

  busy_set_apart_from_clear: assert property (@(posedge clk) disable iff (rst)
    busy_set |-> !even);

  slot_freed_once: assert property (@(posedge clk) disable iff (rst)
    done_valid |-> busy[done_slot] && index_valid[done_index]);

  launch_room_exact: assert property (@(posedge clk) disable iff (rst)
    even |-> launch_room == (free_found && !rays_parked));

  launch_and_activation_apart: assert property (@(posedge clk) disable iff (rst)
    !(act_go && launch_insert));

  prefetch_settled: assert property (@(posedge clk) disable iff (rst)
    !(read_done[0] && (act_go || (launch_park && list_count == '0))) && !(read_done[1] && (act_go || (launch_park && one_parked))));

endmodule
