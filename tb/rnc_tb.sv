// ============================================================================
// rnc_tb.sv : self-checking top-level testbench of rnc
// ============================================================================

`timescale 1ns/1ps

module rnc_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int MAX_CASES     = 48;
  localparam int MAX_NODES     = 8192;
  localparam int MAX_LAUNCHES  = 8192;
  localparam int MAX_RECORDS   = 131072;
  localparam int SLOTS         = 256;

  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_CONTROL     = 8'h01;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_ERROR       = 8'h03;
  localparam logic [7:0]  REG_LAUNCHES    = 8'h04;
  localparam logic [7:0]  REG_COMPLETIONS = 8'h05;
  localparam logic [7:0]  REG_NODE_TESTS  = 8'h06;
  localparam logic [7:0]  REG_HITS        = 8'h07;
  localparam logic [7:0]  REG_MISSES      = 8'h08;
  localparam logic [7:0]  REG_RESTARTS    = 8'h09;
  localparam logic [31:0] ID_VALUE        = 32'h524E_4300;

  localparam logic [31:0] CONTROL_ENABLE     = 32'h1;
  localparam logic [31:0] CONTROL_INVALIDATE = 32'h2;
  localparam logic [31:0] CONTROL_PARITY     = 32'h4;
  localparam logic [31:0] STATUS_IDLE        = 32'h1;
  localparam logic [31:0] STATUS_WALK        = 32'h2;
  localparam logic [31:0] ERROR_PARITY       = 32'h1;
  localparam logic [31:0] ERROR_BUSY         = 32'h2;

  // A core reset takes effect at the fourth edge that samples it low. The
  // port flops are cleared one edge earlier, so the ports may still transfer
  // at the first three such edges and are quiet from the fourth. The reset
  // lasts until the third edge after the release, and the core's tag walk
  // follows for 64 cycles, during which ray_ready stays low. ray_ready must
  // be back within 80 cycles, reg_ack within 8 cfg cycles of the request
  // (9 sampled edges), and ray_ready must be high at least once in every 32
  // cycles while launches are allowed.
  localparam int RESET_GRACE   = 3;
  localparam int CFG_GRACE     = 3;
  localparam int RELEASE_QUIET = 3;
  localparam int WALK_QUIET    = 64;
  localparam int READY_AFTER   = 80;
  localparam int READY_GAP     = 32;
  localparam int ACK_EDGES     = 9;
  localparam int MISS_LIMIT    = 16;

  localparam real CFG_PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    core_period_ns = 1.176;
  real    cfg_phase_ns   = 3.3;
  bit     phase_chosen   = 1'b0;
  logic   core_clk       = 1'b0;
  logic   cfg_clk        = 1'b0;
  longint cycle          = 0;
  longint cfg_cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_clk starts at an odd phase so that its edges sweep across core_clk
  initial begin
    wait (phase_chosen);
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         ray_valid  = 1'b0;
  logic         ray_ready;
  logic [7:0]   ray_slot   = '0;
  logic [255:0] ray_data   = '0;
  logic [25:0]  ray_root   = '0;
  logic         res_valid;
  logic         res_ready  = 1'b0;
  logic [63:0]  res_data;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [25:0]  miss_addr;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data  = '0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  rnc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_slot   (ray_slot),
    .ray_data   (ray_data),
    .ray_root   (ray_root),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int    errors       = 0;
  string test_name    = "basic";
  string case_root    = "tests/cases";
  int    seed         = 1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR  cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 40)
      $display("ERROR  further errors are counted but not printed");
  endtask

  task automatic note(input string message);
    $display("NOTE   cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d launches, %0d records, %0d misses, %0d errors",
             test_name, seed, cycle, total_launches, total_records, total_misses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Cases: node image, launches and expected records
  // ==========================================================================
  // A case may be loaded at an offset. Its lines, internal child pointers
  // and roots move with it and leaf pointers stay, so the expected records
  // are unchanged. An offset that is a multiple of 128 lines keeps each
  // line's bank and set.
  logic [511:0] image [int];

  int           case_count = 0;
  string        case_name        [MAX_CASES];
  int           case_first_launch[MAX_CASES];
  int           case_launches    [MAX_CASES];
  int           case_nodes       [MAX_CASES];

  int           launch_count = 0;
  int           record_count = 0;
  logic [255:0] launch_ray     [MAX_LAUNCHES];
  logic [25:0]  launch_root    [MAX_LAUNCHES];
  logic [7:0]   launch_slot    [MAX_LAUNCHES];
  int           launch_first   [MAX_LAUNCHES];
  int           launch_records [MAX_LAUNCHES];
  bit           launch_restart [MAX_LAUNCHES];
  longint       launch_accept  [MAX_LAUNCHES];
  longint       launch_done    [MAX_LAUNCHES];
  logic [63:0]  expected       [MAX_RECORDS];

  logic [31:0]  file_counts [0:3];
  logic [25:0]  file_addr   [0:MAX_NODES-1];
  logic [511:0] file_node   [0:MAX_NODES-1];
  logic [295:0] file_ray    [0:MAX_LAUNCHES-1];
  logic [63:0]  file_record [0:MAX_RECORDS-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [511:0] relocate_node(input logic [511:0] node, input int offset);
    logic [511:0] moved;
    moved = node;
    for (int c = 0; c < 4; c++) begin
      if (node[416 + c] && !node[420 + c])
        moved[312 + 26*c +: 26] = node[312 + 26*c +: 26] + offset[25:0];
    end
    return moved;
  endfunction

  // The box test treats the three axes alike, so turning x, y and z round
  // in every ray and node leaves every record unchanged. A turned case runs
  // the same values through other axis units of the tester.
  function automatic logic [255:0] turn_ray(input logic [255:0] ray, input int turn);
    logic [255:0] turned;
    turned = ray;
    for (int a = 0; a < 3; a++) begin
      turned[32 * ((a + turn) % 3) +: 32]      = ray[32 * a +: 32];
      turned[96 + 32 * ((a + turn) % 3) +: 32] = ray[96 + 32 * a +: 32];
    end
    return turned;
  endfunction

  function automatic logic [511:0] turn_node(input logic [511:0] node, input int turn);
    logic [511:0] turned;
    turned = node;
    for (int a = 0; a < 3; a++) begin
      int b;
      b = (a + turn) % 3;
      turned[32 * b +: 32]     = node[32 * a +: 32];
      turned[96 + 8 * b +: 8]  = node[96 + 8 * a +: 8];
      for (int c = 0; c < 4; c++) begin
        turned[120 + 48 * c + 8 * b +: 8]       = node[120 + 48 * c + 8 * a +: 8];
        turned[120 + 48 * c + 8 * (b + 3) +: 8] = node[120 + 48 * c + 8 * (a + 3) +: 8];
      end
    end
    return turned;
  endfunction

  // Scaling the scene by 2^k is exact as well: origins and parent origins
  // times 2^k, node exponents plus k, inverse directions times 2^-k. The
  // node frame and every distance stay the same. Zero and subnormal fields
  // read as zero and stay as they are.
  function automatic logic [31:0] scale_word(input logic [31:0] word, input int k);
    logic [31:0] scaled;
    scaled = word;
    if (word[30:23] != 8'd0)
      scaled[30:23] = 8'(int'(word[30:23]) + k);
    return scaled;
  endfunction

  function automatic logic [255:0] scale_ray(input logic [255:0] ray, input int k);
    logic [255:0] scaled;
    scaled = ray;
    for (int a = 0; a < 3; a++) begin
      scaled[32 * a +: 32]      = scale_word(ray[32 * a +: 32], k);
      scaled[96 + 32 * a +: 32] = scale_word(ray[96 + 32 * a +: 32], -k);
    end
    return scaled;
  endfunction

  function automatic logic [511:0] scale_node(input logic [511:0] node, input int k);
    logic [511:0] scaled;
    scaled = node;
    for (int a = 0; a < 3; a++) begin
      scaled[32 * a +: 32]    = scale_word(node[32 * a +: 32], k);
      scaled[96 + 8 * a +: 8] = 8'(int'(node[96 + 8 * a +: 8]) + k);
    end
    return scaled;
  endfunction

  // Narrows k so that no normal field leaves the normal range and no node
  // exponent leaves 0 to 255
  function automatic void fit_field(input int value, input int low, input int high, input int sign,
                                    inout int k_low, inout int k_high);
    if (sign > 0) begin
      if (low - value > k_low)
        k_low = low - value;
      if (high - value < k_high)
        k_high = high - value;
    end else begin
      if (value - high > k_low)
        k_low = value - high;
      if (value - low < k_high)
        k_high = value - low;
    end
  endfunction

  // Returns the case index, or -1 when a file is missing or inconsistent
  task automatic load_case(input string name, input int offset, output int index, input int turn = 0,
                           input int scale = 0);
    string        directory;
    int           nodes;
    int           launches;
    int           records;
    int           position;
    logic [25:0]  address;
    logic [511:0] node;
    string        files [5];

    index     = -1;
    directory = {case_root, "/", name};
    files     = '{"counts.hex", "node_addr.hex", "node_data.hex", "rays.hex", "expected.hex"};
    foreach (files[i]) begin
      if (!file_exists({directory, "/", files[i]})) begin
        fail($sformatf("case %s: %s/%s cannot be read", name, directory, files[i]));
        return;
      end
    end
    if (case_count == MAX_CASES) begin
      fail($sformatf("case %s: more than %0d cases", name, MAX_CASES));
      return;
    end

    file_counts = '{default: '0};
    $readmemh({directory, "/counts.hex"}, file_counts);
    nodes    = int'(file_counts[0]);
    launches = int'(file_counts[1]);
    records  = int'(file_counts[2]);
    if (nodes < 1 || nodes > MAX_NODES || launches < 1 || launch_count + launches > MAX_LAUNCHES
        || records < launches || record_count + records > MAX_RECORDS) begin
      fail($sformatf("case %s: counts %0d nodes, %0d launches, %0d records out of range",
                     name, nodes, launches, records));
      return;
    end

    $readmemh({directory, "/node_addr.hex"}, file_addr, 0, nodes - 1);
    $readmemh({directory, "/node_data.hex"}, file_node, 0, nodes - 1);
    $readmemh({directory, "/rays.hex"}, file_ray, 0, launches - 1);
    $readmemh({directory, "/expected.hex"}, file_record, 0, records - 1);

    // the scale that every field allows, nearest the one asked for
    if (scale != 0) begin
      int k_low;
      int k_high;
      k_low  = -1000;
      k_high = 1000;
      for (int n = 0; n < nodes; n++) begin
        for (int a = 0; a < 3; a++) begin
          if (file_node[n][32 * a + 23 +: 8] != 8'd0)
            fit_field(int'(file_node[n][32 * a + 23 +: 8]), 1, 254, 1, k_low, k_high);
          fit_field(int'(file_node[n][96 + 8 * a +: 8]), 0, 255, 1, k_low, k_high);
        end
      end
      for (int l = 0; l < launches; l++) begin
        for (int a = 0; a < 3; a++) begin
          if (file_ray[l][32 * a + 23 +: 8] != 8'd0)
            fit_field(int'(file_ray[l][32 * a + 23 +: 8]), 1, 254, 1, k_low, k_high);
          if (file_ray[l][96 + 32 * a + 23 +: 8] != 8'd0)
            fit_field(int'(file_ray[l][96 + 32 * a + 23 +: 8]), 1, 254, -1, k_low, k_high);
        end
      end
      if (scale > k_high)
        scale = k_high;
      if (scale < k_low)
        scale = k_low;
    end

    // node image
    for (int n = 0; n < nodes; n++) begin
      address = file_addr[n] + offset[25:0];
      node    = scale_node(turn_node(relocate_node(file_node[n], offset), turn), scale);
      // nested on purpose: Verilator 5.046 folds a wide compare inside && wrongly
      if (image.exists(int'(address))) begin
        if (image[int'(address)] != node) begin
          fail($sformatf("case %s: line 0x%07h already holds another node", name, address));
          return;
        end
      end
      image[int'(address)] = node;
    end

    // launches, each with its records up to its completion
    position = 0;
    for (int l = 0; l < launches; l++) begin
      int id;
      id = launch_count + l;
      launch_ray[id]     = scale_ray(turn_ray(file_ray[l][255:0], turn), scale);
      launch_root[id]    = file_ray[l][281:256] + offset[25:0];
      launch_slot[id]    = file_ray[l][289:282];
      launch_first[id]   = record_count + position;
      launch_records[id] = 0;
      launch_restart[id] = 1'b0;
      launch_accept[id]  = -1;
      launch_done[id]    = -1;
      forever begin
        logic [63:0] record;
        if (position >= records) begin
          fail($sformatf("case %s: launch %0d has no completion record", name, l));
          return;
        end
        record = file_record[position];
        expected[record_count + position] = record;
        position = position + 1;
        launch_records[id] = launch_records[id] + 1;
        if (record[62:55] != launch_slot[id]) begin
          fail($sformatf("case %s: record %0d names slot %0d, launch %0d is on slot %0d",
                         name, position - 1, record[62:55], l, launch_slot[id]));
          return;
        end
        if (!record[63]) begin
          launch_restart[id] = record[54];
          break;
        end
      end
    end
    if (position != records) begin
      fail($sformatf("case %s: %0d records left after the last completion", name, records - position));
      return;
    end

    index                    = case_count;
    case_name[index]         = name;
    case_first_launch[index] = launch_count;
    case_launches[index]     = launches;
    case_nodes[index]        = nodes;
    case_count               = case_count + 1;
    launch_count             = launch_count + launches;
    record_count             = record_count + records;
    note($sformatf("case %s: %0d nodes, %0d launches, %0d records, offset 0x%07h, axes turned %0d, scaled 2^%0d",
                   name, nodes, launches, records, offset, turn, scale));
  endtask

  // ==========================================================================
  // Stimulus knobs
  // ==========================================================================
  int  ray_gap_pct         = 0;       // chance of idling the launch port a cycle
  int  res_ready_pct       = 100;     // chance of res_ready each cycle
  int  miss_ready_pct      = 100;     // chance of miss_ready each cycle
  int  fill_gap_pct        = 0;       // chance of holding back a fill beat a cycle
  int  fill_latency_lo     = 4;       // cycles from miss acceptance to the first beat
  int  fill_latency_hi     = 4;
  int  fill_high_delay     = 0;       // cycles between the low beat and the high beat
  int  launch_parity       = -1;      // present launches only on this parity of cycles since reset
  bit  parity_once         = 1'b0;    // only the next launch waits for that parity
  bit  recycle             = 1'b0;    // relaunch every completed ray on its slot
  int  recycle_slots       = SLOTS;   // only on slots below this
  bit  launch_in_reset     = 1'b0;    // keep ray_valid high during a core reset
  bit  launch_across_reset = 1'b0;    // hold the offered launch until the core reset's release
  bit  launch_disabled     = 1'b0;    // CONTROL.enable is known to be 0
  int  stall_limit         = 20000;   // cycles without progress while rays are owed

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // ==========================================================================
  // Core-clock bench state
  // ==========================================================================
  typedef struct packed {
    logic [31:0] launch;
    logic [7:0]  slot;
    logic        busy;           // sent on purpose to a busy slot
  } launch_request_t;

  launch_request_t launch_queue [$];
  launch_request_t presented;
  bit              presenting = 1'b0;

  bit          slot_active [SLOTS];
  int          slot_launch [SLOTS];
  int          slot_next   [SLOTS];
  int          slot_end    [SLOTS];
  longint      slot_accept [SLOTS];
  longint      slot_done   [SLOTS];

  int          active_rays      = 0;
  longint      last_progress    = 0;
  longint      total_launches   = 0;
  longint      total_records    = 0;
  longint      total_misses     = 0;

  // counts since the last core reset, compared with the event counters
  longint      count_launches    = 0;
  longint      count_completions = 0;
  longint      count_restarts    = 0;
  longint      count_misses      = 0;
  longint      count_busy        = 0;
  longint      count_records     = 0;

  // core reset sequencing
  int          core_reset_request   = 0;
  int          core_reset_remaining = 0;
  bit          core_reset_driven    = 1'b0;
  int          core_low_edges       = 0;
  int          core_high_edges      = 0;
  int          core_low_run         = 0;
  bit          core_checks_on       = 1'b0;
  longint      core_reset_cycle     = -1;
  longint      core_release_cycle   = -1;
  event        core_released;

  // ports at the low edges of a core reset
  longint      launches_lost       = 0;
  int          lost_launch_edge    = 0;
  int          reset_effect_checks = 0;
  logic [3:0]  effect_outputs      = '0;
  logic [3:0]  last_grace_outputs  = '0;

  // core reset a given number of core edges after the next request rises,
  // or after the next launch transfer
  int          core_reset_after_req    = -1;
  int          core_reset_after_launch = -1;
  int          core_reset_after_len    = 4;
  int          core_reset_countdown    = -1;
  bit          core_req_seen           = 1'b0;

  // logs for directed checks
  longint      accept_log [$];
  longint      low_beat_log [$];
  longint      missed_line [int];
  int          miss_count  [int];

  // accepts and completions in order, with the rays owed at each accept
  typedef struct {
    int     slot;
    longint cycle;
    int     ahead;
  } order_entry_t;

  bit           order_log = 1'b0;
  order_entry_t accept_order [$];
  order_entry_t done_order   [$];

  // L2 model
  logic [25:0] l2_addr [$];
  longint      l2_due  [$];
  bit          l2_high = 1'b0;
  longint      l2_high_due = 0;
  longint      last_miss_cycle = -1;
  logic [25:0] last_miss_addr  = '0;
  longint      fill_beats      = 0;

  // ray_ready history
  bit          ready_since_reset = 1'b0;
  int          ready_gap         = 0;
  bit          control_busy      = 1'b0;   // a CONTROL write is in flight

  // port history for the protocol checks
  bit          res_stalled   = 1'b0;
  logic [63:0] res_held      = '0;
  bit          miss_stalled  = 1'b0;
  logic [25:0] miss_held     = '0;

  initial begin
    foreach (slot_active[s]) begin
      slot_active[s] = 1'b0;
      slot_accept[s] = -1;
      slot_done[s]   = -1;
      slot_launch[s] = -1;
      slot_next[s]   = 0;
      slot_end[s]    = 0;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic logic [63:0] with_slot(input logic [63:0] record, input logic [7:0] slot);
    logic [63:0] moved;
    moved        = record;
    moved[62:55] = slot;
    return moved;
  endfunction

  function automatic string describe(input logic [63:0] record);
    if (record[63])
      return $sformatf("leaf slot %0d ptr 0x%07h t 0x%08h", record[62:55], record[54:29],
                       {1'b0, record[28:0], 2'b00});
    return $sformatf("done slot %0d restart %0d", record[62:55], record[54]);
  endfunction

  task automatic start_ray(input launch_request_t request);
    int slot;
    slot = int'(request.slot);
    total_launches = total_launches + 1;
    if (slot_active[slot]) begin
      if (!request.busy)
        fail($sformatf("launch %0d accepted on slot %0d, which the bench still owes records", request.launch, slot));
      count_busy = count_busy + 1;
      return;
    end
    if (request.busy)
      fail($sformatf("busy-slot launch %0d on slot %0d found the slot free", request.launch, slot));
    slot_active[slot] = 1'b1;
    slot_launch[slot] = int'(request.launch);
    slot_next[slot]   = launch_first[request.launch];
    slot_end[slot]    = launch_first[request.launch] + launch_records[request.launch];
    launch_accept[request.launch] = cycle;
    slot_accept[slot] = cycle;
    accept_log.push_back(cycle);
    if (order_log)
      accept_order.push_back('{slot: slot, cycle: cycle, ahead: active_rays});
    launch_done[request.launch]   = -1;
    active_rays      = active_rays + 1;
    count_launches   = count_launches + 1;
  endtask

  task automatic take_record(input logic [63:0] record);
    int          slot;
    int          launch;
    logic [63:0] want;
    slot = int'(record[62:55]);
    total_records = total_records + 1;
    count_records = count_records + 1;
    last_progress = cycle;
    if (!slot_active[slot]) begin
      fail($sformatf("stray record on slot %0d: %s (%016h), no ray owed", slot, describe(record), record));
      return;
    end
    launch = slot_launch[slot];
    if (slot_next[slot] >= slot_end[slot]) begin
      fail($sformatf("slot %0d launch %0d: record %s (%016h) after the expected completion",
                     slot, launch, describe(record), record));
    end else begin
      want = with_slot(expected[slot_next[slot]], record[62:55]);
      if (record !== want)
        fail($sformatf("slot %0d launch %0d record %0d of %0d: expected %s (%016h), seen %s (%016h)",
                       slot, launch, slot_next[slot] - launch_first[launch] + 1, launch_records[launch],
                       describe(want), want, describe(record), record));
      slot_next[slot] = slot_next[slot] + 1;
    end

    // a completion ends the ray, early or not
    if (!record[63]) begin
      count_completions = count_completions + 1;
      if (record[54])
        count_restarts = count_restarts + 1;
      launch_done[launch] = cycle;
      slot_done[slot]     = cycle;
      if (order_log)
        done_order.push_back('{slot: slot, cycle: cycle, ahead: 0});
      slot_active[slot]   = 1'b0;
      active_rays         = active_rays - 1;
      if (recycle && slot < recycle_slots)
        launch_queue.push_back('{launch: launch, slot: record[62:55], busy: 1'b0});
    end
  endtask

  // Rays in flight at a core reset are lost: nothing is owed for them
  task automatic drop_all_rays();
    foreach (slot_active[s]) begin
      slot_active[s] = 1'b0;
    end
    active_rays       = 0;
    count_launches    = 0;
    count_completions = 0;
    count_restarts    = 0;
    count_misses      = 0;
    count_busy        = 0;
    count_records     = 0;
  endtask

  // ==========================================================================
  // Launch scheduler
  // ==========================================================================
  task automatic enqueue(input int launch, input int slot);
    launch_request_t request;
    request.launch = launch;
    request.slot   = (slot < 0) ? launch_slot[launch] : slot[7:0];
    request.busy   = 1'b0;
    launch_queue.push_back(request);
  endtask

  // Goes ahead of every queued request
  task automatic enqueue_first(input int launch, input int slot);
    launch_request_t request;
    request.launch = launch;
    request.slot   = slot[7:0];
    request.busy   = 1'b0;
    launch_queue.push_front(request);
  endtask

  task automatic enqueue_busy(input int launch, input int slot);
    launch_request_t request;
    request.launch = launch;
    request.slot   = slot[7:0];
    request.busy   = 1'b1;
    launch_queue.push_back(request);
  endtask

  task automatic enqueue_case(input int index);
    for (int l = 0; l < case_launches[index]; l++)
      enqueue(case_first_launch[index] + l, -1);
  endtask

  // First queued request whose slot is free, or a busy-slot request
  task automatic pick_launch(output bit found, output launch_request_t request);
    found = 1'b0;
    foreach (launch_queue[i]) begin
      if (launch_queue[i].busy || !slot_active[launch_queue[i].slot]) begin
        request = launch_queue[i];
        launch_queue.delete(i);
        found = 1'b1;
        return;
      end
    end
  endtask

  task automatic scheduler_edge();
    bit              found;
    launch_request_t request;

    // A launch transferred at a low edge before the reset takes effect is
    // lost with the rest of the state, so no record is owed for it.
    if (presenting && ray_valid && ray_ready) begin
      if (core_quiet())
        fail($sformatf("launch on slot %0d accepted during core reset", presented.slot));
      if (launch_disabled)
        fail($sformatf("launch on slot %0d accepted while CONTROL.enable is 0", presented.slot));
      if (core_low_edges != 0) begin
        launches_lost    = launches_lost + 1;
        lost_launch_edge = core_low_edges;
      end else begin
        start_ray(presented);
      end
      last_progress = cycle;
      presenting    = 1'b0;
    end

    if (!core_reset_driven && !launch_across_reset && !(launch_in_reset && core_low_edges >= RESET_GRACE)) begin
      presenting = 1'b0;
      ray_valid <= 1'b0;
      return;
    end

    if (!presenting && launch_queue.size() != 0 && !chance(ray_gap_pct)
        && (launch_parity < 0 || (cycle - core_release_cycle) % 2 == longint'(launch_parity))) begin
      pick_launch(found, request);
      if (found) begin
        presented  = request;
        presenting = 1'b1;
        if (parity_once) begin
          launch_parity = -1;
          parity_once   = 1'b0;
        end
      end
    end

    if (presenting) begin
      ray_valid <= 1'b1;
      ray_slot  <= presented.slot;
      ray_data  <= launch_ray[presented.launch];
      ray_root  <= launch_root[presented.launch];
    end else begin
      ray_valid <= 1'b0;
      ray_slot  <= 8'($urandom);
      ray_data  <= {8{$urandom}};
      ray_root  <= 26'($urandom);
    end
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================
  task automatic sink_edge();
    if (res_valid && res_ready && core_checks_on) begin
      if (core_quiet())
        fail($sformatf("record %016h transferred during core reset", res_data));
      take_record(res_data);
    end
    res_ready <= chance(res_ready_pct);
  endtask

  // ==========================================================================
  // L2 model
  // ==========================================================================
  task automatic l2_reset();
    l2_addr.delete();
    l2_due.delete();
    l2_high = 1'b0;
    miss_ready <= 1'b0;
    fill_valid <= 1'b0;
  endtask

  task automatic l2_edge();
    bit transferred;
    if (!core_reset_driven || core_low_edges != 0) begin
      l2_reset();
      return;
    end

    if (miss_valid && miss_ready) begin
      foreach (l2_addr[i]) begin
        if (l2_addr[i] == miss_addr)
          fail($sformatf("second miss for line 0x%07h while one is outstanding", miss_addr));
      end
      if (!image.exists(int'(miss_addr)))
        fail($sformatf("miss for line 0x%07h, which no loaded case holds", miss_addr));
      if (l2_addr.size() >= MISS_LIMIT)
        fail($sformatf("miss for line 0x%07h with %0d misses already outstanding", miss_addr, l2_addr.size()));
      l2_addr.push_back(miss_addr);
      l2_due.push_back(cycle + $urandom_range(fill_latency_hi, fill_latency_lo));
      missed_line[int'(miss_addr)] = cycle;
      if (miss_count.exists(int'(miss_addr)))
        miss_count[int'(miss_addr)] = miss_count[int'(miss_addr)] + 1;
      else
        miss_count[int'(miss_addr)] = 1;
      last_miss_cycle = cycle;
      last_miss_addr  = miss_addr;
      total_misses    = total_misses + 1;
      count_misses    = count_misses + 1;
      last_progress   = cycle;
    end

    transferred = fill_valid && fill_ready;
    if (transferred) begin
      fill_beats = fill_beats + 1;
      if (l2_high) begin
        void'(l2_addr.pop_front());
        void'(l2_due.pop_front());
      end else begin
        l2_high_due = cycle + fill_high_delay;
        low_beat_log.push_back(cycle);
      end
      l2_high = !l2_high;
    end

    if (!fill_valid || transferred) begin
      if (l2_addr.size() != 0 && l2_due[0] <= cycle && !(l2_high && l2_high_due > cycle)
          && !chance(fill_gap_pct)) begin
        logic [511:0] line;
        line = image.exists(int'(l2_addr[0])) ? image[int'(l2_addr[0])] : '0;
        fill_valid <= 1'b1;
        fill_data  <= l2_high ? line[511:256] : line[255:0];
      end else begin
        fill_valid <= 1'b0;
        fill_data  <= {8{$urandom}};
      end
    end

    miss_ready <= chance(miss_ready_pct);
  endtask

  // ==========================================================================
  // Core-port protocol checks
  // ==========================================================================
  function automatic bit core_quiet();
    return core_low_edges > RESET_GRACE
           || (core_low_run >= RESET_GRACE && core_high_edges >= 1 && core_high_edges <= RELEASE_QUIET);
  endfunction

  task automatic protocol_edge();
    bit quiet;
    quiet = core_quiet();

    if (core_low_run >= RESET_GRACE && core_high_edges > RELEASE_QUIET && core_high_edges <= WALK_QUIET
        && ray_ready)
      fail($sformatf("ray_ready high %0d cycles after the core reset, during the tag walk", core_high_edges));
    if (core_high_edges == 1)
      ready_since_reset = 1'b0;
    if (ray_ready)
      ready_since_reset = 1'b1;
    if (core_low_run >= RESET_GRACE && core_high_edges == READY_AFTER + 1 && !ready_since_reset)
      fail($sformatf("ray_ready still low %0d cycles after the core reset", READY_AFTER));

    if (ray_ready || !core_reset_driven || core_high_edges <= READY_AFTER || launch_disabled || control_busy)
      ready_gap = 0;
    else
      ready_gap = ready_gap + 1;
    if (ready_gap == READY_GAP)
      fail($sformatf("ray_ready low for %0d cycles in a row with launches enabled", READY_GAP));

    // outputs at the third and fourth low edges
    if (core_low_edges == RESET_GRACE)
      last_grace_outputs = last_grace_outputs | {ray_ready, fill_ready, res_valid, miss_valid};
    if (core_low_edges == RESET_GRACE + 1) begin
      reset_effect_checks = reset_effect_checks + 1;
      effect_outputs      = {ray_ready, fill_ready, res_valid, miss_valid};
    end

    if (quiet) begin
      if (ray_ready)
        fail("ray_ready high during core reset");
      if (res_valid)
        fail("res_valid high during core reset");
      if (miss_valid)
        fail("miss_valid high during core reset");
      if (fill_ready)
        fail("fill_ready high during core reset");
    end

    if (core_low_edges == 0 && core_reset_driven) begin
      if (res_stalled && (!res_valid || res_data !== res_held))
        fail($sformatf("result %016h withdrawn or changed before res_ready (now valid %0d, %016h)",
                       res_held, res_valid, res_data));
      if (miss_stalled && (!miss_valid || miss_addr !== miss_held))
        fail($sformatf("miss 0x%07h withdrawn or changed before miss_ready (now valid %0d, 0x%07h)",
                       miss_held, miss_valid, miss_addr));
      if (fill_ready && l2_addr.size() == 0)
        fail("fill_ready high with no miss outstanding");
      if ($isunknown({ray_ready, res_valid, miss_valid, fill_ready}))
        fail("a handshake output is unknown");
      res_stalled  = res_valid && !res_ready;
      res_held     = res_data;
      miss_stalled = miss_valid && !miss_ready;
      miss_held    = miss_addr;
    end else begin
      res_stalled  = 1'b0;
      miss_stalled = 1'b0;
    end
  endtask

  // ==========================================================================
  // Core reset sequencing
  // ==========================================================================
  task automatic core_reset_edge();
    if (core_reset_after_req >= 0 && reg_req && !core_req_seen) begin
      core_reset_countdown = core_reset_after_req;
      core_reset_after_req = -1;
    end
    core_req_seen = reg_req;
    if (core_reset_after_launch >= 0 && presenting && ray_valid && ray_ready && core_reset_driven) begin
      core_reset_countdown    = core_reset_after_launch;
      core_reset_after_launch = -1;
    end
    if (core_reset_countdown == 0)
      core_reset_request = core_reset_after_len;
    if (core_reset_countdown >= 0)
      core_reset_countdown = core_reset_countdown - 1;

    if (!core_rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      core_low_run    = core_low_edges;
    end else begin
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end

    // outputs sampled at the edge where the port flops are cleared still
    // hold the start state, so the first checks come one edge later
    if (core_low_edges == RESET_GRACE + 1)
      core_checks_on = 1'b1;

    if (core_reset_remaining > 0) begin
      core_reset_remaining = core_reset_remaining - 1;
      if (core_reset_remaining == 0) begin
        core_rst_n        <= 1'b1;
        core_reset_driven  = 1'b1;
        core_release_cycle = cycle;
        if (launch_across_reset) begin
          launch_queue.delete();
          presenting = 1'b0;
        end
        -> core_released;
      end
    end else if (core_reset_request > 0) begin
      core_rst_n          <= 1'b0;
      core_reset_driven    = 1'b0;
      core_reset_remaining = core_reset_request;
      core_reset_request   = 0;
      core_reset_cycle     = cycle;
      if (!launch_across_reset) begin
        launch_queue.delete();
        presenting = 1'b0;
      end
      l2_reset();
    end
  endtask

  // Rays owed before the reset may still leave in the grace edges
  task automatic core_reset_late_edge();
    if (core_low_edges == RESET_GRACE)
      drop_all_rays();
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_reset_edge();
    if (core_checks_on)
      protocol_edge();
    sink_edge();
    core_reset_late_edge();
    scheduler_edge();
    l2_edge();
    if (active_rays != 0 && core_reset_driven && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: %0d rays owed records and nothing moved for %0d cycles", active_rays, stall_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Register port: master and checks (cfg_clk)
  // ==========================================================================
  bit          trace_cfg           = 1'b0;
  int          cfg_reset_request   = 0;
  int          cfg_reset_remaining = 0;
  bit          cfg_reset_driven    = 1'b0;
  int          cfg_low_edges       = 0;
  int          cfg_high_edges      = 0;
  int          cfg_low_run         = 0;
  bit          cfg_checks_on       = 1'b0;
  event        cfg_released;
  event        request_taken;
  bit          req_seen            = 1'b0;
  bit          ack_seen            = 1'b0;
  int          acks_this_request   = 0;
  logic [31:0] rdata_held          = '0;
  longint      req_rise_cycle      = -1;
  longint      ack_rise_cycle      = -1;
  longint      reg_requests        = 0;
  int          ack_wait            = 0;
  int          drop_wait           = 0;
  bit          ack_excused         = 1'b0;

  // The acknowledge bounds hold only with core_clk at its functional rate
  bit          functional_rates    = 1'b1;

  // cfg reset a given number of cfg edges after the next request rises
  int          cfg_reset_after_req = -1;
  int          cfg_reset_after_len = 4;
  int          cfg_reset_countdown = -1;
  bit          cfg_reset_both      = 1'b0;

  // command mailbox between the test sequence and the master
  bit          command_pending     = 1'b0;
  bit          command_write       = 1'b0;
  logic [7:0]  command_addr        = '0;
  logic [31:0] command_wdata       = '0;
  bit          command_ok          = 1'b0;
  logic [31:0] command_rdata       = '0;
  int          master_state        = 0;
  int          master_wait         = 0;

  localparam int MASTER_IDLE     = 0;
  localparam int MASTER_WAIT_ACK = 1;
  localparam int MASTER_WAIT_LOW = 2;
  localparam int MASTER_TIMEOUT  = 2000;

  task automatic register_checks();
    if (cfg_checks_on && reg_ack && (cfg_low_edges > CFG_GRACE
        || (cfg_low_run >= CFG_GRACE && cfg_high_edges >= 1 && cfg_high_edges <= RELEASE_QUIET)))
      fail("reg_ack high during cfg reset");
    if (cfg_checks_on && cfg_low_edges == 0 && cfg_reset_driven) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_req && !req_seen) begin
        acks_this_request = 0;
        req_rise_cycle    = cycle;
        reg_requests      = reg_requests + 1;
        ack_wait          = 0;
        ack_excused       = reg_write && reg_addr == REG_CONTROL && reg_wdata[1];
        -> request_taken;
      end
      if (!core_reset_driven || core_high_edges <= READY_AFTER || !functional_rates)
        ack_excused = 1'b1;
      if (reg_req && !reg_ack && acks_this_request == 0) begin
        ack_wait = ack_wait + 1;
        if (ack_wait == ACK_EDGES + 1 && !ack_excused)
          fail($sformatf("reg_ack not raised within 8 cfg cycles of the request (index 0x%02h)", reg_addr));
      end
      if (!reg_req && req_seen)
        drop_wait = 0;
      if (!reg_req && reg_ack) begin
        drop_wait = drop_wait + 1;
        if (drop_wait == ACK_EDGES + 1 && functional_rates)
          fail("reg_ack not lowered within 8 cfg cycles of the request's fall");
      end
      if (reg_ack && !ack_seen) begin
        ack_rise_cycle = cycle;
        if (!reg_req)
          fail("reg_ack rose with no request");
        acks_this_request = acks_this_request + 1;
        if (acks_this_request > 1)
          fail("second reg_ack for one request");
      end
      if (!reg_ack && ack_seen && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_seen && !reg_write && reg_rdata !== rdata_held)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_held, reg_rdata));
      req_seen   = reg_req;
      ack_seen   = reg_ack;
      rdata_held = reg_rdata;
    end else begin
      req_seen = 1'b0;
      ack_seen = 1'b0;
    end
  endtask

  task automatic cfg_reset_edge();
    if (cfg_reset_after_req >= 0 && reg_req && !req_seen && cfg_reset_driven) begin
      cfg_reset_countdown = cfg_reset_after_req;
      cfg_reset_after_req = -1;
    end
    if (cfg_reset_countdown == 0) begin
      cfg_reset_request = cfg_reset_after_len;
      if (cfg_reset_both)
        core_reset_request = 4;
      cfg_reset_both = 1'b0;
    end
    if (cfg_reset_countdown >= 0)
      cfg_reset_countdown = cfg_reset_countdown - 1;

    if (cfg_reset_remaining > 0) begin
      cfg_reset_remaining = cfg_reset_remaining - 1;
      if (cfg_reset_remaining == 0) begin
        cfg_rst_n       <= 1'b1;
        cfg_reset_driven = 1'b1;
        -> cfg_released;
      end
    end else if (cfg_reset_request > 0) begin
      cfg_rst_n          <= 1'b0;
      cfg_reset_driven    = 1'b0;
      cfg_reset_remaining = cfg_reset_request;
      cfg_reset_request   = 0;
    end
  endtask

  // The master is reset with the port: a cfg reset aborts its access, and
  // a command left pending during the reset starts at the release edge.
  task automatic master_edge();
    if (!cfg_reset_driven) begin
      if (master_state != MASTER_IDLE) begin
        master_state    = MASTER_IDLE;
        command_ok      = 1'b0;
        command_pending = 1'b0;
      end
      reg_req <= 1'b0;
      return;
    end
    case (master_state)
      MASTER_IDLE: begin
        if (command_pending) begin
          reg_req      <= 1'b1;
          reg_write    <= command_write;
          reg_addr     <= command_addr;
          reg_wdata    <= command_wdata;
          master_state  = MASTER_WAIT_ACK;
          master_wait   = 0;
        end
      end
      MASTER_WAIT_ACK: begin
        master_wait = master_wait + 1;
        if (reg_ack === 1'b1) begin
          command_rdata = reg_rdata;
          reg_req      <= 1'b0;
          master_state  = MASTER_WAIT_LOW;
          master_wait   = 0;
        end else if (master_wait > MASTER_TIMEOUT) begin
          fail($sformatf("register %s of index 0x%02h: no acknowledge in %0d cfg cycles",
                         command_write ? "write" : "read", command_addr, MASTER_TIMEOUT));
          reg_req        <= 1'b0;
          master_state    = MASTER_IDLE;
          command_ok      = 1'b0;
          command_pending = 1'b0;
        end
      end
      MASTER_WAIT_LOW: begin
        master_wait = master_wait + 1;
        if (reg_ack === 1'b0 || master_wait > MASTER_TIMEOUT) begin
          if (reg_ack !== 1'b0)
            fail($sformatf("register index 0x%02h: reg_ack stuck high", command_addr));
          reg_write      <= 1'b0;
          reg_addr       <= 8'($urandom);
          reg_wdata      <= $urandom;
          master_state    = MASTER_IDLE;
          command_ok      = (reg_ack === 1'b0);
          command_pending = 1'b0;
        end
      end
      default: master_state = MASTER_IDLE;
    endcase
  endtask

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (trace_cfg)
      $display("CFG %0d cycle %0d rst %0d req %0d ack %0d rdata %08h", cfg_cycle, cycle, cfg_rst_n, reg_req,
               reg_ack, reg_rdata);
    if (!cfg_rst_n) begin
      cfg_low_edges  = cfg_low_edges + 1;
      cfg_high_edges = 0;
      cfg_low_run    = cfg_low_edges;
    end else begin
      cfg_low_edges  = 0;
      cfg_high_edges = cfg_high_edges + 1;
    end
    if (cfg_low_edges == CFG_GRACE + 1)
      cfg_checks_on = 1'b1;
    cfg_reset_edge();
    register_checks();
    master_edge();
  end

  task automatic reg_issue(input bit write, input logic [7:0] address, input logic [31:0] data);
    command_write   = write;
    command_addr    = address;
    command_wdata   = data;
    command_ok      = 1'b0;
    command_pending = 1'b1;
  endtask

  // ok is cleared when a cfg reset aborted the access
  task automatic reg_finish(output logic [31:0] rdata, output bit ok);
    wait (!command_pending);
    ok    = command_ok;
    rdata = command_rdata;
  endtask

  // A CONTROL write may hold launches (enable, walk) until it is acknowledged
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    if (write && address == REG_CONTROL)
      control_busy = 1'b1;
    reg_issue(write, address, data);
    reg_finish(rdata, ok);
    control_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit ok;
    reg_access(1'b0, address, '0, value, ok);
    if (!ok)
      fail($sformatf("register read of index 0x%02h did not complete", address));
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          ok;
    reg_access(1'b1, address, value, unused, ok);
    if (!ok)
      fail($sformatf("register write of index 0x%02h did not complete", address));
  endtask

  localparam real ABANDON_DELAY_NS = 0.05;

  // Abandons an access with a cfg reset, offset core_clk edges after the
  // cfg_clk edge that takes the request. The requester is reset with the
  // port, so reg_req falls and the fields take other values (released_*)
  // in the same moment. A zero offset acts just after the taking edge. The
  // reset lasts length cfg edges, which must also cover four core edges.
  task automatic reg_abandon(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input int offset, input bit released_write, input logic [7:0] released_address,
                             input logic [31:0] released_wdata, input int length = 4);
    reg_issue(write, address, data);
    @(request_taken);
    repeat (offset) @(posedge core_clk);

    // The inputs change a little after the edge, as a flop output would,
    // because a change in the edge's own time step would race the design.
    #(ABANDON_DELAY_NS);
    cfg_rst_n           = 1'b0;
    cfg_reset_driven    = 1'b0;
    cfg_reset_remaining = length;
    reg_req             = 1'b0;
    reg_write           = released_write;
    reg_addr            = released_address;
    reg_wdata           = released_wdata;
    master_state        = MASTER_IDLE;
    command_ok          = 1'b0;
    command_pending     = 1'b0;
    @(cfg_released);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, seen, value));
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Returns at the edge that pulls core_rst_n low
  task automatic core_reset_assert(input int length);
    longint earlier;
    earlier = core_reset_cycle;
    core_reset_request = length;
    wait (core_reset_cycle != earlier);
  endtask

  task automatic core_reset(input int length);
    core_reset_assert(length);
    @(core_released);
  endtask

  task automatic cfg_reset(input int length);
    cfg_reset_request = length;
    @(cfg_released);
  endtask

  // Waits until every queued ray has launched and every owed record arrived
  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (launch_queue.size() != 0 || presenting || active_rays != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d rays still owed, %0d queued after %0d cycles",
                       what, active_rays, launch_queue.size(), limit));
        report_owed();
        finish_run();
      end
    end
  endtask

  task automatic report_owed();
    int shown;
    shown = 0;
    foreach (slot_active[s]) begin
      if (slot_active[s] && shown < 8) begin
        note($sformatf("slot %0d owes launch %0d, next expected %s", s, slot_launch[s],
                       describe(with_slot(expected[slot_next[s]], s[7:0]))));
        shown = shown + 1;
      end
    end
  endtask

  // Waits for the launch port to open after a reset
  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (ray_ready !== 1'b1) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: ray_ready still low %0d cycles after reset", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    reg_read(REG_LAUNCHES, value);
    if (value !== 32'(count_launches))
      fail($sformatf("%s: LAUNCHES reads %0d, %0d launches were accepted", what, value, count_launches));
    reg_read(REG_COMPLETIONS, value);
    if (value !== 32'(count_completions))
      fail($sformatf("%s: COMPLETIONS reads %0d, %0d completions were seen", what, value, count_completions));
    reg_read(REG_RESTARTS, value);
    if (value !== 32'(count_restarts))
      fail($sformatf("%s: RESTARTS reads %0d, %0d completions carried the restart flag", what, value, count_restarts));
    reg_read(REG_MISSES, value);
    if (value !== 32'(count_misses))
      fail($sformatf("%s: MISSES reads %0d, %0d miss requests were taken", what, value, count_misses));
    reg_read(REG_NODE_TESTS, value);
    if (value < 32'(count_launches))
      fail($sformatf("%s: NODE_TESTS reads %0d, below the %0d launches", what, value, count_launches));
  endtask

  // Both resets are low from time 0 and are held for a while longer
  task automatic start_up();
    core_reset_request = 16;
    cfg_reset_request  = 4;
    wait (core_reset_request == 0 && cfg_reset_request == 0);
    wait (core_reset_driven && cfg_reset_driven);
    $asserton;
    wait_ready(400, "start-up");
  endtask

  // ==========================================================================
  // Rate window monitor
  // ==========================================================================
  bit     window_open       = 1'b0;
  longint window_edges      = 0;
  longint window_miss_edges = 0;
  longint window_slots_sum  = 0;
  int     window_slots_min  = SLOTS;
  int     window_slots_max  = 0;
  int     ready_low_run     = 0;
  int     ready_low_longest = 0;

  always @(posedge core_clk) begin
    if (window_open) begin
      window_edges     = window_edges + 1;
      window_slots_sum = window_slots_sum + active_rays;
      if (miss_valid)
        window_miss_edges = window_miss_edges + 1;
      if (active_rays < window_slots_min)
        window_slots_min = active_rays;
      if (active_rays > window_slots_max)
        window_slots_max = active_rays;
      if (ray_ready) begin
        ready_low_run = 0;
      end else begin
        ready_low_run = ready_low_run + 1;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
      end
    end
  end

  `include "rnc_tb_tests.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================
  longint limit_cycles = 2_000_000;

  initial begin
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    wait (cycle >= limit_cycles);
    fail($sformatf("watchdog: run limit of %0d cycles reached", limit_cycles));
    finish_run();
  end

  // The design's assertions watch state that only a reset defines, so they
  // are off from a random start until both resets have acted once.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    trace_cfg = $test$plusargs("trace_cfg");
    void'($urandom(seed));
    cfg_phase_ns = 0.5 + 9.0 * ($urandom_range(1000, 0) / 1000.0);
    phase_chosen = 1'b1;
    $display("RUN    test %s seed %0d core_clk %.3f ns cfg_clk %.1f ns phase %.3f ns",
             test_name, seed, core_period_ns, CFG_PERIOD_NS, cfg_phase_ns);

    case (test_name)
      "basic":      test_basic();
      "workload":   test_workload();
      "latency":    test_latency();
      "misses":     test_misses();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "protocol":   test_protocol();
      "random":     test_random();
      "order":      test_order();
      "resets":     test_resets();
      "held":       test_held();
      "ratio":      test_ratio();
      "replay":     test_replay();
      "occupancy":  test_occupancy();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
