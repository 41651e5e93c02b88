// ============================================================================
// rnc.sv : Matane-RNC ray node cache, top level
// ============================================================================

module rnc
  import rnc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [7:0]   ray_slot,
  input  logic [255:0] ray_data,
  input  logic [25:0]  ray_root,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_addr,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INDEX_W = $clog2(WINDOW_ENTRIES);
  localparam int TAG_BITS = SLOT_W + LINE_W;

  // Scan chains are inserted after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets and issue parity
  // --------------------------------------------------------------------------
  logic core_rst_sync;
  logic core_rst;
  logic port_rst;
  logic cfg_rst;
  logic bridge_rst;
  logic phase;
  logic even;

  rnc_reset_sync core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_sync)
  );

  // The core reset is one edge behind the synchronizer. The ready and valid
  // port flops take the synchronizer's settled output as well, so they are
  // already low at the edge where the core reset takes effect.
  always_ff @(posedge core_clk)
    core_rst <= core_rst_sync;

  assign port_rst = core_rst_sync || core_rst;

  rnc_reset_sync cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  rnc_reset_sync bridge_reset_sync (
    .clk      (core_clk),
    .rst_n_in (cfg_rst_n),
    .rst_out  (bridge_rst)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign even = !phase;

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------
  logic                           iss_valid;
  logic [SLOT_W-1:0]              iss_slot;
  logic                           iss_first;
  logic                           kill_c1;
  logic                           kill_c3;
  logic [511:0]                   line_q;
  logic                           credit_ok;
  logic                           issue_hold;
  logic                           fetch_insert_valid;
  logic [SLOT_W-1:0]              fetch_insert_slot;
  logic [LINE_W-1:0]              fetch_insert_line;
  logic                           invalidate_start;
  logic                           parity_inject;
  logic                           walk_busy;
  logic                           fetch_idle;
  logic                           event_hit;
  logic                           event_miss;
  logic                           error_parity;

  logic [WINDOW_ENTRIES-1:0]      iss_match;
  logic [INDEX_W-1:0]             iss_index;
  logic [STACK_LEVELS-1:0]        pop_read;

  logic [SLOT_W-1:0]              launch_slot;
  logic                           launch_slot_busy;
  logic [15:0]                    launch_group;
  logic [15:0]                    launch_member;
  logic                           launch_room;
  logic                           park_linked;
  logic [SLOT_W-1:0]              park_tail;
  logic                           launch_insert;
  logic                           launch_park;
  logic                           launch_drop;
  logic                           launch_hold;
  logic                           launch_pending;
  logic                           store_write;
  logic [SLOT_W-1:0]              store_address;
  logic [255:0]                   store_data;
  logic                           root_write;
  logic [LINE_W-1:0]              root_data;
  logic                           link_write;
  logic [SLOT_W-1:0]              link_address;
  logic                           launch_insert_valid;
  logic [SLOT_W-1:0]              launch_insert_slot;
  logic [LINE_W-1:0]              launch_insert_line;

  logic [1:0]                     head_read;
  logic [SLOT_W-1:0]              head_slot;
  logic                           act_insert;
  logic [SLOT_W-1:0]              act_insert_slot;
  logic [LINE_W-1:0]              act_insert_line;
  logic [WINDOW_ENTRIES-1:0]      restart_flags;
  logic                           rays_active;
  logic                           rays_parked;

  logic [STACK_LEVELS-1:0]        push_write;
  logic [SLOT_W-1:0]              push_slot;
  logic [STACK_LEVELS*LINE_W-1:0] push_line;
  logic                           push_low_levels;
  logic                           push_low_next;
  logic                           next_insert_valid;
  logic [SLOT_W-1:0]              next_insert_slot;
  logic [LINE_W-1:0]              next_insert_line;
  logic [4:0]                     record_valid;
  logic [5*3-1:0]                 record_position;
  logic [5*64-1:0]                record_data;
  logic                           credit_return_valid;
  logic [2:0]                     credit_return_count;
  logic                           done_valid;
  logic [INDEX_W-1:0]             done_index;
  logic [SLOT_W-1:0]              done_slot;
  logic                           done_restart;
  logic                           overflow_valid;
  logic [INDEX_W-1:0]             overflow_index;
  logic                           node_test;

  logic                           test_valid;
  logic [TAG_BITS-1:0]               test_tag;
  logic [255:0]                   test_ray;
  logic                           result_valid;
  logic [TAG_BITS-1:0]               result_tag;
  logic [3:0]                     result_hit;
  logic [3:0]                     result_leaf;
  logic [4*LINE_W-1:0]            result_ptr;
  logic [4*31-1:0]                result_dist;

  logic                           enable;
  logic                           walk_starting;
  logic                           queue_empty;
  logic                           access_valid;
  logic                           access_write;
  logic [7:0]                     access_address;
  logic [31:0]                    access_wdata;
  logic                           access_done;
  logic [31:0]                    access_rdata;

  // --------------------------------------------------------------------------
  // Ray store and stack macros
  // --------------------------------------------------------------------------
  logic [255:0] store_read_data;
  logic [31:0]  stack_read_data [STACK_LEVELS];

  rnc_sram_256x256 ray_store (
    .clk     (core_clk),
    .rd_en   (iss_valid),
    .rd_addr (iss_slot),
    .wr_en   (store_write),
    .wr_addr (store_address),
    .wr_data (store_data),
    .rd_data (store_read_data)
  );

  // Level 0 also takes a parked root and level 1 the parked-list link. The
  // head of the parked list reads them at odd edges that the issued ray
  // leaves free.
  for (genvar level = 0; level < STACK_LEVELS; level++) begin : g_stack
    logic              read_enable;
    logic [SLOT_W-1:0] read_address;
    logic              write_enable;
    logic [SLOT_W-1:0] write_address;
    logic [31:0]       write_data;

    if (level == 0) begin : g_root
      assign read_enable   = pop_read[level] | head_read[0];
      assign read_address  = pop_read[level] ? iss_slot : head_slot;
      assign write_enable  = push_write[level] | root_write;
      assign write_address = push_write[level] ? push_slot : launch_slot;
      assign write_data    = {6'd0, push_write[level] ? push_line[LINE_W*level +: LINE_W] : root_data};
    end else if (level == 1) begin : g_link
      assign read_enable   = pop_read[level] | head_read[1];
      assign read_address  = pop_read[level] ? iss_slot : head_slot;
      assign write_enable  = push_write[level] | link_write;
      assign write_address = push_write[level] ? push_slot : link_address;
      assign write_data    = push_write[level] ? {6'd0, push_line[LINE_W*level +: LINE_W]} : {24'd0, launch_slot};
    end else begin : g_plain
      assign read_enable   = pop_read[level];
      assign read_address  = iss_slot;
      assign write_enable  = push_write[level];
      assign write_address = push_slot;
      assign write_data    = {6'd0, push_line[LINE_W*level +: LINE_W]};
    end

    rnc_sram_256x32 stack (
      .clk     (core_clk),
      .rd_en   (read_enable),
      .rd_addr (read_address),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data (write_data),
      .rd_data (stack_read_data[level])
    );
  end

  // --------------------------------------------------------------------------
  // Pipeline, cycles 1 to 4
  // --------------------------------------------------------------------------
  logic                    c2_valid;
  logic [SLOT_W-1:0]       c2_slot;
  logic [INDEX_W-1:0]      c2_index;
  logic [STACK_LEVELS-1:0] c2_pop;
  logic                    c2_clk;
  logic                    c3_valid;
  logic [SLOT_W-1:0]       c3_slot;
  logic [INDEX_W-1:0]      c3_index;
  logic [LINE_W-1:0]       c3_pop_line;
  logic [255:0]            c3_ray;
  logic                    c3_clk;
  logic                    c4_valid;
  logic [SLOT_W-1:0]       c4_slot;
  logic [INDEX_W-1:0]      c4_index;
  logic [LINE_W-1:0]       c4_pop_line;
  logic [255:0]            c4_ray;
  logic                    c4_clk;
  logic [LINE_W-1:0]       popped_line;
  logic [1:0]              credit_kill;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
    end else begin
      c2_valid <= iss_valid && !kill_c1;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid && !kill_c3;
    end
  end

  rnc_clock_gate c2_gate (
    .clk         (core_clk),
    .enable      (iss_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_slot  <= iss_slot;
    c2_index <= iss_index;
    c2_pop   <= pop_read;
  end

  // The macros drive their outputs for one cycle only, so the ray and the
  // popped stack word are captured at the end of cycle 2.
  always_comb begin
    popped_line = '0;
    for (int level = 0; level < STACK_LEVELS; level++) begin
      popped_line = popped_line | ({LINE_W{c2_pop[level]}} & stack_read_data[level][LINE_W-1:0]);
    end
  end

  rnc_clock_gate c3_gate (
    .clk         (core_clk),
    .enable      (c2_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_slot     <= c2_slot;
    c3_index    <= c2_index;
    c3_pop_line <= popped_line;
    c3_ray      <= store_read_data;
  end

  // The tester reads its ray in cycles 4 and 5, so the ray is copied once
  // more: the next ray overwrites the cycle-3 register at the end of cycle 4.
  rnc_clock_gate c4_gate (
    .clk         (core_clk),
    .enable      (c3_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_slot     <= c3_slot;
    c4_index    <= c3_index;
    c4_pop_line <= c3_pop_line;
    c4_ray      <= c3_ray;
  end

  assign credit_kill = 2'(iss_valid && kill_c1) + 2'(c3_valid && kill_c3);
  assign test_valid  = c4_valid;
  assign test_tag    = {c4_slot, c4_pop_line};
  assign test_ray    = c4_ray;

  // --------------------------------------------------------------------------
  // Window and cache
  // --------------------------------------------------------------------------
  // Next-node inserts come in even cycles, launch and activation inserts in
  // odd cycles, so at most one is valid.
  assign fetch_insert_valid = next_insert_valid | launch_insert_valid | act_insert;
  assign fetch_insert_slot  = ({SLOT_W{next_insert_valid}} & next_insert_slot)
                            | ({SLOT_W{launch_insert_valid}} & launch_insert_slot)
                            | ({SLOT_W{act_insert}} & act_insert_slot);
  assign fetch_insert_line  = ({LINE_W{next_insert_valid}} & next_insert_line)
                            | ({LINE_W{launch_insert_valid}} & launch_insert_line)
                            | ({LINE_W{act_insert}} & act_insert_line);

  rnc_fetch fetch (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst      (port_rst),
    .even          (even),
    .scan_en       (scan_en),
    .ins_valid     (fetch_insert_valid),
    .ins_slot      (fetch_insert_slot),
    .ins_line      (fetch_insert_line),
    .credit_ok     (credit_ok),
    .issue_hold    (issue_hold),
    .iss_valid     (iss_valid),
    .iss_slot      (iss_slot),
    .iss_first     (iss_first),
    .kill_c1       (kill_c1),
    .kill_c3       (kill_c3),
    .line_q        (line_q),
    .inv_start     (invalidate_start),
    .parity_inject (parity_inject),
    .walk_busy     (walk_busy),
    .fetch_idle    (fetch_idle),
    .ev_hit        (event_hit),
    .ev_miss       (event_miss),
    .err_parity    (error_parity),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data)
  );

  // --------------------------------------------------------------------------
  // Box tester
  // --------------------------------------------------------------------------
  rnc_tester #(
    .TAG_W (TAG_BITS)
  ) tester (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (test_valid),
    .in_ray    (test_ray),
    .in_node   (line_q),
    .in_tag    (test_tag),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .out_hit   (result_hit),
    .out_leaf  (result_leaf),
    .out_ptr   (result_ptr),
    .out_dist  (result_dist)
  );

  // --------------------------------------------------------------------------
  // Launch and ray state
  // --------------------------------------------------------------------------
  rnc_launch launch (
    .clk              (core_clk),
    .rst              (core_rst),
    .port_rst         (port_rst),
    .even             (even),
    .scan_en          (scan_en),
    .enable           (enable),
    .walk_busy        (walk_busy),
    .walk_starting    (walk_starting),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_slot         (ray_slot),
    .ray_data         (ray_data),
    .ray_root         (ray_root),
    .launch_slot      (launch_slot),
    .launch_group     (launch_group),
    .launch_member    (launch_member),
    .launch_slot_busy (launch_slot_busy),
    .launch_room      (launch_room),
    .park_linked      (park_linked),
    .park_tail        (park_tail),
    .launch_insert    (launch_insert),
    .launch_park      (launch_park),
    .launch_drop      (launch_drop),
    .launch_hold      (launch_hold),
    .launch_pending   (launch_pending),
    .push_low_levels  (push_low_levels),
    .push_low_next    (push_low_next),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_data       (store_data),
    .root_write       (root_write),
    .root_data        (root_data),
    .link_write       (link_write),
    .link_address     (link_address),
    .insert_valid     (launch_insert_valid),
    .insert_slot      (launch_insert_slot),
    .insert_line      (launch_insert_line)
  );

  rnc_ray_state #(
    .INDEX_W (INDEX_W)
  ) ray_state (
    .clk              (core_clk),
    .rst              (core_rst),
    .even             (even),
    .scan_en          (scan_en),
    .walk_busy        (walk_busy),
    .iss_valid        (iss_valid),
    .iss_slot         (iss_slot),
    .iss_match        (iss_match),
    .iss_index        (iss_index),
    .launch_slot      (launch_slot),
    .launch_group     (launch_group),
    .launch_member    (launch_member),
    .launch_slot_busy (launch_slot_busy),
    .launch_room      (launch_room),
    .park_linked      (park_linked),
    .park_tail        (park_tail),
    .launch_insert    (launch_insert),
    .launch_park      (launch_park),
    .launch_root      (root_data),
    .launch_hold      (launch_hold),
    .pop_low          (pop_read[1:0]),
    .head_read        (head_read),
    .head_slot        (head_slot),
    .read_root        (stack_read_data[0][LINE_W-1:0]),
    .read_link        (stack_read_data[1][SLOT_W-1:0]),
    .act_insert       (act_insert),
    .act_insert_slot  (act_insert_slot),
    .act_insert_line  (act_insert_line),
    .issue_hold       (issue_hold),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_slot        (done_slot),
    .overflow_valid   (overflow_valid),
    .overflow_index   (overflow_index),
    .restart_flags    (restart_flags),
    .rays_active      (rays_active),
    .rays_parked      (rays_parked)
  );

  // --------------------------------------------------------------------------
  // Stack unit and result queue
  // --------------------------------------------------------------------------
  rnc_stack_unit #(
    .INDEX_W (INDEX_W)
  ) stack_unit (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .lookup_valid          (iss_valid),
    .lookup_match          (iss_match),
    .pop_read              (pop_read),
    .test_valid            (test_valid),
    .test_index            (c4_index),
    .result_valid          (result_valid),
    .result_slot           (result_tag[LINE_W +: SLOT_W]),
    .result_pop_line       (result_tag[LINE_W-1:0]),
    .result_hit            (result_hit),
    .result_leaf           (result_leaf),
    .result_ptr            (result_ptr),
    .result_dist           (result_dist),
    .restart_flags         (restart_flags),
    .push_write            (push_write),
    .push_slot             (push_slot),
    .push_line             (push_line),
    .push_low_levels       (push_low_levels),
    .push_low_next         (push_low_next),
    .insert_valid          (next_insert_valid),
    .insert_slot           (next_insert_slot),
    .insert_line           (next_insert_line),
    .record_valid          (record_valid),
    .record_position       (record_position),
    .record_data           (record_data),
    .credit_return_valid   (credit_return_valid),
    .credit_return_count   (credit_return_count),
    .done_valid            (done_valid),
    .done_index            (done_index),
    .done_slot             (done_slot),
    .done_restart          (done_restart),
    .overflow_valid        (overflow_valid),
    .overflow_index        (overflow_index),
    .node_test             (node_test)
  );

  rnc_result result (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .port_rst              (port_rst),
    .scan_en               (scan_en),
    .credit_take           (iss_valid),
    .credit_kill           (credit_kill),
    .credit_return_valid   (credit_return_valid),
    .credit_return_count   (credit_return_count),
    .credit_ok             (credit_ok),
    .record_valid          (record_valid),
    .record_position       (record_position),
    .record_data           (record_data),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_ready             (res_ready),
    .queue_empty           (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Registers and register port
  // --------------------------------------------------------------------------
  logic idle;

  assign idle = !rays_active && !rays_parked && !launch_pending && fetch_idle && !walk_busy;

  rnc_regs regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .parity_inject     (parity_inject),
    .invalidate_start  (invalidate_start),
    .walk_starting     (walk_starting),
    .walk_busy         (walk_busy),
    .idle              (idle),
    .event_launch      (launch_insert | launch_park),
    .event_completion  (done_valid),
    .event_node_test   (node_test),
    .event_hit         (event_hit),
    .event_miss        (event_miss),
    .event_restart     (done_valid & done_restart),
    .error_parity      (error_parity),
    .error_busy_launch (launch_drop)
  );

  rnc_reg_bridge bridge (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .bridge_rst     (bridge_rst),
    .core_rst       (core_rst),
    .walk_busy      (walk_busy),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  one_insert_per_cycle: assert property (@(posedge core_clk) disable iff (core_rst)
    $onehot0({next_insert_valid, launch_insert_valid, act_insert}));

  next_node_inserts_even: assert property (@(posedge core_clk) disable iff (core_rst)
    next_insert_valid |-> even);

  stack_writes_even: assert property (@(posedge core_clk) disable iff (core_rst)
    (push_write != '0 || root_write || link_write) |-> even);

  park_apart_from_push: assert property (@(posedge core_clk) disable iff (core_rst)
    !(root_write && push_write[0]) && !(link_write && push_write[1]));

  ports_quiet_in_reset: assert property (@(posedge core_clk)
    core_rst |-> !(ray_ready || fill_ready || res_valid || miss_valid));

endmodule
