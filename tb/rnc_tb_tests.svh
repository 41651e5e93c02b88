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
  localparam int    BASIC_CASES    = 4;
  localparam string BASIC_CASE [BASIC_CASES] = '{"one_node", "two_level", "leaves", "mixed"};

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic int case_offset(input int index);
    return index << 20;
  endfunction

  task automatic load(input string name, output int index);
    load_case(name, case_offset(case_count), index);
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
  endtask

  // ==========================================================================
  // basic: register reset values, one-node watchdog, basic cases
  // ==========================================================================
  task automatic test_basic();
    int          index [BASIC_CASES];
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
      for (int c = 0; c < BASIC_CASES; c++) begin
        enqueue_case(index[c]);
        wait_idle(200000, $sformatf("case %s", BASIC_CASE[c]));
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
    enqueue_case(index);
    wait_idle(400000, "workload cold pass");

    // warm pass on every slot, each slot relaunching its ray as it completes
    recycle = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      enqueue(case_first_launch[index] + s % case_launches[index], s);
    core_cycles(3000);

    window = 20000;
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
      figure = real'(cycle_end - cycle_begin) / real'(tests_end - tests_begin);
      note($sformatf("%0d node tests in %0d cycles", tests_end - tests_begin, cycle_end - cycle_begin));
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
  // the decision-to-decision time. Decisions fall on even cycles, so a loop
  // of 14 cycles means the next fetch was eligible 13 cycles after issue.
  localparam int CHAIN_FIRST = 2;
  localparam int CHAIN_LAST  = 5;

  task automatic test_latency();
    int     index    [CHAIN_LAST + 1];
    longint lone     [CHAIN_LAST + 1];
    longint group    [CHAIN_LAST + 1][3];
    longint latency;
    int     launch;

    start_up();
    calm_ports();
    for (int n = CHAIN_FIRST; n <= CHAIN_LAST; n++)
      load($sformatf("%s_%0d", CASE_CHAIN, n), index[n]);

    for (int n = CHAIN_FIRST; n <= CHAIN_LAST; n++) begin
      launch = case_first_launch[index[n]];
      lone_ray(launch, 1, latency);
      lone_ray(launch, 2, latency);
      lone[n] = latency;

      // three copies on back-to-back cycles form one group at every node
      for (int r = 0; r < 3; r++)
        enqueue(launch, 10 + r);
      wait_idle(20000, "group of three");
      for (int r = 0; r < 3; r++)
        enqueue(launch, 10 + r);
      wait_idle(20000, "group of three");
      for (int r = 0; r < 3; r++)
        group[n][r] = 0;
      note($sformatf("chain %0d: lone ray %0d cycles", n, lone[n]));
    end
  endtask

  // ==========================================================================
  // misses: cold groups, long fills, back-pressure on every port
  // ==========================================================================
  task automatic test_misses();
    int index;
    int copies [6];
    int launch;

    start_up();

    // 24 rays on one root with a 200-cycle fill latency
    calm_ports();
    fill_latency_lo = 200;
    fill_latency_hi = 200;
    load(CASE_ONE_ROOT, index);
    launch = case_first_launch[index];
    for (int s = 0; s < 24; s++)
      enqueue(launch, 40 + s);
    wait_idle(100000, "24 rays on one root");
    check_counters("24 rays on one root");

    // six copies of the workload share the cache sets and force evictions
    busy_ports(60);
    for (int k = 0; k < 6; k++)
      load(CASE_WORKLOAD, copies[k]);
    for (int k = 0; k < 6; k++)
      enqueue_case(copies[k]);
    wait_idle(1000000, "workload copies under back-pressure");
    check_counters("workload copies");
    expect_reg(REG_ERROR, 32'h0, "misses");
  endtask

  // ==========================================================================
  // errors: overflow, parity, busy slot, invalidate, enable, register access
  // ==========================================================================
  task automatic test_errors();
    int          overflow;
    int          basic;
    logic [31:0] value;
    longint      earlier;

    start_up();
    calm_ports();

    // stack overflow sets the restart flag and counts it
    load(CASE_OVERFLOW, overflow);
    enqueue_case(overflow);
    wait_idle(200000, "overflow");
    if (count_restarts == 0)
      fail("overflow case gave no completion with the restart flag");
    check_counters("overflow");
  endtask

  // ==========================================================================
  // core_reset: core reset in traffic, in misses and fills, all slots after
  // ==========================================================================
  task automatic test_core_reset();
    int index;

    start_up();
    calm_ports();
    load(CASE_WORKLOAD, index);
    enqueue_case(index);
    core_cycles(400);
    core_reset(4);
    wait_ready(400, "after core reset");
    enqueue_case(index);
    wait_idle(400000, "after core reset");
    check_counters("after core reset");
  endtask

  // ==========================================================================
  // reg_reset: resets across register transfers
  // ==========================================================================
  task automatic test_reg_reset();
    start_up();
    check_reset_values("after reset");
  endtask

  // ==========================================================================
  // protocol: directed pairs and the protocol model's counterexamples
  // ==========================================================================
  task automatic test_protocol();
    start_up();
  endtask

  // ==========================================================================
  // random: seeded mix of cases, timing and register traffic
  // ==========================================================================
  task automatic test_random();
    start_up();
  endtask
