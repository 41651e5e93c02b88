// ============================================================================
// rnc_tb_tests.svh : test sequences of the rnc testbench
// ============================================================================

  // ==========================================================================
  // Case names
  // ==========================================================================
  localparam string CASE_ONE_NODE  = "one_node";
  localparam string CASE_WORKLOAD  = "workload";
  localparam string CASE_ONE_ROOT  = "one_root";
  localparam string CASE_OVERFLOW  = "overflow";
  localparam string CASE_CHAIN     = "chain";
  localparam string CASE_EVICTION  = "eviction";
  localparam string CASE_PUSH_ROOT = "push_root";
  localparam string CASE_ALL_SETS  = "all_sets";
  localparam int    BASIC_CASES    = 7;
  localparam string BASIC_CASE [BASIC_CASES] = '{"one_node", "two_level", "leaves", "mixed", "edges",
                                                 "arith_a", "arith_b"};

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Node tests of each case, summed over its launches, as listed in the
  // table of the test cases document (section 2)
  function automatic int case_tests(input string name);
    case (name)
      "one_node":  return 1;
      "two_level": return 48;
      "leaves":    return 240;
      "mixed":     return 261;
      "edges":     return 129;
      "workload":  return 4131;
      "one_root":  return 112;
      "overflow":  return 452;
      "eviction":  return 2889;
      "arith_a":   return 256;
      "arith_b":   return 256;
      "chain_2":   return 2;
      "chain_3":   return 3;
      "chain_4":   return 4;
      "chain_5":   return 5;
      "chain_6":   return 6;
      "chain_7":   return 7;
      "push_root": return 5;
      "all_sets":  return 256;
      default:     return -1;
    endcase
  endfunction

  // Runs a case alone and compares the change of NODE_TESTS with its total
  task automatic run_counted(input int index, input int limit);
    logic [31:0] before_run;
    logic [31:0] after_run;
    int          tests;
    reg_read(REG_NODE_TESTS, before_run);
    enqueue_case(index);
    wait_idle(limit, {"case ", case_name[index]});
    reg_read(REG_NODE_TESTS, after_run);
    tests = case_tests(case_name[index]);
    if (tests >= 0 && after_run - before_run != 32'(tests))
      fail($sformatf("case %s: NODE_TESTS grew by %0d, the case has %0d node tests",
                     case_name[index], after_run - before_run, tests));
  endtask

  // Offsets are multiples of 128 lines with scattered high bits, so every
  // bit of a line address toggles across the loaded cases while bank and
  // set stay as the case has them
  function automatic int case_offset(input int index);
    return ((index + 1) * 32'h0002_D4B5 % 32'h0008_0000) << 7;
  endfunction

  task automatic load(input string name, output int index, input int turn = 0, input int scale = 0);
    load_case(name, case_offset(case_count), index, turn, scale);
    if (index < 0)
      finish_run();
  endtask

  task automatic calm_ports();
    ray_gap_pct     = 0;
    res_ready_pct   = 100;
    miss_ready_pct  = 100;
    fill_gap_pct    = 0;
    fill_latency_lo = 4;
    fill_latency_hi = 4;
  endtask

  task automatic busy_ports(input int latency_hi);
    ray_gap_pct     = 30;
    res_ready_pct   = 60;
    miss_ready_pct  = 50;
    fill_gap_pct    = 30;
    fill_latency_lo = 1;
    fill_latency_hi = latency_hi;
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(REG_ID, ID_VALUE, what);
    expect_reg(REG_CONTROL, CONTROL_ENABLE, what);
    expect_reg(REG_ERROR, 32'h0, what);
    expect_reg(REG_LAUNCHES, 32'h0, what);
    expect_reg(REG_COMPLETIONS, 32'h0, what);
    expect_reg(REG_NODE_TESTS, 32'h0, what);
    expect_reg(REG_HITS, 32'h0, what);
    expect_reg(REG_MISSES, 32'h0, what);
    expect_reg(REG_RESTARTS, 32'h0, what);
  endtask

  // Launches one ray on its own and returns its latency in cycles
  task automatic lone_ray(input int launch, input int slot, output longint latency);
    enqueue(launch, slot);
    wait_idle(20000, "lone ray");
    latency = launch_done[launch] - launch_accept[launch];
    if (launch_parity >= 0 && (launch_accept[launch] - core_release_cycle) % 2 == longint'(launch_parity))
      fail("a timed launch was not accepted on the cycle it was presented");
  endtask

  // ==========================================================================
  // basic: register reset values, one-node watchdog, basic cases
  // ==========================================================================
  task automatic test_basic();
    int          index [BASIC_CASES];
    int          turned [BASIC_CASES];
    logic [31:0] value;
    longint      latency;

    start_up();
    check_reset_values("after reset");
    expect_reg(REG_STATUS, STATUS_IDLE, "idle after reset");
    expect_reg(8'h0A, 32'h0, "unused index");
    expect_reg(8'hFF, 32'h0, "unused index");

    // one ray at a one-node tree right after reset completes in bounded time
    calm_ports();
    load(CASE_ONE_NODE, index[0]);
    lone_ray(case_first_launch[index[0]], -1, latency);
    note($sformatf("one-node ray, cold: %0d cycles from launch to completion", latency));
    if (latency > 100 + fill_latency_hi)
      fail($sformatf("one-node ray took %0d cycles, bound %0d", latency, 100 + fill_latency_hi));
    lone_ray(case_first_launch[index[0]], -1, latency);
    note($sformatf("one-node ray, warm: %0d cycles", latency));
    if (latency > 60)
      fail($sformatf("warm one-node ray took %0d cycles, bound 60", latency));

    // every basic case, cold then warm, under light back-pressure
    for (int c = 1; c < BASIC_CASES; c++)
      load(BASIC_CASE[c], index[c]);
    ray_gap_pct     = 20;
    res_ready_pct   = 80;
    miss_ready_pct  = 80;
    fill_gap_pct    = 20;
    fill_latency_lo = 2;
    fill_latency_hi = 30;
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < BASIC_CASES; c++)
        run_counted(index[c], 200000);
    end

    // the same cases with the axes turned once and twice, scaled up and down
    for (int turn = 1; turn < 3; turn++) begin
      for (int c = 0; c < BASIC_CASES; c++) begin
        load(BASIC_CASE[c], turned[c], turn, turn == 1 ? 9 : -11);
        run_counted(turned[c], 200000);
      end
    end
    for (int c = 0; c < BASIC_CASES; c++)
      enqueue_case(index[c]);
    wait_idle(200000, "basic cases together");
    check_counters("basic");
    reg_read(REG_HITS, value);
    if (value == 0)
      fail("HITS is 0 after warm passes");
    expect_reg(REG_ERROR, 32'h0, "basic");
    expect_reg(REG_STATUS, STATUS_IDLE, "idle after basic");
  endtask

  // ==========================================================================
  // workload: sustained warm-cache rate
  // ==========================================================================
  task automatic test_workload();
    int          index;
    logic [31:0] tests_begin;
    logic [31:0] tests_end;
    longint      cycle_begin;
    longint      cycle_end;
    real         figure;
    int          window;

    start_up();
    calm_ports();
    fill_latency_lo = 20;
    fill_latency_hi = 20;
    load(CASE_WORKLOAD, index);

    // cold pass fills the cache
    run_counted(index, 400000);

    // warm pass on every slot, each slot relaunching its ray as it completes
    recycle = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[index] + s % case_launches[index], s);
    core_cycles(3000);

    window = 30000;
    void'($value$plusargs("window=%d", window));
    $display("FIGURE workload_start_ns %.1f", $realtime);
    reg_read(REG_NODE_TESTS, tests_begin);
    cycle_begin = req_rise_cycle;
    core_cycles(window);
    reg_read(REG_NODE_TESTS, tests_end);
    cycle_end = req_rise_cycle;
    $display("FIGURE workload_end_ns %.1f", $realtime);

    recycle = 1'b0;
    wait_idle(400000, "workload drain");
    if (tests_end == tests_begin) begin
      fail("no node test in the workload window");
    end else begin
      // Rays enter on decision slots, two cycles apart, so the window is
      // counted in whole slots: an odd cycle left over holds no test.
      figure = real'(2 * ((cycle_end - cycle_begin) / 2)) / real'(tests_end - tests_begin);
      note($sformatf("%0d node tests in %0d cycles (%0d decision slots)", tests_end - tests_begin,
                     cycle_end - cycle_begin, (cycle_end - cycle_begin) / 2));
      $display("FIGURE cycles_per_node_test %.4f", figure);
    end
    check_counters("workload");
    expect_reg(REG_ERROR, 32'h0, "workload");
  endtask

  // ==========================================================================
  // latency: per-node loop of a lone ray and of a group of three
  // ==========================================================================
  // Chain case N holds a ray that tests N nodes in a row. The difference of
  // completion times between chains N and N+1 is one pass round the loop,
  // from decision to decision. Decisions fall on even cycles, so a loop of
  // 14 cycles means that the next fetch was eligible 13 cycles after issue.
  localparam int CHAIN_FIRST = 2;
  localparam int CHAIN_LAST  = 7;
  localparam int LOOP_LIMIT  = 14;

  // Completion times of copies launched back to back, from the first launch
  task automatic timed_group(input int launch, output longint done [3]);
    longint first;
    longint times [$];
    launch_parity = 0;
    parity_once   = 1'b1;
    for (int r = 0; r < 3; r++)
      enqueue(launch, 20 + r);
    wait_idle(20000, "group of three");
    launch_parity = 0;
    times.delete();
    first = slot_accept[20];
    if ((first - core_release_cycle) % 2 == longint'(launch_parity))
      fail("the first launch of a timed group was not accepted on the cycle it was presented");
    for (int r = 0; r < 3; r++)
      times.push_back(slot_done[20 + r] - first);
    times.sort();
    foreach (times[r])
      done[r] = times[r];
  endtask

  task automatic read_events(output logic [31:0] hits, output logic [31:0] tests);
    reg_read(REG_HITS, hits);
    reg_read(REG_NODE_TESTS, tests);
  endtask

  task automatic check_events(input string what, input logic [31:0] hits, input int hits_expected,
                              input logic [31:0] tests, input int tests_expected);
    if (hits != 32'(hits_expected))
      fail($sformatf("%s, warm: HITS grew by %0d, expected %0d lookups", what, hits, hits_expected));
    if (tests != 32'(tests_expected))
      fail($sformatf("%s: NODE_TESTS grew by %0d, expected %0d", what, tests, tests_expected));
  endtask

  task automatic test_latency();
    int     index [CHAIN_LAST + 1];
    longint lone  [CHAIN_LAST + 1];
    longint group [CHAIN_LAST + 1][3];
    longint done  [3];
    longint loop_cycles;
    longint eligible;
    longint worst;
    int     launch;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] tests_before;
    logic [31:0] tests_after;

    start_up();
    calm_ports();
    for (int n = CHAIN_FIRST; n <= CHAIN_LAST; n++)
      load($sformatf("%s_%0d", CASE_CHAIN, n), index[n]);

    // Decisions fall on even cycles, so a launch on the other parity waits
    // a cycle longer. Every timed launch is presented on one parity and,
    // with the block idle, taken at the next edge.
    launch_parity = 0;

    // each measurement runs warm, after a first pass has filled the cache;
    // one lookup serves the whole group at every node
    for (int n = CHAIN_FIRST; n <= CHAIN_LAST; n++) begin
      launch = case_first_launch[index[n]];
      lone_ray(launch, 1, lone[n]);
      read_events(hits_before, tests_before);
      lone_ray(launch, 2, lone[n]);
      read_events(hits_after, tests_after);
      check_events($sformatf("lone ray on chain %0d", n), hits_after - hits_before, n,
                   tests_after - tests_before, n);
      timed_group(launch, done);
      read_events(hits_before, tests_before);
      timed_group(launch, done);
      read_events(hits_after, tests_after);
      check_events($sformatf("group of three on chain %0d", n), hits_after - hits_before, n,
                   tests_after - tests_before, 3 * n);
      for (int r = 0; r < 3; r++)
        group[n][r] = done[r];
      note($sformatf("chain %0d: lone ray %0d cycles, group of three %0d, %0d, %0d cycles",
                     n, lone[n], group[n][0], group[n][1], group[n][2]));
    end

    // lone ray: one more node adds one loop
    worst = 0;
    for (int n = CHAIN_FIRST; n < CHAIN_LAST; n++) begin
      loop_cycles = lone[n + 1] - lone[n];
      if (loop_cycles > worst)
        worst = loop_cycles;
      if (loop_cycles > LOOP_LIMIT)
        fail($sformatf("lone ray: chain %0d to %0d adds %0d cycles, next fetch eligible at %0d, limit 13",
                       n, n + 1, loop_cycles, loop_cycles - 1));
    end
    $display("FIGURE lone_next_fetch_cycles %0d", worst - 1);

    // group: ray k trails the first by its entry slot 2k, and its next
    // fetch is eligible one loop after its own entry
    for (int n = CHAIN_FIRST; n < CHAIN_LAST; n++) begin
      for (int r = 0; r < 3; r++) begin
        loop_cycles = group[n + 1][r] - group[n][r];
        eligible    = loop_cycles - 1 + (group[n][r] - group[n][0]);
        note($sformatf("group ray %0d, chain %0d to %0d: loop %0d cycles, eligible %0d cycles after the group's decision",
                       r, n, n + 1, loop_cycles, eligible));
        if (eligible > 13 + 2 * r)
          fail($sformatf("group ray %0d: next fetch eligible %0d cycles after the group's decision, limit %0d",
                         r, eligible, 13 + 2 * r));
      end
    end
  endtask

  // ==========================================================================
  // misses: cold groups, long fills, back-pressure on every port
  // ==========================================================================
  localparam int  LEAF_WINDOW   = 20000;
  localparam real LEAF_PORT_USE = 0.95;

  task automatic test_misses();
    int index;
    int leaves;
    int eviction;
    int copies [2];

    start_up();

    // 24 rays on one root with a 200-cycle fill latency, cold
    calm_ports();
    fill_latency_lo = 200;
    fill_latency_hi = 200;
    load(CASE_ONE_ROOT, index);
    run_counted(index, 100000);
    check_counters("24 rays on one root");

    // a scene larger than the cache, with random fill latency and
    // back-pressure on every port, twice
    busy_ports(60);
    load(CASE_EVICTION, eviction, 1, -7);
    run_counted(eviction, 1000000);
    enqueue_case(eviction);
    wait_idle(1000000, "eviction again");
    check_counters("eviction");

    // two more copies of the workload in the same sets, with long fills
    // that keep many misses outstanding while the miss port stalls
    for (int k = 0; k < 2; k++)
      load(CASE_WORKLOAD, copies[k], k + 1);
    busy_ports(300);
    miss_ready_pct  = 20;
    fill_latency_lo = 100;
    for (int k = 0; k < 2; k++)
      enqueue_case(copies[k]);
    wait_idle(1000000, "long fills");
    check_counters("long fills");

    // DR-02, leaf-heavy rate: the leaves case leaves more than three records
    // per node test, so the result port, one record a cycle, sets the rate.
    // Five credits a ray and the 40-record queue must keep the port busy.
    calm_ports();
    load(BASIC_CASE[2], leaves);
    run_counted(leaves, 200000);
    recycle = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[leaves] + s % case_launches[leaves], s);
    core_cycles(2000);
    begin
      logic [31:0] tests_begin;
      logic [31:0] tests_end;
      longint      cycle_begin;
      longint      records_begin;
      real         records_per_cycle;
      real         cycles_per_test;
      real         records_per_test;
      reg_read(REG_NODE_TESTS, tests_begin);
      cycle_begin   = req_rise_cycle;
      records_begin = total_records;
      core_cycles(LEAF_WINDOW);
      reg_read(REG_NODE_TESTS, tests_end);
      records_per_cycle = real'(total_records - records_begin) / real'(req_rise_cycle - cycle_begin);
      cycles_per_test   = real'(req_rise_cycle - cycle_begin) / real'(tests_end - tests_begin);
      records_per_test  = real'(total_records - records_begin) / real'(tests_end - tests_begin);
      $display("FIGURE leaf_cycles_per_node_test %.4f", cycles_per_test);
      $display("FIGURE leaf_records_per_cycle %.4f", records_per_cycle);
      note($sformatf("leaf-heavy run: %.3f records per node test, %.4f cycles per node test, %.4f records per cycle",
                     records_per_test, cycles_per_test, records_per_cycle));
      if (records_per_test <= 2.0)
        fail($sformatf("leaf-heavy run has only %.3f records per node test", records_per_test));
      if (records_per_cycle < LEAF_PORT_USE)
        fail($sformatf("leaf-heavy run: the result port carried %.4f records per cycle, expected at least %.2f",
                       records_per_cycle, LEAF_PORT_USE));
    end
    recycle = 1'b0;
    wait_idle(400000, "leaf-heavy drain");
    check_counters("leaf-heavy");
    expect_reg(REG_ERROR, 32'h0, "misses");
    expect_reg(REG_STATUS, STATUS_IDLE, "idle after misses");
  endtask

  // ==========================================================================
  // errors: overflow, parity, busy slot, invalidate, enable, registers
  // ==========================================================================
  task automatic test_errors();
    int          overflow;
    int          overflow_turned;
    int          basic;
    int          root_case;
    logic [31:0] value;
    longint      misses_before;
    longint      window_begin;
    longint      window_end;
    longint      walk_request;
    int          restarts_expected;

    start_up();
    calm_ports();

    // stack overflow: the restart flag and the RESTARTS counter
    load(CASE_OVERFLOW, overflow);
    restarts_expected = 0;
    for (int l = 0; l < case_launches[overflow]; l++)
      restarts_expected += launch_restart[case_first_launch[overflow] + l];
    if (restarts_expected == 0)
      fail("overflow case expects no restart flag");
    run_counted(overflow, 200000);
    load(CASE_OVERFLOW, overflow_turned, 2, 6);
    run_counted(overflow_turned, 200000);
    restarts_expected = 2 * restarts_expected;
    if (count_restarts != restarts_expected)
      fail($sformatf("overflow: %0d restart flags seen, %0d expected", count_restarts, restarts_expected));
    check_counters("overflow");
    expect_reg(REG_ERROR, 32'h0, "overflow");

    // tag parity: every fill under parity_inject leaves a bad tag, so a ray
    // whose line was filled then misses again on every lookup and cannot
    // finish. Once the bit is cleared the refetched lines are good and every
    // ray finishes with exact records.
    load(BASIC_CASE[3], basic);
    reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_PARITY);
    expect_reg(REG_CONTROL, CONTROL_ENABLE | CONTROL_PARITY, "parity_inject set");
    misses_before = count_misses;
    enqueue_case(basic);
    core_cycles(3000);
    reg_read(REG_ERROR, value);
    if (value !== ERROR_PARITY)
      fail($sformatf("ERROR reads %08h after lookups of bad tags, expected %08h", value, ERROR_PARITY));
    if (count_misses - misses_before <= case_nodes[basic])
      fail($sformatf("%0d misses under parity_inject, no line was fetched again", count_misses - misses_before));
    reg_write_word(REG_CONTROL, CONTROL_ENABLE);
    wait_idle(200000, "rays after parity_inject was cleared");

    // bad tags left in other ways still fail on later lookups of their set,
    // so a walk clears them before ERROR is expected to stay 0
    reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
    reg_write_word(REG_ERROR, 32'h0);
    expect_reg(REG_ERROR, ERROR_PARITY, "ERROR after writing 0");
    reg_write_word(REG_ERROR, ERROR_PARITY);
    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing bit 0");
    enqueue_case(basic);
    wait_idle(200000, "refetched lines");
    expect_reg(REG_ERROR, 32'h0, "refetched lines");
    check_counters("parity");

    // launch to a busy slot: accepted, dropped, ERROR[1], no record
    load(CASE_ONE_ROOT, root_case);
    fill_latency_lo = 200;
    fill_latency_hi = 200;
    enqueue(case_first_launch[root_case], 7);
    wait (slot_active[7]);
    core_cycles(20);
    enqueue_busy(case_first_launch[basic], 7);
    wait_idle(100000, "busy slot");
    if (count_busy != 1)
      fail($sformatf("busy-slot launch accepted %0d times", count_busy));
    reg_read(REG_ERROR, value);
    if (value !== ERROR_BUSY)
      fail($sformatf("ERROR reads %08h after a launch to a busy slot, expected %08h", value, ERROR_BUSY));
    reg_write_word(REG_ERROR, ERROR_BUSY);
    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing bit 1");
    check_counters("busy slot");
    calm_ports();

    // invalidate all: launches held during the walk, acknowledge after it,
    // every line fetched again afterwards
    enqueue_case(basic);
    wait_idle(200000, "warm before invalidate");
    accept_log.delete();
    low_beat_log.delete();
    fill_latency_lo = 30;
    fill_latency_hi = 90;
    recycle = 1'b1;
    for (int s = 0; s < 64; s++)
      enqueue(case_first_launch[basic] + s % case_launches[basic], s);
    core_cycles(100);
    reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
    walk_request = req_rise_cycle;
    window_begin = req_rise_cycle + 6;
    window_end   = ack_rise_cycle - 45;
    if (ack_rise_cycle - req_rise_cycle < 128)
      fail($sformatf("invalidate acknowledged %0d cycles after the request, the walk takes 128",
                     ack_rise_cycle - req_rise_cycle));
    foreach (accept_log[i]) begin
      if (accept_log[i] >= window_begin && accept_log[i] <= window_end)
        fail($sformatf("launch accepted at cycle %0d during the invalidate walk (request at %0d, acknowledge at %0d)",
                       accept_log[i], walk_request, ack_rise_cycle));
    end
    foreach (low_beat_log[i]) begin
      if (low_beat_log[i] >= window_begin && low_beat_log[i] <= window_end)
        fail($sformatf("low fill beat taken at cycle %0d during the invalidate walk (request at %0d, acknowledge at %0d)",
                       low_beat_log[i], walk_request, ack_rise_cycle));
    end
    recycle = 1'b0;
    wait_idle(200000, "rays across the walk");
    expect_reg(REG_CONTROL, CONTROL_ENABLE, "CONTROL after the walk");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after the walk");
    enqueue_case(basic);
    wait_idle(200000, "after invalidate");

    // launches are held for the walk's 128 cycles, so a root fetched that
    // late was fetched after the walk
    for (int l = 0; l < case_launches[basic]; l++) begin
      int root;
      root = int'(launch_root[case_first_launch[basic] + l]);
      if (!missed_line.exists(root) || missed_line[root] < walk_request + 128)
        fail($sformatf("root 0x%07h was not fetched again after the invalidate walk", root));
    end
    check_counters("invalidate");

    // CONTROL.enable low holds every launch, rays in flight go on
    enqueue_case(basic);
    core_cycles(30);
    reg_write_word(REG_CONTROL, 32'h0);
    launch_disabled = 1'b1;
    enqueue_case(basic);
    core_cycles(400);
    if (launch_queue.size() == 0)
      fail("the launch queue drained while CONTROL.enable was 0");
    launch_disabled = 1'b0;
    reg_write_word(REG_CONTROL, CONTROL_ENABLE);
    wait_idle(200000, "launches after enable");
    check_counters("enable");

    // read-only and unused indices ignore writes, counters load on a write
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after a write");
    reg_write_word(8'h0A, 32'hFFFF_FFFF);
    expect_reg(8'h0A, 32'h0, "unused index after a write");
    reg_write_word(8'h80, 32'h1234_5678);
    expect_reg(8'h80, 32'h0, "unused index after a write");
    for (int r = REG_LAUNCHES; r <= REG_RESTARTS; r++) begin
      reg_write_word(8'(r), 32'hC0DE_0000 + r);
      expect_reg(8'(r), 32'hC0DE_0000 + r, "counter after a write");
    end
    reg_write_word(REG_COMPLETIONS, 32'hFFFF_FFFF);
    enqueue(case_first_launch[basic], 3);
    wait_idle(20000, "counter wrap");
    expect_reg(REG_COMPLETIONS, 32'h0, "COMPLETIONS after wrapping");
    expect_reg(REG_ERROR, 32'h0, "end of errors");
  endtask

  // ==========================================================================
  // core_reset: core reset in traffic, across launches, misses and fills
  // ==========================================================================
  localparam int FILL_SWEEP      = 16;
  localparam int TRANSFER_DELAYS = 4;
  localparam int OFFER_EDGES     = 3;
  localparam int TRAFFIC_RESETS  = 12;
  localparam int FIRST_SLOT      = 40;

  // Checks the port outputs at the edge where the last core reset took effect
  task automatic check_reset_effect(input int checks_before, input string what);
    if (reset_effect_checks != checks_before + 1)
      fail($sformatf("%s: %0d reset edges checked, expected one", what, reset_effect_checks - checks_before));
    else if (effect_outputs != 4'b0000)
      fail($sformatf("%s: ray_ready %b fill_ready %b res_valid %b miss_valid %b at the edge where the reset takes effect",
                     what, effect_outputs[3], effect_outputs[2], effect_outputs[1], effect_outputs[0]));
  endtask

  task automatic test_core_reset();
    int          index;
    int          short_case;
    int          launch;
    logic [31:0] value;
    longint      mark;
    bit          ok;

    start_up();
    calm_ports();
    fill_latency_lo = 10;
    fill_latency_hi = 30;
    load(CASE_WORKLOAD, index);
    load(BASIC_CASE[1], short_case);

    // mid-traffic reset at the minimum length, with a register read and a
    // launch waiting for the first cycle after it
    enqueue_case(index);
    core_cycles(300);
    if (active_rays == 0)
      fail("no ray in flight at the mid-traffic reset");
    core_reset_assert(4);
    enqueue(case_first_launch[short_case], 0);
    reg_issue(1'b0, REG_CONTROL, '0);
    @(core_released);
    reg_finish(value, ok);
    if (!ok || value !== CONTROL_ENABLE)
      fail($sformatf("CONTROL read across a core reset returned %08h", value));

    wait_idle(20000, "launch in the first cycle after a core reset");
    reg_read(REG_LAUNCHES, value);
    if (value !== 32'h1)
      fail($sformatf("LAUNCHES reads %0d after one launch since the core reset", value));

    // a request raised right after a reset ends waits for the walk
    core_reset_assert(4);
    @(core_released);
    reg_issue(1'b0, REG_ERROR, '0);
    reg_finish(value, ok);
    if (!ok || value !== 32'h0)
      fail($sformatf("ERROR read right after a core reset returned %08h", value));

    // a longer reset with a launch held on the port throughout
    enqueue_case(index);
    core_cycles(500);
    launch_in_reset = 1'b1;
    core_reset_assert(20);
    enqueue(case_first_launch[short_case] + 1, 1);
    @(core_released);
    launch_in_reset = 1'b0;
    wait_idle(20000, "launch held through a core reset");
    check_reset_values_but_traffic("after a held launch");

    // A launch is transferred at E0 and a second one, to another slot, is
    // offered from E1, E2 or E3 on and held until the release. The reset
    // falls delay cycles after E0 and lasts four edges. The held launch may
    // be taken before the reset takes effect, and neither launch may give a
    // record.
    calm_ports();
    for (int delay = 0; delay < TRANSFER_DELAYS; delay++) begin
      for (int offer = 1; offer <= OFFER_EDGES; offer++) begin
        string  what;
        int     first;
        int     held;
        int     first_slot;
        int     checks_before;
        longint lost_before;

        what          = $sformatf("launch offered at E%0d and held across a core reset %0d cycles after E0",
                                  offer, delay);
        first         = case_first_launch[short_case];
        held          = first + 1;
        first_slot    = FIRST_SLOT + 2 * (delay * OFFER_EDGES + offer - 1);
        checks_before = reset_effect_checks;
        lost_before   = launches_lost;
        launch_accept[held] = -1;
        wait_ready(400, what);

        launch_across_reset     = 1'b1;
        core_reset_after_len    = 4;
        core_reset_after_launch = delay;
        enqueue(first, first_slot);
        if (offer == 1)
          enqueue(held, first_slot + 1);
        wait (core_reset_after_launch < 0);
        if (offer > 1) begin
          repeat (offer - 1) @(negedge core_clk);
          enqueue(held, first_slot + 1);
        end
        wait (core_reset_countdown < 0 && !core_reset_driven);
        if (launch_accept[first] + delay != core_reset_cycle)
          fail($sformatf("%s: first launch taken at cycle %0d, reset at %0d", what, launch_accept[first],
                         core_reset_cycle));
        @(core_released);
        launch_across_reset = 1'b0;
        check_reset_effect(checks_before, what);
        if (launches_lost != lost_before)
          note($sformatf("%s: low edges from cycle %0d, held launch taken at low edge %0d", what,
                         core_reset_cycle + 1, lost_launch_edge));
        else if (launch_accept[held] >= 0)
          note($sformatf("%s: low edges from cycle %0d, held launch taken at cycle %0d", what,
                         core_reset_cycle + 1, launch_accept[held]));
        else
          note($sformatf("%s: low edges from cycle %0d, held launch withdrawn at the release", what,
                         core_reset_cycle + 1));

        // recovery, and no record from either launch
        wait_ready(READY_AFTER + 1, what);
        core_cycles(150);
        expect_reg(REG_LAUNCHES, 32'h0, what);
        expect_reg(REG_ERROR, 32'h0, what);

        // both slots take new rays
        enqueue(first + 2, first_slot);
        enqueue(first + 3, first_slot + 1);
        wait_idle(20000, what);
      end
    end
    check_counters("launches held across core resets");

    // The same in traffic, with records and misses in flight. Each reset
    // falls 0 to 7 cycles after a launch transfer. Rounds go on, up to
    // three times the count, until a record and a miss have both been
    // offered at a third low edge.
    last_grace_outputs = '0;
    for (int round = 0; round < TRAFFIC_RESETS || (last_grace_outputs[1:0] != 2'b11 && round < 3 * TRAFFIC_RESETS);
         round++) begin
      string what;
      int    checks_before;

      what          = $sformatf("core reset in traffic, round %0d", round);
      checks_before = reset_effect_checks;
      busy_ports(40);
      res_ready_pct  = 20;
      miss_ready_pct = 20;
      enqueue_case(index);
      core_cycles($urandom_range(400, 100));
      if (active_rays == 0)
        fail({what, ": no ray in flight"});

      launch_across_reset     = 1'b1;
      core_reset_after_len    = 4;
      core_reset_after_launch = $urandom_range(7, 0);
      wait (core_reset_after_launch < 0 && core_reset_countdown < 0);
      @(core_released);
      launch_across_reset = 1'b0;
      check_reset_effect(checks_before, what);
      wait_ready(READY_AFTER + 1, what);
    end
    note($sformatf("outputs high at a third low edge in traffic: ray_ready %b fill_ready %b res_valid %b miss_valid %b",
                   last_grace_outputs[3], last_grace_outputs[2], last_grace_outputs[1], last_grace_outputs[0]));
    if (last_grace_outputs[1:0] != 2'b11)
      fail("no record or miss was offered at the third low edge of a reset in traffic");
    calm_ports();
    enqueue_case(short_case);
    wait_idle(50000, "after the resets in traffic");
    check_reset_values_but_traffic("after the resets in traffic");

    // reset in each cycle of a pending miss and of a two-beat fill, with
    // and without a gap between the beats (protocol case P1); after it the
    // case must run exactly, cold with one miss per line, then warm
    for (int variant = 0; variant < 3; variant++) begin
      for (int k = 0; k < FILL_SWEEP; k++) begin
        string what;
        what = $sformatf("a reset %0d cycles into a %s", k,
                         variant == 0 ? "pending miss" : variant == 1 ? "fill" : "fill with a gap between beats");
        calm_ports();
        fill_latency_lo = 6;
        fill_latency_hi = 6;
        fill_high_delay = (variant == 2) ? 3 : 0;
        if (variant == 0)
          miss_ready_pct = 0;
        core_reset(4);
        wait_ready(400, "fill sweep");
        mark = cycle;
        enqueue(case_first_launch[short_case], 5);
        if (variant == 0)
          wait (miss_valid === 1'b1 && cycle > mark);
        else
          wait (last_miss_cycle > mark);
        core_cycles(k);
        core_reset(4);
        calm_ports();
        wait_ready(400, "fill sweep");
        miss_count.delete();
        enqueue_case(short_case);
        wait_idle(50000, {"cold run after ", what});
        check_single_misses({"cold run after ", what});
        enqueue_case(short_case);
        wait_idle(50000, {"warm run after ", what});
        check_counters({"fill sweep, ", what});
      end
    end
    fill_high_delay = 0;

    // core reset while an invalidate write waits for its walk: the write is
    // acknowledged once, after the reset's own walk, on the reset values
    calm_ports();
    for (int k = 0; k < 160; k += 8) begin
      enqueue_case(short_case);
      core_reset_after_len = 4;
      core_reset_after_req = k;
      reg_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE, value, ok);
      if (!ok)
        fail($sformatf("invalidate write cut by a core reset %0d cycles in did not complete", k));
      wait (core_reset_after_req < 0 && core_reset_countdown < 0 && core_reset_driven);
      wait_ready(400, "core reset in an invalidate walk");
      expect_reg(REG_CONTROL, CONTROL_ENABLE, $sformatf("core reset %0d cycles into an invalidate walk", k));
      enqueue_case(short_case);
      wait_idle(50000, $sformatf("core reset %0d cycles into an invalidate walk", k));
      check_counters($sformatf("core reset %0d cycles into an invalidate walk", k));
    end

    // mid-traffic reset, then a launch on every one of the 256 slots
    busy_ports(40);
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[index] + s % case_launches[index], s);
    core_cycles(700);
    core_reset(4);
    wait_ready(400, "all slots");
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[index] + (s + 7) % case_launches[index], s);
    wait_idle(400000, "all 256 slots after a core reset");
    reg_read(REG_ERROR, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR reads %08h after launches to all 256 slots", value));
    check_counters("all 256 slots");
  endtask

  // In a cold cache whose case has one line per set nothing is evicted,
  // so every line is fetched exactly once
  task automatic check_single_misses(input string what);
    foreach (miss_count[line]) begin
      if (miss_count[line] != 1)
        fail($sformatf("%s: line 0x%07h fetched %0d times", what, line, miss_count[line]));
    end
  endtask

  task automatic check_reset_values_but_traffic(input string what);
    expect_reg(REG_CONTROL, CONTROL_ENABLE, what);
    expect_reg(REG_ERROR, 32'h0, what);
    check_counters(what);
  endtask

  // ==========================================================================
  // reg_reset: resets across register transfers
  // ==========================================================================
  localparam logic [31:0] OLD_WORD   = 32'hA5C3_5A3C;
  localparam logic [31:0] NEW_WORD   = 32'h1234_5678;
  localparam logic [31:0] OTHER_WORD = 32'h0F0F_3C3C;

  // Abandoned accesses: the access asked for, and the fields that the
  // requester lets go to when the cfg reset falls
  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        released_write;
    logic [7:0]  released_address;
    logic [31:0] released_wdata;
  } abandon_t;

  localparam int       ABANDON_OFFSETS = 4;
  localparam int       ABANDON_CASES   = 8;
  localparam int       BUSY_SLOT       = 9;
  localparam abandon_t ABANDON [ABANDON_CASES] = '{
    '{1'b0, REG_ID,       32'h0,                           1'b1, REG_CONTROL,  32'h0},
    '{1'b0, REG_ID,       32'h0,                           1'b1, REG_ERROR,    32'hFFFF_FFFF},
    '{1'b0, REG_ID,       32'h0,                           1'b1, REG_RESTARTS, NEW_WORD},
    '{1'b1, REG_CONTROL,  CONTROL_ENABLE | CONTROL_PARITY, 1'b1, REG_CONTROL,  32'h0},
    '{1'b1, REG_RESTARTS, NEW_WORD,                        1'b1, REG_CONTROL,  32'h0},
    '{1'b1, REG_RESTARTS, NEW_WORD,                        1'b1, REG_HITS,     NEW_WORD},
    '{1'b1, REG_RESTARTS, NEW_WORD,                        1'b1, REG_RESTARTS, 32'h0},
    '{1'b1, REG_ERROR,    32'h0,                           1'b1, REG_ERROR,    32'hFFFF_FFFF}
  };

  // Registers that these accesses can reach, with the values set before each
  localparam int          WATCHED_COUNT = 4;
  localparam logic [7:0]  WATCHED       [WATCHED_COUNT] = '{REG_CONTROL, REG_ERROR, REG_RESTARTS, REG_HITS};
  localparam logic [31:0] WATCHED_START [WATCHED_COUNT] = '{CONTROL_ENABLE, ERROR_BUSY, OLD_WORD, OTHER_WORD};

  function automatic logic [31:0] after_write(input logic [7:0] address, input logic [31:0] value,
                                              input abandon_t access);
    if (!access.write || access.address != address)
      return value;
    case (address)
      REG_CONTROL: return access.data & (CONTROL_ENABLE | CONTROL_PARITY);
      REG_ERROR:   return value & ~access.data;
      default:     return access.data;
    endcase
  endfunction

  function automatic string access_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // ERROR[1] from a launch to a busy slot
  task automatic set_busy_error(input int launch);
    fill_latency_lo = 100;
    fill_latency_hi = 100;
    enqueue(launch, BUSY_SLOT);
    wait (slot_active[BUSY_SLOT]);
    enqueue_busy(launch + 1, BUSY_SLOT);
    wait_idle(20000, "launch to a busy slot");
    calm_ports();
  endtask

  // Abandoned accesses at one clock ratio. The cfg reset lasts length cfg
  // edges, and rate names the ratio in the messages.
  task automatic abandon_sweep(input int short_case, input int length, input string rate);
    logic [31:0] seen [WATCHED_COUNT];
    int          performed;
    int          changing;

    foreach (WATCHED[i])
      reg_read(WATCHED[i], seen[i]);
    for (int offset = 0; offset < ABANDON_OFFSETS; offset++) begin
      performed = 0;
      changing  = 0;
      for (int c = 0; c < ABANDON_CASES; c++) begin
        abandon_t    access;
        logic [31:0] unchanged [WATCHED_COUNT];
        logic [31:0] written   [WATCHED_COUNT];
        bit          as_unchanged;
        bit          as_written;
        bit          changes;
        string       what;

        // watched registers back to their start values, ERROR first
        // because the launches that set ERROR[1] count in HITS
        foreach (WATCHED[i]) begin
          if (WATCHED[i] != REG_ERROR || seen[i] === WATCHED_START[i])
            continue;
          if (seen[i] & ~ERROR_BUSY)
            reg_write_word(REG_ERROR, seen[i] & ~ERROR_BUSY);
          if (!(seen[i] & ERROR_BUSY)) begin
            set_busy_error(case_first_launch[short_case]);
            foreach (WATCHED[j])
              reg_read(WATCHED[j], seen[j]);
          end
          expect_reg(REG_ERROR, ERROR_BUSY, "start of an abandoned access");
          seen[i] = ERROR_BUSY;
        end
        foreach (WATCHED[i]) begin
          if (seen[i] !== WATCHED_START[i]) begin
            reg_write_word(WATCHED[i], WATCHED_START[i]);
            expect_reg(WATCHED[i], WATCHED_START[i], "start of an abandoned access");
            seen[i] = WATCHED_START[i];
          end
        end

        access = ABANDON[c];
        what   = $sformatf("%s%s of index 0x%02h abandoned %0d core cycles after it was taken, fields let go to a %s of 0x%02h",
                           rate, access_kind(access.write), access.address, offset,
                           access_kind(access.released_write), access.released_address);
        reg_abandon(access.write, access.address, access.data, offset,
                    access.released_write, access.released_address, access.released_wdata, length);

        // Any mix of the two field sets writes at one of the two
        // addresses, so only those registers are read back.
        as_unchanged = 1'b1;
        as_written   = 1'b1;
        changes      = 1'b0;
        foreach (WATCHED[i]) begin
          if (WATCHED[i] == access.address || WATCHED[i] == access.released_address)
            reg_read(WATCHED[i], seen[i]);
          unchanged[i] = WATCHED_START[i];
          written[i]   = after_write(WATCHED[i], WATCHED_START[i], access);
          as_unchanged = as_unchanged && seen[i] === unchanged[i];
          as_written   = as_written && seen[i] === written[i];
          changes      = changes || written[i] != unchanged[i];
        end
        if (changes)
          changing = changing + 1;
        if (changes && as_written)
          performed = performed + 1;
        if (!as_unchanged && !as_written)
          fail($sformatf("%s: CONTROL %08h ERROR %08h RESTARTS %08h HITS %08h, expected %08h %08h %08h %08h or %08h %08h %08h %08h",
                         what, seen[0], seen[1], seen[2], seen[3], unchanged[0], unchanged[1], unchanged[2],
                         unchanged[3], written[0], written[1], written[2], written[3]));
      end
      note($sformatf("%sabandoned %0d core cycles after the request was taken: %0d of %0d writes performed",
                     rate, offset, performed, changing));
    end

    reg_write_word(REG_CONTROL, CONTROL_ENABLE);
    reg_write_word(REG_ERROR, ERROR_BUSY | ERROR_PARITY);
    expect_reg(REG_CONTROL, CONTROL_ENABLE, "after the abandoned accesses");
    expect_reg(REG_ERROR, 32'h0, "after the abandoned accesses");
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    bit          ok;
    longint      start;
    int          span_core;
    int          span_cfg;
    int          short_case;
    longint      write_ack;

    start_up();
    check_reset_values("after reset");
    calm_ports();
    load(BASIC_CASE[1], short_case);

    // length of one handshake, in both clocks
    start = cycle;
    begin
      longint cfg_start;
      cfg_start = cfg_cycle;
      reg_read(REG_ID, value);
      span_core = int'(cycle - start) + 4;
      span_cfg  = int'(cfg_cycle - cfg_start) + 2;
    end
    note($sformatf("a register read takes %0d core cycles, %0d cfg cycles", span_core, span_cfg));

    // core reset alone in each core cycle of a read and of a write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < span_core; k++) begin
        reg_write_word(REG_RESTARTS, OLD_WORD);
        core_reset_after_len = 4;
        core_reset_after_req = k;
        reg_access(write[0], REG_RESTARTS, NEW_WORD, value, ok);
        write_ack = ack_rise_cycle;
        if (!ok)
          fail($sformatf("register access cut by a core reset %0d cycles in", k));
        if (!write && value !== OLD_WORD && value !== 32'h0)
          fail($sformatf("read cut by a core reset %0d cycles in returned %08h, expected %08h or 0",
                         k, value, OLD_WORD));
        wait (core_reset_after_req < 0 && core_reset_countdown < 0 && core_reset_driven);
        reg_read(REG_RESTARTS, value);
        if (write && core_reset_cycle > write_ack && value !== 32'h0)
          fail($sformatf("write acknowledged before a core reset %0d cycles in survived it: RESTARTS %08h",
                         k, value));
        else if (write && value !== 32'h0 && value !== NEW_WORD)
          fail($sformatf("write cut by a core reset %0d cycles in left RESTARTS at %08h", k, value));
        else if (!write && value !== 32'h0)
          fail($sformatf("RESTARTS reads %08h after a core reset %0d cycles into a read", value, k));
        expect_reg(REG_CONTROL, CONTROL_ENABLE, $sformatf("core reset %0d cycles into a transfer", k));
      end
    end
    wait_ready(400, "after the core reset sweep");

    // cfg reset alone, then both together, in each cfg cycle of a transfer;
    // the next access is made in the first cfg cycle after the reset
    for (int both = 0; both < 2; both++) begin
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k < span_cfg; k++) begin
          logic [31:0] expect_low;
          reg_write_word(REG_RESTARTS, OLD_WORD);
          cfg_reset_after_len = 4;
          cfg_reset_both      = both[0];
          cfg_reset_after_req = k;
          reg_access(write[0], REG_RESTARTS, NEW_WORD, value, ok);
          if (ok && !write && value !== OLD_WORD && value !== 32'h0)
            fail($sformatf("read cut by a %s reset %0d cfg cycles in returned %08h",
                           both ? "cfg and core" : "cfg", k, value));
          wait (cfg_reset_after_req < 0 && cfg_reset_countdown < 0 && !cfg_reset_driven);
          reg_access(1'b0, REG_RESTARTS, '0, value, ok);
          if (!ok)
            fail($sformatf("read in the first cycle after a cfg reset did not complete (reset %0d in)", k));
          if (both) begin
            if (value !== 32'h0)
              fail($sformatf("RESTARTS reads %08h after both resets %0d cfg cycles into a %s",
                             value, k, write ? "write" : "read"));
          end else if (write) begin
            if (value !== OLD_WORD && value !== NEW_WORD)
              fail($sformatf("RESTARTS reads %08h after a cfg reset %0d cfg cycles into a write", value, k));
          end else if (value !== OLD_WORD) begin
            fail($sformatf("RESTARTS reads %08h after a cfg reset %0d cfg cycles into a read, expected %08h",
                           value, k, OLD_WORD));
          end
          if (both) begin
            wait (core_reset_driven);
            check_reset_values($sformatf("both resets %0d cfg cycles in", k));
          end
        end
      end
    end

    // An access is abandoned by a cfg reset 0 to 3 core cycles after the
    // cfg_clk edge that takes it, while the requester drops reg_req and
    // lets its fields go. The watched registers must then read as if the
    // access had been performed as asked or not at all.
    abandon_sweep(short_case, 4, "");


    // a cfg reset in traffic leaves the rays alone
    wait_ready(400, "before the cfg reset in traffic");
    reg_write_word(REG_RESTARTS, 32'h0);
    busy_ports(30);
    enqueue_case(short_case);
    enqueue_case(short_case);
    core_cycles(60);
    cfg_reset(4);
    wait_idle(100000, "cfg reset in traffic");
    check_counters("cfg reset in traffic");
  endtask

  // ==========================================================================
  // resets: each reset at its minimum length, alone and together
  // ==========================================================================
  // Both resets are low from time 0, so a request of n edges from the start
  // holds the reset for n + 1 sampling edges, and one made later for n.
  localparam int CORE_RESET_MIN = 4;
  localparam int CFG_RESET_MIN  = 4;
  localparam int RESET_ROUNDS   = 9;

  // Power-up at the minimum lengths, in an order that the seed picks. Every
  // flip-flop and memory starts from what the simulator gives it, which is
  // random in the gate-level runs. While the core is not yet in reset its
  // ports are not judged.
  task automatic start_minimum(input int order);
    case (order)
      0: begin
        note("start-up: both resets from time 0");
        core_reset_request = CORE_RESET_MIN - 1;
        cfg_reset_request  = CFG_RESET_MIN - 1;
      end
      1: begin
        note("start-up: cfg reset alone, then core reset alone");
        core_rst_n        = 1'b1;
        cfg_reset_request = CFG_RESET_MIN - 1;
        wait (cfg_reset_request == 0 && cfg_reset_driven);
        core_cycles(20);
        core_reset_request = CORE_RESET_MIN;
      end
      default: begin
        note("start-up: cfg reset from time 0, core reset inside it");
        core_rst_n        = 1'b1;
        cfg_reset_request = CFG_RESET_MIN - 1;
        core_cycles(10);
        core_reset_request = CORE_RESET_MIN;
      end
    endcase
    wait (core_reset_request == 0 && cfg_reset_request == 0);
    wait (core_reset_driven && cfg_reset_driven);
    $asserton;
    wait_ready(READY_AFTER + 10, "start-up at the minimum lengths");
  endtask

  task automatic test_resets();
    int          traffic;
    int          short_case;
    int          span_core;
    int          span_cfg;
    logic [31:0] value;
    bit          ok;

    start_minimum(seed % 3);
    check_reset_values("after the start-up at the minimum lengths");
    calm_ports();
    load(CASE_WORKLOAD, traffic);
    load(BASIC_CASE[1], short_case);
    run_counted(short_case, 100000);

    // length of one register read, in both clocks
    begin
      longint start;
      longint cfg_start;
      start     = cycle;
      cfg_start = cfg_cycle;
      reg_read(REG_ID, value);
      span_core = int'(cycle - start) + 4;
      span_cfg  = int'(cfg_cycle - cfg_start) + 2;
    end

    // In each round one reset, or both with a random skew, is asserted for
    // its minimum length at a random point of a register transfer, with
    // launches, records, misses and fills under way. A launch and a register
    // read wait for the first cycle after the reset ends.
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      int    kind;
      bit    write;
      string what;
      kind  = round % 3;
      write = $urandom_range(1, 0);
      what  = $sformatf("round %0d, %s reset %s", round,
                        kind == 0 ? "core" : kind == 1 ? "cfg" : "both", write ? "in a write" : "in a read");
      busy_ports(60);
      enqueue_case(traffic);
      core_cycles($urandom_range(600, 100));
      if (active_rays == 0)
        fail({what, ": no ray in flight"});
      if (kind == 0) begin
        core_reset_after_len = CORE_RESET_MIN;
        core_reset_after_req = $urandom_range(span_core, 0);
      end else begin
        cfg_reset_after_len = CFG_RESET_MIN;
        cfg_reset_after_req = $urandom_range(span_cfg, 0);
        cfg_reset_both      = kind == 2;
      end

      // writes go to an index without a register, so a write cut by a cfg
      // reset leaves nothing behind whether or not it was performed; a
      // launch waits on the port from the core reset's first edge on
      fork
        begin
          reg_access(write, write ? 8'h0A : REG_ID, 32'hFFFF_FFFF, value, ok);
          if (kind == 0 && !ok)
            fail({what, ": access not completed"});
          if (ok && !write && value !== ID_VALUE)
            fail($sformatf("%s: ID read %08h", what, value));
        end
        if (kind != 1) begin
          longint earlier;
          earlier = core_reset_cycle;
          wait (core_reset_cycle != earlier);
          calm_ports();
          enqueue(case_first_launch[short_case], 0);
          @(core_released);
        end
      join

      // a register read in the first cfg cycle after the cfg reset
      if (kind != 0) begin
        wait (cfg_reset_after_req < 0 && cfg_reset_countdown < 0 && (!cfg_reset_driven || cfg_reset_remaining == 0));
        reg_access(1'b0, REG_ID, '0, value, ok);
        if (!ok || value !== ID_VALUE)
          fail($sformatf("%s: ID read after the cfg reset returned %08h", what, value));
      end

      // a register read in the first cycle after a core reset, in traffic
      if (kind != 1) begin
        busy_ports(60);
        enqueue_case(traffic);
        core_cycles($urandom_range(300, 50));
        core_reset_assert(CORE_RESET_MIN);
        @(core_released);
        reg_issue(1'b0, REG_CONTROL, '0);
        reg_finish(value, ok);
        if (!ok || value !== CONTROL_ENABLE)
          fail($sformatf("%s: CONTROL read in the first cycle after a core reset returned %08h", what, value));
      end

      calm_ports();
      wait_idle(400000, what);
      check_counters(what);
      expect_reg(REG_ERROR, 32'h0, what);
      if (kind != 1)
        expect_reg(REG_CONTROL, CONTROL_ENABLE, what);
    end
    run_counted(short_case, 100000);
    check_counters("resets");
  endtask

  // ==========================================================================
  // protocol: directed cases of the protocol models, seen from the ports
  // ==========================================================================
  // Lines of one_node copies moved by multiples of 2^20 share one bank and
  // set, which gives up to five lines competing for four ways.
  localparam int SET_LINES = 5;

  task automatic cold_start();
    calm_ports();
    core_reset(4);
    wait_ready(400, "cold start");
    miss_count.delete();
  endtask

  // A one-node ray takes five credits and leaves two records, so with
  // res_ready low rays enter until fewer than five of the 40 credits are
  // free: 18 to 20 node tests. Credits lost on kills stop them sooner.
  task automatic check_queue_fills(input int index, input string what);
    logic [31:0] tests_before;
    logic [31:0] tests_after;
    wait_idle(100000, what);
    reg_read(REG_NODE_TESTS, tests_before);
    res_ready_pct = 0;
    for (int s = 0; s < 40; s++)
      enqueue(case_first_launch[index], 60 + s);
    core_cycles(1500);
    reg_read(REG_NODE_TESTS, tests_after);
    res_ready_pct = 100;
    if (tests_after - tests_before < 18 || tests_after - tests_before > 20)
      fail($sformatf("%s: %0d one-node tests while res_ready was low, the 40-record queue takes 18 to 20",
                     what, tests_after - tests_before));
    wait_idle(100000, what);
  endtask

  task automatic test_protocol();
    int          basic;
    int          shared;
    int          leaves;
    int          other_set;
    int          other_bank [SET_LINES];
    int          chain;
    int          all_sets;
    int          line [SET_LINES];
    int          first;
    int          root;
    longint      beats;
    longint      mark;

    start_up();
    calm_ports();
    load(BASIC_CASE[3], basic);
    load(CASE_ONE_ROOT, shared);
    load(BASIC_CASE[2], leaves);
    for (int k = 0; k < SET_LINES; k++)
      load(CASE_ONE_NODE, line[k]);
    load_case(CASE_ONE_NODE, case_offset(case_count) + 2, other_set);
    for (int k = 0; k < SET_LINES; k++)
      load_case(CASE_ONE_NODE, case_offset(case_count) + 1, other_bank[k]);
    load($sformatf("%s_%0d", CASE_CHAIN, 7), chain);
    first = case_first_launch[basic];

    // P2: three rays on one root back to back into a cold cache, then all
    // 24; the shared root is fetched once
    root = int'(launch_root[case_first_launch[shared]]);
    for (int group = 0; group < 2; group++) begin
      cold_start();
      for (int l = 0; l < (group ? 24 : 3); l++)
        enqueue(case_first_launch[shared] + l, -1);
      wait_idle(50000, "rays on one root, cold");
      if (!miss_count.exists(root) || miss_count[root] != 1)
        fail($sformatf("shared root 0x%07h fetched %0d times for %0d rays", root,
                       miss_count.exists(root) ? miss_count[root] : 0, group ? 24 : 3));
    end

    // cold groups again and again with no reset between them, only walks,
    // so a credit lost on a killed ray adds up until nothing can issue
    for (int round = 0; round < 12; round++) begin
      reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
      miss_count.delete();
      for (int l = 0; l < 3; l++)
        enqueue(case_first_launch[shared] + l, -1);
      wait_idle(20000, $sformatf("cold group of three after walk %0d", round));
      if (!miss_count.exists(root) || miss_count[root] != 1)
        fail($sformatf("shared root 0x%07h fetched %0d times after walk %0d", root,
                       miss_count.exists(root) ? miss_count[root] : 0, round));
    end

    // a group of three walking a cold chain: at every node the second ray
    // enters before the miss is known and is killed in cycle 1, the first
    // in cycle 3, and both return their credits; walks between the rounds
    // keep the credits from being restored by a reset
    for (int round = 0; round < 4; round++) begin
      reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
      miss_count.delete();
      launch_parity = 0;
      parity_once   = 1'b1;
      for (int r = 0; r < 3; r++)
        enqueue(case_first_launch[chain], 20 + r);
      wait_idle(20000, $sformatf("cold group on a chain, round %0d", round));
      check_single_misses($sformatf("cold group on a chain, round %0d", round));
    end

    // the result queue still takes 40 records after all those kills
    check_queue_fills(line[0], "after the cold groups");

    // P5, P7 and the review's insert after issue: a second ray on the same
    // root a few cycles after the first, cold and warm; two different rays
    // a few cycles apart meet their pushes and stack reads on either parity
    for (int cold = 0; cold < 2; cold++) begin
      for (int gap = 0; gap < 18; gap++) begin
        if (cold)
          cold_start();
        enqueue(first, 0);
        wait (slot_active[0]);
        core_cycles(gap);
        enqueue(first, 1);
        wait_idle(20000, $sformatf("same root, %0d cycles apart", gap));
        if (cold && miss_count[int'(launch_root[first])] != 1)
          fail($sformatf("same root %0d cycles apart: root fetched %0d times", gap,
                         miss_count[int'(launch_root[first])]));
        enqueue(first + 1, 2);
        wait (slot_active[2]);
        core_cycles(gap);
        enqueue(first + 2, 3);
        wait_idle(20000, $sformatf("two rays, %0d cycles apart", gap));
      end
    end
    check_counters("pairs");

    // P3: lines A, B, C of one set, then X of another set, which moves the
    // replacement pointer, then D and E of the first set, all cold. A to D
    // become ready while no ray can issue (the result queue is full and
    // res_ready low), so the fifth line's fill must wait for one of them.
    cold_start();
    enqueue_case(leaves);
    wait_idle(100000, "leaves, warm-up");
    miss_count.delete();
    fill_latency_lo = 300;
    fill_latency_hi = 300;
    mark = count_misses;
    for (int k = 0; k < SET_LINES; k++) begin
      if (k == 3) begin
        enqueue(case_first_launch[other_set], 99);
        wait (count_misses == mark + k + 1);
      end
      enqueue(case_first_launch[line[k]], 100 + k);
      wait (count_misses == mark + k + 1 + (k >= 3));
    end
    res_ready_pct = 0;
    enqueue_case(leaves);
    beats = fill_beats;
    wait (fill_beats == beats + 2 * SET_LINES);
    beats = fill_beats;
    for (int c = 0; c < 400; c++) begin
      @(posedge core_clk);
      if (fill_ready === 1'b1) begin
        fail("fill_ready rose while all four ways of the set were needed by ready entries");
        break;
      end
    end
    if (fill_beats != beats)
      fail("the fifth line's fill was taken while all four ways were needed");
    if (l2_addr.size() == 0 || !fill_valid)
      fail("no fill was offered while all four ways were needed");
    // an invalidate walk now sends the ready entries back to waiting, so
    // A to D and X are looked up and fetched again; E's fill was owed from
    // before the walk and is taken after it
    reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
    res_ready_pct = 100;
    wait_idle(100000, "five lines of one set");
    for (int k = 0; k <= SET_LINES; k++) begin
      int address;
      int fetches;
      address = int'(launch_root[case_first_launch[k == SET_LINES ? other_set : line[k]]]);
      fetches = (k == SET_LINES - 1) ? 1 : 2;
      if (!miss_count.exists(address) || miss_count[address] != fetches)
        fail($sformatf("line 0x%07h of the full set fetched %0d times, expected %0d", address,
                       miss_count.exists(address) ? miss_count[address] : 0, fetches));
    end

    // P7: two rays on one root stream, and a third joins a few cycles later
    for (int gap = 0; gap < 12; gap++) begin
      enqueue(first, 0);
      enqueue(first, 1);
      wait (slot_active[1]);
      core_cycles(gap);
      enqueue(first, 2);
      wait_idle(20000, $sformatf("third ray %0d cycles after a pair", gap));
    end

    // P8: A decided alone, B in the next slot, then more rays to A merging
    // a few cycles apart around A's lookup result
    for (int gap = 0; gap < 8; gap++) begin
      enqueue(case_first_launch[line[0]], 130);
      wait (slot_active[130]);
      enqueue(case_first_launch[line[1]], 131);
      wait (slot_active[131]);
      core_cycles(gap);
      for (int r = 0; r < 3; r++)
        enqueue(case_first_launch[line[0]], 132 + r);
      wait_idle(20000, $sformatf("rays to A %0d cycles after A and B", gap));
    end

    // victim choice: from a cold cache, five lines of one set filled one
    // after another take ways 0 to 3 as first invalid ways, and the fifth
    // replaces the way under the shared pointer, which has moved past way
    // 3 to way 0. A must be fetched again and D must still hit. Both banks.
    for (int bank = 0; bank < 2; bank++) begin
      cold_start();
      for (int k = 0; k < SET_LINES; k++) begin
        enqueue(case_first_launch[bank ? other_bank[k] : line[k]], 140 + k);
        wait_idle(20000, "filling one set");
      end
      miss_count.delete();
      enqueue(case_first_launch[bank ? other_bank[3] : line[3]], 150);
      wait_idle(20000, "line D after the fifth fill");
      enqueue(case_first_launch[bank ? other_bank[0] : line[0]], 151);
      wait_idle(20000, "line A after the fifth fill");
      begin
        int line_a;
        int line_d;
        line_a = int'(launch_root[case_first_launch[bank ? other_bank[0] : line[0]]]);
        line_d = int'(launch_root[case_first_launch[bank ? other_bank[3] : line[3]]]);
        if (miss_count.exists(line_d))
          fail($sformatf("bank %0d: line D (0x%07h, way 3) was replaced by the fifth line of its set", bank, line_d));
        if (!miss_count.exists(line_a))
          fail($sformatf("bank %0d: line A (0x%07h, way 0 under the pointer) still hit after the fifth line of its set",
                         bank, line_a));
      end
    end

    // P6: a ray to A while a fill for a fifth line of A's set, whose victim
    // may be A's way, arrives a few cycles before or after A's decision
    for (int offset = -8; offset <= 8; offset++) begin
      cold_start();
      for (int k = 0; k < SET_LINES - 1; k++)
        enqueue(case_first_launch[line[k]], 100 + k);
      wait_idle(20000, "four lines of one set");
      fill_latency_lo = 20;
      fill_latency_hi = 20;
      mark = cycle;
      enqueue(case_first_launch[line[SET_LINES - 1]], 110);
      wait (last_miss_cycle > mark);
      core_cycles(20 - 6 + offset);
      for (int k = 0; k < SET_LINES - 1; k++)
        enqueue(case_first_launch[line[k]], 120 + k);
      wait_idle(20000, $sformatf("fill meeting a decision at offset %0d", offset));
      for (int k = 0; k < SET_LINES - 1; k++)
        enqueue(case_first_launch[line[k]], 120 + k);
      wait_idle(20000, $sformatf("lines of the set after offset %0d", offset));
    end

    // Victim choice in every valid-bit row: in each bank and set of a cold
    // cache two lines are filled one after the other, with no other set
    // written between them, and the first is read again. The set holds
    // fewer than four lines, so the second fill takes an invalid way and
    // the first line still hits.
    cold_start();
    load(CASE_ALL_SETS, all_sets);
    for (int l = case_first_launch[all_sets]; l < case_first_launch[all_sets] + case_launches[all_sets]; l += 2) begin
      int line_first;
      int line_second;
      line_first  = int'(launch_root[l]);
      line_second = int'(launch_root[l + 1]);
      miss_count.delete();
      enqueue(l, -1);
      wait_idle(20000, "first line of a set");
      enqueue(l + 1, -1);
      wait_idle(20000, "second line of a set");
      enqueue(l, -1);
      wait_idle(20000, "first line of a set again");
      if (!miss_count.exists(line_second) || miss_count[line_second] != 1
          || !miss_count.exists(line_first) || miss_count[line_first] != 1)
        fail($sformatf("bank %0d set %0d: lines 0x%07h and 0x%07h fetched %0d and %0d times, expected once each",
                       line_first & 1, (line_first >> 1) & 63, line_first, line_second,
                       miss_count.exists(line_first) ? miss_count[line_first] : 0,
                       miss_count.exists(line_second) ? miss_count[line_second] : 0));
    end
    check_counters("protocol");
    expect_reg(REG_ERROR, 32'h0, "protocol");
  endtask

  // ==========================================================================
  // order: a line fed in every slot, parked rays in launch order
  // ==========================================================================
  // ACTIVE_RAYS is WINDOW_ENTRIES, the most rays active at once. A stall of
  // STREAM_STALL cycles on res_ready leaves a few rays waiting in the stream
  // entry without reaching ACTIVE_RAYS, so nothing parks.
  localparam int STREAM_SLOTS = 40;
  localparam int STREAM_STALL = 40;
  localparam int WAIT_LINES   = 3;
  localparam int WAIT_ROUNDS  = 8;
  localparam int COLD_FILL    = 150;
  localparam int STALL_ROUNDS = 4;
  localparam int ORDER_SLOTS  = 64;
  localparam int CHAIN_TESTS  = 7;
  localparam int ORDER_MARGIN = 32;
  localparam int ACTIVE_RAYS  = 16;
  localparam int PUSH_TESTS   = 5;
  localparam int PUSH_WINDOW  = 3000;
  localparam int PARK_FILL    = 60;
  localparam int PARK_FIRST   = 8;
  localparam int PARK_OFFSETS = 12;

  // Waits for a slot's completion, at most limit cycles after its acceptance
  task automatic wait_slot_done(input int slot, input longint limit, input string what);
    while (slot_active[slot] || slot_accept[slot] < 0 || slot_done[slot] < slot_accept[slot]) begin
      @(posedge core_clk);
      if (slot_accept[slot] >= 0 && cycle - slot_accept[slot] > limit) begin
        fail($sformatf("%s: slot %0d not done %0d cycles after its launch", what, slot, limit));
        return;
      end
    end
  endtask

  task automatic test_order();
    int     arith;
    int     stream;
    int     waiting [WAIT_LINES];
    int     found;
    int     cold [$];
    int     chain;
    longint latency;
    longint lone_wait;
    longint lone_stream;
    longint lone_chain;
    longint lone_push;
    int     push;
    bit     stop_order;

    start_up();
    calm_ports();
    load(BASIC_CASE[5], arith);
    load($sformatf("%s_%0d", CASE_CHAIN, CHAIN_TESTS), chain);
    load(CASE_PUSH_ROOT, push);

    // Launches of the arithmetic case that hit nothing test one node on a
    // line of their own and leave one record, so a stream of them keeps
    // the result port half idle. The first is the stream, the next ones
    // the waiting lines.
    found = 0;
    for (int l = case_first_launch[arith]; l < case_first_launch[arith] + case_launches[arith]; l++) begin
      if (launch_records[l] == 1) begin
        if (found == 0)
          stream = l;
        else if (found <= WAIT_LINES)
          waiting[found - 1] = l;
        else
          cold.push_back(l);
        found++;
      end
    end
    if (found <= WAIT_LINES + WAIT_ROUNDS * (WAIT_ROUNDS - 1) / 2) begin
      fail($sformatf("case %s has %0d launches with one record, %0d needed", case_name[arith], found,
                     WAIT_LINES + 1 + WAIT_ROUNDS * (WAIT_ROUNDS - 1) / 2));
      return;
    end

    // every line warm, lone latencies of a waiting line and of the chain
    lone_ray(stream, 0, latency);
    lone_ray(stream, 0, lone_stream);
    for (int k = 0; k < WAIT_LINES; k++)
      lone_ray(waiting[k], 0, latency);
    lone_ray(waiting[0], 0, lone_wait);
    lone_ray(case_first_launch[chain], 0, latency);
    lone_ray(case_first_launch[chain], 0, lone_chain);
    lone_ray(case_first_launch[push], 0, latency);
    lone_ray(case_first_launch[push], 0, lone_push);
    note($sformatf("lone one-node ray %0d cycles, lone chain ray %0d cycles", lone_wait, lone_chain));

    // R2-3: launches add a ray to one line in every slot. A short stall of
    // res_ready, or in later rounds the cold lines decided ahead of it,
    // leaves a few of them waiting in the line's entry, so its stream never
    // runs dry afterwards, while few enough rays are active that none parks.
    // One to three other lines are launched into that stream. Each waits at
    // most for the rays ahead of it in the stream (fewer than WINDOW_ENTRIES)
    // and the lines launched before it, one slot each.
    order_log       = 1'b1;
    recycle_slots   = STREAM_SLOTS;
    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      int     lines;
      int     spacing;
      longint began [WAIT_LINES];
      longint last_done;
      int     streamed;
      accept_order.delete();
      done_order.delete();
      lines   = 1 + round % WAIT_LINES;
      spacing = 3 * (round / WAIT_LINES);
      // Round k starts the stream in window entry k: k cold lines wait for
      // their fills in entries 0 to k-1 while its first ray arrives.
      fill_latency_lo = COLD_FILL;
      fill_latency_hi = COLD_FILL;
      for (int c = 0; c < round; c++) begin
        longint misses;
        misses = total_misses;
        enqueue(cold.pop_front(), 210 + c);
        wait (total_misses == misses + 1);
      end
      recycle = 1'b1;
      for (int s = 0; s < STREAM_SLOTS; s++)
        enqueue(stream, s);
      for (int c = 0; c < round; c++)
        wait_slot_done(210 + c, 2 * COLD_FILL + 200, "cold line");
      fill_latency_lo = 4;
      fill_latency_hi = 4;
      core_cycles(100);
      res_ready_pct = 0;
      if (round < STALL_ROUNDS)
        core_cycles(STREAM_STALL);
      res_ready_pct = 100;
      core_cycles(30 + round);

      // the waiting lines go in back to back, or with stream launches
      // between them, so that some arrive while the stream's entry has just
      // been decided again
      for (int k = 0; k < lines; k++) begin
        int mark;
        mark = accept_order.size();
        enqueue_first(waiting[k], 200 + k);
        if (k < lines - 1) begin
          wait (slot_active[200 + k]);
          wait (accept_order.size() >= mark + 1 + spacing);
        end
      end
      for (int k = 0; k < lines; k++) begin
        longint limit;
        string  what;
        what = $sformatf("round %0d, line %0d of %0d waiting", round, k + 1, lines);
        wait (slot_active[200 + k]);
        began[k] = slot_accept[200 + k];
        limit    = lone_wait + 2 * (ACTIVE_RAYS - 1 + k) + 4;
        wait_slot_done(200 + k, limit, what);
        note($sformatf("%s: done %0d cycles after its launch (bound %0d)", what, slot_done[200 + k] - began[k],
                       limit));
      end

      // the stream kept the tester while the lines waited, and goes on
      last_done = slot_done[200 + lines - 1];
      core_cycles(100);
      recycle = 1'b0;
      streamed = 0;
      foreach (done_order[i])
        if (done_order[i].slot < STREAM_SLOTS && done_order[i].cycle > began[0]
            && done_order[i].cycle <= last_done + 100)
          streamed++;
      note($sformatf("round %0d: %0d stream rays done in the %0d cycles from the first waiting launch",
                     round, streamed, last_done + 100 - began[0]));
      if (streamed < (last_done + 100 - began[0] - lone_wait) / 2 - lines - 2)
        fail($sformatf("round %0d: only %0d stream rays done in %0d cycles, the stream paused", round, streamed,
                       last_done + 100 - began[0]));

      // The stream ray launched just before the first waiting line found
      // enough rays ahead of it in the entry that the waiting lines' launches
      // could not let the stream run dry.
      begin
        longint backlog;
        backlog = -1;
        foreach (accept_order[i])
          if (accept_order[i].slot == 200 && i > 0)
            foreach (done_order[j])
              if (done_order[j].slot == accept_order[i - 1].slot && done_order[j].cycle > accept_order[i - 1].cycle
                  && backlog < 0)
                backlog = (done_order[j].cycle - accept_order[i - 1].cycle - lone_stream) / 2;
        note($sformatf("round %0d: about %0d stream rays waited in the entry when the first line arrived", round,
                       backlog));
        if (backlog < lines + 1)
          fail($sformatf("round %0d: only %0d stream rays waited in the entry, so the run does not hold merges",
                         round, backlog));
      end

      wait_idle(100000, "stream drain");

      // Every ray tests one node on a warm line. A stream ray launched
      // before the first waiting line joined the stream ahead of it, and
      // one launched after it was held and left after it.
      begin
        int     position;
        longint first_done;
        position   = -1;
        first_done = slot_done[200];
        foreach (accept_order[i])
          if (accept_order[i].slot == 200)
            position = i;
        foreach (accept_order[i]) begin
          if (accept_order[i].slot < STREAM_SLOTS) begin
            longint finished;
            finished = -1;
            foreach (done_order[j])
              if (done_order[j].slot == accept_order[i].slot && done_order[j].cycle > accept_order[i].cycle
                  && finished < 0)
                finished = done_order[j].cycle;
            if (i < position && finished > first_done)
              fail($sformatf("round %0d: stream ray on slot %0d launched before the waiting line left after it",
                             round, accept_order[i].slot));
            if (i > position && finished < first_done)
              fail($sformatf("round %0d: stream ray on slot %0d launched after the waiting line left before it",
                             round, accept_order[i].slot));
          end
        end
      end
    end
    recycle_slots   = SLOTS;

    // R2-4: identical chain rays launched back to back and relaunched as
    // they complete, so launches go on while rays are parked. Every ray
    // takes the same path, so completions keep the launch order. A ray waits
    // at most for the node tests of the rays owed at its launch and of the
    // rays active beside it, one decision slot each, then its lone latency,
    // with ORDER_MARGIN cycles to spare.
    accept_order.delete();
    done_order.delete();
    recycle   = 1'b1;
    order_log = 1'b1;
    for (int s = 0; s < ORDER_SLOTS; s++)
      enqueue(case_first_launch[chain], 100 + s);
    core_cycles(4000);
    recycle = 1'b0;
    wait_idle(100000, "parked rays");
    order_log = 1'b0;
    note($sformatf("%0d chain rays accepted, %0d completed", accept_order.size(), done_order.size()));
    if (accept_order.size() != done_order.size() || accept_order.size() < 3 * ORDER_SLOTS)
      fail($sformatf("%0d chain launches accepted and %0d completed, expected equal and at least %0d",
                     accept_order.size(), done_order.size(), 3 * ORDER_SLOTS));
    begin
      int     worst_ahead;
      longint worst_wait;
      int     misordered;
      misordered  = 0;
      worst_wait  = 0;
      worst_ahead = 0;
      foreach (accept_order[i]) begin
        longint waited;
        longint limit;
        if (i >= done_order.size())
          break;
        if (done_order[i].slot != accept_order[i].slot) begin
          misordered++;
          if (misordered <= 4)
            fail($sformatf("completion %0d is slot %0d, launch %0d was slot %0d", i, done_order[i].slot,
                           i, accept_order[i].slot));
          continue;
        end
        waited = done_order[i].cycle - accept_order[i].cycle;
        limit  = lone_chain + 2 * CHAIN_TESTS * (accept_order[i].ahead + ACTIVE_RAYS) + ORDER_MARGIN;
        if (waited > limit)
          fail($sformatf("chain launch %0d on slot %0d done %0d cycles after its launch with %0d rays owed, bound %0d",
                         i, accept_order[i].slot, waited, accept_order[i].ahead, limit));
        if (waited > worst_wait) begin
          worst_wait  = waited;
          worst_ahead = accept_order[i].ahead;
        end
      end
      if (misordered != 0)
        fail($sformatf("%0d chain rays completed out of launch order", misordered));
      note($sformatf("longest chain ray %0d cycles from launch to completion, %0d rays owed at its launch",
                     worst_wait, worst_ahead));
    end

    // Parks blocked by pushes: copies of the push_root ray stream its root
    // and each writes stack levels 0 to 2 fourteen cycles later, so a launch
    // that must park finds write edge after write edge taken. Each ray may
    // cost one held decision slot for its park, and the bound on the cycles
    // per node test, 2 (PUSH_TESTS + 2) / PUSH_TESTS, leaves one more slot
    // a ray. Completions keep the launch order.
    accept_order.delete();
    done_order.delete();
    order_log = 1'b1;
    recycle   = 1'b1;
    for (int s = 0; s < ORDER_SLOTS; s++)
      enqueue(case_first_launch[push], 100 + s);
    core_cycles(1000);
    begin
      logic [31:0] tests_begin;
      logic [31:0] tests_end;
      longint      cycle_begin;
      real         rate;
      reg_read(REG_NODE_TESTS, tests_begin);
      cycle_begin = req_rise_cycle;
      core_cycles(PUSH_WINDOW);
      reg_read(REG_NODE_TESTS, tests_end);
      rate = real'(req_rise_cycle - cycle_begin) / real'(tests_end - tests_begin);
      $display("FIGURE push_cycles_per_node_test %.4f", rate);
      if (rate > 2.0 * (PUSH_TESTS + 2) / PUSH_TESTS)
        fail($sformatf("%.4f cycles per node test with parks blocked by pushes, bound %.4f", rate,
                       2.0 * (PUSH_TESTS + 2) / PUSH_TESTS));
    end
    recycle = 1'b0;
    wait_idle(100000, "parks blocked by pushes");
    order_log = 1'b0;
    begin
      int misordered;
      misordered = 0;
      foreach (accept_order[i])
        if (i >= done_order.size() || done_order[i].slot != accept_order[i].slot)
          misordered++;
      if (misordered != 0 || accept_order.size() != done_order.size())
        fail($sformatf("push_root rays: %0d of %0d completions out of launch order", misordered,
                       accept_order.size()));
      note($sformatf("push_root rays: %0d launched and completed in order", accept_order.size()));
    end


    // A park blocked at its first eight write edges holds exactly one
    // decision slot.
    // Sixteen copies of the push_root ray gather at a cold copy of its root
    // during the fill, then stream its root in consecutive slots, each
    // writing stack levels 0 to 2 fourteen cycles later. A seventeenth
    // launch presented at a sweep of times after the fill must park while
    // those writes block it. Every slot held delays the rest of the run by
    // two cycles, against a run in which the seventeenth parks during the
    // fill, unblocked.
    fill_latency_lo = PARK_FILL;
    fill_latency_hi = PARK_FILL;
    begin
      longint span_ref;
      longint span;
      longint worst;
      worst = -1000;
      for (int offset = -1; offset < PARK_OFFSETS; offset++) begin
        int     cold;
        int     root;
        longint beats;
        longint fill_end;
        load(CASE_PUSH_ROOT, cold);
        root  = int'(launch_root[case_first_launch[cold]]);
        beats = fill_beats;
        for (int r = 0; r < ACTIVE_RAYS; r++)
          enqueue(case_first_launch[cold], 100 + r);
        if (offset < 0)
          enqueue(case_first_launch[cold], 100 + ACTIVE_RAYS);
        wait (fill_beats == beats + 2);
        fill_end = cycle;
        if (offset >= 0) begin
          core_cycles(PARK_FIRST + 2 * offset);
          enqueue(case_first_launch[cold], 100 + ACTIVE_RAYS);
        end
        wait_idle(100000, "parks behind pushes");
        span = 0;
        for (int r = 0; r <= ACTIVE_RAYS; r++)
          if (slot_done[100 + r] - fill_end > span)
            span = slot_done[100 + r] - fill_end;
        if (offset < 0) begin
          span_ref = span;
        end else begin
          note($sformatf("park presented %0d cycles after the root's fill: run %0d cycles longer", PARK_FIRST + 2 * offset,
                         span - span_ref));
          if (span - span_ref > worst)
            worst = span - span_ref;
          if (span - span_ref > 3)
            fail($sformatf("park presented %0d cycles after the root's fill: %0d cycles lost, one held slot costs 2",
                           PARK_FIRST + 2 * offset, span - span_ref));
        end
      end
      $display("FIGURE park_hold_cycles %0d", worst);
      if (worst < 2)
        fail($sformatf("no park was held off by pushes (at most %0d cycles lost), so no slot was held", worst));
    end
    fill_latency_lo = 4;
    fill_latency_hi = 4;

    check_counters("order");
    expect_reg(REG_ERROR, 32'h0, "order");
  endtask

  // ==========================================================================
  // held: a merge into window entry 14 during its lookup
  // ==========================================================================
  // Fourteen cold one-node lines wait for their fills in window entries 0 to
  // 13, the lowest free entries, so line X of ray A takes entry 14. Ray B on
  // X is launched four cycles after A, so its insert takes effect in the
  // second cycle after A's decision, before A's lookup result in cycle 3.
  // With 17 rays of two records each taken while res_ready is low, 33
  // records wait in the queue and one on the port, which leaves 7 credits:
  // A's decision leaves 2, and no ray enters until A's unused credits return.
  //
  // The fill of the first cold line (D) is swept one cycle a step across
  // A's decision, from ready too late for B's merge to ready before A was
  // decided. The next ray to enter decides the order, as listed below.
  //
  //   D ready                        Order    Lookups
  //   after B merged                 A B D    2
  //   after A's decision, before B   A D B    3      B held
  //   before A's decision            D A B    2
  //
  // A held ray follows as a new group once the waiting line has been
  // decided, so it is looked up again.
  localparam int HELD_COLD    = 14;
  localparam int HELD_PRELOAD = 17;
  localparam int HELD_FILL    = 700;
  localparam int HELD_LATE    = 900;
  localparam int HELD_LEAD    = 6;
  localparam int HELD_STEPS   = 12;
  localparam int HELD_GAP     = 4;
  localparam int HELD_SETTLE  = 100;
  localparam int HELD_SLOT_A  = 40;
  localparam int HELD_SLOT_B  = 41;
  localparam int HELD_SLOT_D  = 100;

  localparam int ORDER_JOINED  = 0;
  localparam int ORDER_HELD    = 1;
  localparam int ORDER_D_FIRST = 2;

  task automatic test_held();
    int          sets;
    int          line_x;
    int          cold [HELD_COLD];
    int          found;
    bit          used [128];
    int          order [HELD_STEPS];
    int          held_steps;
    string       pattern;

    start_up();
    calm_ports();
    load(CASE_ALL_SETS, sets);

    // one-node lines, each in a bank and set of its own
    found = 0;
    for (int l = case_first_launch[sets]; l < case_first_launch[sets] + case_launches[sets]; l++) begin
      int key;
      key = int'(launch_root[l][6:0]);
      if (!used[key] && found <= HELD_COLD) begin
        used[key] = 1'b1;
        if (found == 0)
          line_x = l;
        else
          cold[found - 1] = l;
        found++;
      end
    end

    for (int step = 0; step < HELD_STEPS; step++) begin
      longint      d_miss;
      longint      a_accept;
      longint      present;
      longint      misses;
      longint      done_a;
      longint      done_b;
      longint      done_d;
      logic [31:0] tests;
      logic [31:0] hits_before;
      logic [31:0] hits_after;
      int          lookups;
      string       what;
      what = $sformatf("held step %0d", step);

      // X warm, then the queue preloaded
      cold_start();
      enqueue(line_x, 0);
      wait_idle(2000, what);
      res_ready_pct = 0;
      for (int r = 0; r < HELD_PRELOAD; r++)
        enqueue(line_x, 1 + r);
      core_cycles(300);
      reg_read(REG_NODE_TESTS, tests);
      if (tests != 32'(1 + HELD_PRELOAD))
        fail($sformatf("%s: %0d node tests with res_ready low, expected %0d", what, tests, 1 + HELD_PRELOAD));

      // D's miss first, then the other cold lines with later fills
      fill_latency_lo = HELD_FILL;
      fill_latency_hi = HELD_FILL;
      misses = total_misses;
      enqueue(cold[0], HELD_SLOT_D);
      wait (total_misses == misses + 1);
      d_miss = last_miss_cycle;
      fill_latency_lo = HELD_LATE;
      fill_latency_hi = HELD_LATE;
      for (int c = 1; c < HELD_COLD; c++) begin
        misses = total_misses;
        enqueue(cold[c], HELD_SLOT_D + c);
        wait (total_misses == misses + 1);
      end
      reg_read(REG_HITS, hits_before);

      // A, and B four cycles after it
      present = d_miss + HELD_FILL - HELD_LEAD + step;
      if (cycle > present)
        fail($sformatf("%s: set-up ran %0d cycles past the time to present A", what, cycle - present));
      wait (cycle >= present);
      enqueue(line_x, HELD_SLOT_A);
      wait (slot_active[HELD_SLOT_A]);
      a_accept = cycle;
      core_cycles(HELD_GAP - 1);
      enqueue(line_x, HELD_SLOT_B);
      wait (slot_active[HELD_SLOT_B]);
      if (cycle - a_accept != HELD_GAP)
        fail($sformatf("%s: B accepted %0d cycles after A, expected %0d", what, cycle - a_accept, HELD_GAP));

      core_cycles(HELD_SETTLE);
      res_ready_pct = 100;
      wait_idle(20000, what);
      reg_read(REG_HITS, hits_after);

      // order of A, B and D, and the lookups it takes
      done_a = slot_done[HELD_SLOT_A];
      done_b = slot_done[HELD_SLOT_B];
      done_d = slot_done[HELD_SLOT_D];
      if (done_a < done_b && done_b < done_d) begin
        order[step] = ORDER_JOINED;
        lookups     = 2;
      end else if (done_a < done_d && done_d < done_b) begin
        order[step] = ORDER_HELD;
        lookups     = 3;
      end else if (done_d < done_a && done_a < done_b) begin
        order[step] = ORDER_D_FIRST;
        lookups     = 2;
      end else begin
        order[step] = -1;
        lookups     = 0;
        fail($sformatf("%s: A, B and D done at cycles %0d, %0d and %0d, B left before A", what, done_a, done_b,
                       done_d));
      end
      if (order[step] >= 0 && hits_after - hits_before != 32'(HELD_COLD - 1 + lookups))
        fail($sformatf("%s: HITS grew by %0d, expected %0d (%0d for A, B and D)", what, hits_after - hits_before,
                       HELD_COLD - 1 + lookups, lookups));
      note($sformatf("%s: A accepted %0d cycles after D's miss, B and D done %0d and %0d cycles after A", what,
                     a_accept - d_miss, done_b - done_a, done_d - done_a));
    end

    // the sweep crosses A's decision, in order, and holds B at least once
    held_steps = 0;
    pattern    = "";
    for (int step = 0; step < HELD_STEPS; step++) begin
      pattern = {pattern, (order[step] == ORDER_JOINED) ? "j" : (order[step] == ORDER_HELD) ? "H"
                        : (order[step] == ORDER_D_FIRST) ? "d" : "?"};
      if (order[step] == ORDER_HELD)
        held_steps++;
      if (step > 0 && order[step] < order[step - 1])
        fail($sformatf("held step %0d: order went back from %0d to %0d", step, order[step - 1], order[step]));
    end
    note($sformatf("held sweep (j joined, H held, d D first): %s", pattern));
    if (order[0] != ORDER_JOINED || order[HELD_STEPS - 1] != ORDER_D_FIRST)
      fail($sformatf("held sweep %s does not run from B joining A to D decided first", pattern));
    if (held_steps == 0)
      fail("no step held B behind D, though D became ready between A's decision and B's merge");
    check_counters("held");
    expect_reg(REG_ERROR, 32'h0, "held");
  endtask

  // ==========================================================================
  // random: seeded mix of cases, timing and register traffic
  // ==========================================================================
  task automatic test_random();
    int          index [11];
    int          loaded;
    logic [31:0] value;
    int          rounds;

    start_up();
    loaded = 0;
    for (int c = 0; c < BASIC_CASES; c++) begin
      load(BASIC_CASE[c], index[loaded], $urandom_range(2, 0), int'($urandom_range(40, 0)) - 20);
      loaded++;
    end
    load(CASE_WORKLOAD, index[loaded], $urandom_range(2, 0));
    loaded++;
    load(CASE_OVERFLOW, index[loaded], $urandom_range(2, 0));
    loaded++;
    load(CASE_EVICTION, index[loaded], $urandom_range(2, 0), int'($urandom_range(40, 0)) - 20);
    loaded++;

    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      ray_gap_pct     = $urandom_range(60, 0);
      res_ready_pct   = $urandom_range(100, 30);
      miss_ready_pct  = $urandom_range(100, 20);
      fill_gap_pct    = $urandom_range(60, 0);
      fill_latency_lo = $urandom_range(20, 1);
      fill_latency_hi = fill_latency_lo + $urandom_range(120, 0);
      for (int burst = 0; burst < 3; burst++) begin
        int pick;
        pick = $urandom_range(loaded - 1, 0);
        for (int l = 0; l < case_launches[index[pick]]; l++)
          enqueue(case_first_launch[index[pick]] + l, $urandom_range(SLOTS - 1, 0));
      end
      case ($urandom_range(5, 0))
        0: reg_write_word(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE);
        1: begin
          core_cycles($urandom_range(600, 50));
          core_reset($urandom_range(12, 4));
        end
        2: cfg_reset($urandom_range(6, 4));
        default: begin
          reg_read(REG_STATUS, value);
          reg_read(REG_NODE_TESTS, value);
        end
      endcase
      wait_idle(400000, $sformatf("random round %0d", round));
      check_counters($sformatf("random round %0d", round));
    end
    expect_reg(REG_ERROR, 32'h0, "random");
  endtask

  // ==========================================================================
  // ratio: register port with core_clk below its functional rate
  // ==========================================================================
  // At these core_clk periods (ns) the bridge's core half copies the held
  // fields one or more cfg_clk edges after the request was taken, so an
  // access abandoned by a cfg reset can still be performed after the
  // requester has let its fields go.
  localparam int  RATIO_COUNT = 3;
  localparam real RATIO_CORE_NS [RATIO_COUNT] = '{5.0, 10.0, 30.0};

  task automatic test_ratio();
    int  short_case;
    real functional_ns;

    start_up();
    calm_ports();
    load(BASIC_CASE[1], short_case);
    functional_ns = core_period_ns;

    for (int r = 0; r < RATIO_COUNT; r++) begin
      int    length;
      string rate;
      rate = $sformatf("core_clk at %.1f ns: ", RATIO_CORE_NS[r]);

      // The rate changes between accesses, with no ray in flight
      functional_rates = 1'b0;
      core_period_ns   = RATIO_CORE_NS[r];
      core_cycles(4);

      // cfg reset long enough for four core edges and a spare one
      length = 4;
      while (real'(length) * CFG_PERIOD_NS < 5.0 * core_period_ns)
        length++;

      reg_write_word(REG_RESTARTS, OLD_WORD);
      expect_reg(REG_RESTARTS, OLD_WORD, {rate, "plain write"});
      expect_reg(REG_ID, ID_VALUE, {rate, "plain read"});
      abandon_sweep(short_case, length, rate);
    end

    // traffic and counters back at the functional rate
    core_period_ns = functional_ns;
    core_cycles(4);
    functional_rates = 1'b1;
    reg_write_word(REG_RESTARTS, 32'h0);
    enqueue_case(short_case);
    enqueue_case(short_case);
    wait_idle(100000, "ratio");
    check_counters("ratio");
  endtask

  // ==========================================================================
  // replay: the same traffic after a long reset and after minimum ones
  // ==========================================================================
  // A core reset clears every ray, the window, the pipeline and the distance
  // table, and the macros are written before they are read, so identical
  // traffic from the release must give identical completion times. Each
  // minimum reset is taken while a push_root ray, whose root test pushed
  // three entries, waits for one of its fills.
  localparam int REPLAY_RAYS  = 40;
  localparam int REPLAY_FILL  = 300;
  localparam int REPLAY_WAITS = 5;

  // Completion cycles, from the release, of a chain_7 ray on slot 0 and
  // REPLAY_RAYS one-node rays behind it, which park
  task automatic replay_pass(input int chain, input int node, output longint done_at [SLOTS]);
    foreach (done_at[s])
      done_at[s] = -1;
    enqueue(case_first_launch[chain], 0);
    for (int r = 1; r <= REPLAY_RAYS; r++)
      enqueue(case_first_launch[node], r);
    wait_idle(20000, "replay pass");
    for (int s = 0; s <= REPLAY_RAYS; s++)
      done_at[s] = slot_done[s] - core_release_cycle;
  endtask

  task automatic test_replay();
    int     chain;
    int     node;
    int     pushed;
    longint reference [SLOTS];
    longint seen      [SLOTS];
    longint misses;

    start_up();
    calm_ports();
    load($sformatf("%s_%0d", CASE_CHAIN, 7), chain);
    load(CASE_ONE_NODE, node);
    load(CASE_PUSH_ROOT, pushed);

    core_reset(16);
    replay_pass(chain, node, reference);

    for (int wait_index = 1; wait_index <= REPLAY_WAITS; wait_index++) begin
      int differ;

      // the push_root ray waits for fill number wait_index
      core_reset(16);
      fill_latency_lo = REPLAY_FILL;
      fill_latency_hi = REPLAY_FILL;
      misses = total_misses;
      enqueue(case_first_launch[pushed], 0);
      wait (total_misses == misses + wait_index);
      core_cycles(REPLAY_FILL / 2);

      core_reset(4);
      calm_ports();
      replay_pass(chain, node, seen);

      differ = 0;
      for (int s = 0; s <= REPLAY_RAYS; s++) begin
        if (seen[s] != reference[s]) begin
          if (differ == 0)
            fail($sformatf("minimum reset during fill %0d of push_root: slot %0d completes %0d cycles after the release, %0d after a long reset",
                           wait_index, s, seen[s], reference[s]));
          differ++;
        end
      end
      note($sformatf("minimum reset during fill %0d of push_root: %0d of %0d completion times differ",
                     wait_index, differ, REPLAY_RAYS + 1));
    end
  endtask

  // ==========================================================================
  // occupancy: node tests per decision slot with every slot busy
  // ==========================================================================
  // The workload's lines fit the cache, so no miss is sent after its cold
  // pass. Every completed ray is relaunched on its slot, which keeps all but
  // a few slots busy, WINDOW_ENTRIES rays active and the rest parked.
  // NODE_TESTS is read by two requests raised a whole number of cfg_clk
  // cycles apart, so both meet the two clocks at the same phase and the core
  // performs both reads exactly the window apart.
  localparam int OCCUPANCY_WINDOW = 200_000;
  localparam int OCCUPANCY_WARM   = 4_000;
  localparam int OCCUPANCY_FILL   = 4;

  // Raises a read request at a given cfg_clk edge
  task automatic reg_read_at(input longint edge_number, input logic [7:0] address, output logic [31:0] value,
                             output longint rise_cycle, output realtime rise_time);
    bit ok;
    if (command_pending || master_state != MASTER_IDLE || cfg_cycle >= edge_number - 1) begin
      fail($sformatf("read of index 0x%02h cannot start at cfg edge %0d", address, edge_number));
      finish_run();
    end
    wait (cfg_cycle == edge_number - 1);
    reg_issue(1'b0, address, '0);
    @(posedge reg_req);
    rise_cycle = cycle;
    rise_time  = $realtime;
    reg_finish(value, ok);
    if (!ok)
      fail($sformatf("register read of index 0x%02h did not complete", address));
  endtask

  task automatic test_occupancy();
    int          index;
    int          order [SLOTS];
    int          window;
    longint      period_ps;
    longint      window_ps;
    longint      cfg_edges;
    longint      first_edge;
    logic [31:0] tests_begin;
    logic [31:0] tests_end;
    logic [31:0] misses_begin;
    logic [31:0] misses_end;
    longint      cycle_begin;
    longint      cycle_end;
    realtime     time_begin;
    realtime     time_end;
    longint      transfers_begin;
    longint      slots;
    longint      tests;

    start_up();

    window = OCCUPANCY_WINDOW;
    void'($value$plusargs("window=%d", window));
    period_ps = longint'(core_period_ns * 1000.0);
    window_ps = longint'(window) * period_ps;
    if (window % 2 != 0 || window_ps % longint'(CFG_PERIOD_NS * 1000.0) != 0) begin
      fail($sformatf("a window of %0d cycles is not an even number of core cycles and a whole number of cfg cycles",
                     window));
      finish_run();
    end
    cfg_edges = window_ps / longint'(CFG_PERIOD_NS * 1000.0);

    reg_write_word(REG_CONTROL, CONTROL_ENABLE);
    calm_ports();
    fill_latency_lo = OCCUPANCY_FILL;
    fill_latency_hi = OCCUPANCY_FILL;
    load(CASE_WORKLOAD, index);

    // cold pass
    run_counted(index, 400000);

    // every slot busy, the seed placing the launches on the slots
    foreach (order[s])
      order[s] = s % case_launches[index];
    for (int s = SLOTS - 1; s > 0; s--) begin
      int pick;
      int kept;
      pick        = $urandom_range(s, 0);
      kept        = order[s];
      order[s]    = order[pick];
      order[pick] = kept;
    end
    recycle = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[index] + order[s], s);
    core_cycles(OCCUPANCY_WARM);

    // measured window
    reg_read(REG_MISSES, misses_begin);
    transfers_begin = total_misses;
    window_open     = 1'b1;
    first_edge      = cfg_cycle + 4;
    reg_read_at(first_edge, REG_NODE_TESTS, tests_begin, cycle_begin, time_begin);
    reg_read_at(first_edge + cfg_edges, REG_NODE_TESTS, tests_end, cycle_end, time_end);
    window_open = 1'b0;
    reg_read(REG_MISSES, misses_end);

    if (cycle_end - cycle_begin != longint'(window)
        || (time_end - time_begin) * 1000.0 - real'(window_ps) > 0.5
        || real'(window_ps) - (time_end - time_begin) * 1000.0 > 0.5)
      fail($sformatf("the two reads rose %0d cycles (%.3f ns) apart, not %0d cycles", cycle_end - cycle_begin,
                     time_end - time_begin, window));

    slots = longint'(window / 2);
    tests = longint'(tests_end - tests_begin);
    note($sformatf("%0d node tests in %0d cycles (%0d decision slots)", tests, window, slots));
    note($sformatf("slots owed records %0d to %0d, mean %.1f, ray_ready low for at most %0d cycles in a row",
                   window_slots_min, window_slots_max, real'(window_slots_sum) / real'(window_edges),
                   ready_low_longest));
    $display("FIGURE occupancy_node_tests %0d", tests);
    $display("FIGURE occupancy_decision_slots %0d", slots);
    $display("FIGURE occupancy_cycles_per_node_test %.5f", real'(window) / real'(tests));
    $display("FIGURE occupancy_slots_owed_min %0d", window_slots_min);
    $display("FIGURE occupancy_ray_ready_low_max %0d", ready_low_longest);

    if (tests != slots)
      fail($sformatf("%0d node tests in %0d decision slots with every slot busy: %0d slots issued nothing",
                     tests, slots, slots - tests));
    if (ready_low_longest >= READY_GAP)
      fail($sformatf("ray_ready low for %0d cycles in a row in the window, so a span of %0d cycles had no launch opening",
                     ready_low_longest, READY_GAP));
    if (window_miss_edges != 0 || total_misses != transfers_begin || misses_end != misses_begin)
      fail($sformatf("miss requests in the window of a warm cache: miss_valid high %0d cycles, %0d taken, MISSES grew by %0d",
                     window_miss_edges, total_misses - transfers_begin, misses_end - misses_begin));

    recycle = 1'b0;
    wait_idle(400000, "occupancy drain");
    check_counters("occupancy");
    expect_reg(REG_ERROR, 32'h0, "occupancy");
  endtask
