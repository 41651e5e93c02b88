// ============================================================================
// fetch_tb.sv : unit testbench of the fetch unit
// ============================================================================

`timescale 1ns/1ps

module fetch_tb;
  import rnc_pkg::*;

  localparam int ENTRIES  = WINDOW_ENTRIES;
  localparam int RAYS     = 256;
  localparam int WATCHDOG = 4000;

  // --------------------------------------------------------------------------
  // Clock, parity and the unit
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase;
  logic even;

  always #0.588 clk = !clk;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign even = !phase;

  logic         ins_valid = 1'b0;
  logic [7:0]   ins_slot = '0;
  logic [25:0]  ins_line = '0;
  logic         credit_ok = 1'b1;
  logic         issue_hold = 1'b0;
  logic         iss_valid;
  logic [7:0]   iss_slot;
  logic         iss_first;
  logic         kill_c1;
  logic         kill_c3;
  logic [511:0] line_q;
  logic         inv_start = 1'b0;
  logic         parity_inject = 1'b0;
  logic         walk_busy;
  logic         fetch_idle;
  logic         ev_hit;
  logic         ev_miss;
  logic         err_parity;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [25:0]  miss_addr;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;

  rnc_fetch dut (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (rst),
    .even          (even),
    .scan_en       (1'b0),
    .ins_valid     (ins_valid),
    .ins_slot      (ins_slot),
    .ins_line      (ins_line),
    .credit_ok     (credit_ok),
    .issue_hold    (issue_hold),
    .iss_valid     (iss_valid),
    .iss_slot      (iss_slot),
    .iss_first     (iss_first),
    .kill_c1       (kill_c1),
    .kill_c3       (kill_c3),
    .line_q        (line_q),
    .inv_start     (inv_start),
    .parity_inject (parity_inject),
    .walk_busy     (walk_busy),
    .fetch_idle    (fetch_idle),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .err_parity    (err_parity),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data)
  );

  // --------------------------------------------------------------------------
  // Memory contents
  // --------------------------------------------------------------------------
  function automatic logic [511:0] memory_line(logic [25:0] line);
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = {6'(i), line} ^ (32'h9E37_79B9 * (i + 1));
    return value;
  endfunction

  function automatic logic [25:0] make_line(int tag, int set, int bank);
    return {19'(tag), 6'(set), 1'(bank)};
  endfunction

  // --------------------------------------------------------------------------
  // Core model: rays, pipeline and inserts
  // --------------------------------------------------------------------------
  typedef enum int { R_IDLE, R_QUEUED, R_WINDOW, R_FLIGHT, R_RETURNING } place_t;

  typedef struct {
    logic [7:0]  slot;
    logic [25:0] line;
  } insert_t;

  typedef struct {
    int         cycle;
    logic [7:0] slot;
    logic       first;
  } issue_t;

  place_t      place        [RAYS];
  logic [25:0] ray_line     [RAYS];
  int          hops_left    [RAYS];
  int          window_since [RAYS];
  int          issue_cycle  [RAYS];
  logic [25:0] route        [RAYS][$];
  logic [25:0] pool         [$];

  insert_t     launch_queue [$];
  insert_t     timed_insert [int];
  logic [7:0]  next_insert  [int];
  issue_t      issue_log    [$];
  logic [25:0] miss_log     [$];
  int          kill_both_cycles [$];

  // Counters start at their declarations. Verilator 5.046 folded the
  // values set in the initial block into later reads of the same counters.
  int          cycle = 0;
  int          errors = 0;
  bit          trace;
  int          active;
  int          tested = 0;
  int          completed = 0;
  int          launch_limit;

  logic        pipe_valid [1:5];
  logic [7:0]  pipe_slot  [1:5];
  logic        killed_c1_prev;
  logic        killed_c3_prev;

  // knobs
  int          hold_percent;
  int          credit_percent;
  bit          force_hold;
  bit          launch_enable;
  bit          pulse_invalidate;

  // --------------------------------------------------------------------------
  // L2 model
  // --------------------------------------------------------------------------
  typedef struct {
    logic [25:0] line;
    int          ready_at;
  } request_t;

  request_t    l2_queue [$];
  int          l2_beat;
  bit          l2_presenting;
  bit          l2_hold;
  int          l2_ready_percent;
  int          l2_valid_percent;
  int          l2_latency_max;
  int          fills = 0;
  int          hits = 0;
  int          misses = 0;
  int          parity_errors = 0;
  int          two_streams = 0;
  int          pointer_skips = 0;

  function automatic bit outstanding_line(logic [25:0] line);
    foreach (l2_queue[i])
      if (l2_queue[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic logic [25:0] next_line(int slot);
    if (route[slot].size() != 0)
      return route[slot].pop_front();
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // --------------------------------------------------------------------------
  // One cycle: observe the unit's outputs, then drive its inputs
  // --------------------------------------------------------------------------
  task automatic clear_model();
    for (int s = 0; s < RAYS; s++) begin
      place[s] = R_IDLE;
      route[s].delete();
    end
    for (int k = 1; k <= 5; k++)
      pipe_valid[k] = 1'b0;
    killed_c1_prev = 1'b0;
    killed_c3_prev = 1'b0;
    launch_queue.delete();
    timed_insert.delete();
    next_insert.delete();
    l2_queue.delete();
    l2_beat = 0;
    l2_presenting = 1'b0;
    active = 0;
  endtask

  task observe();
    // pipeline of this cycle
    for (int k = 5; k >= 2; k--) begin
      pipe_valid[k] = pipe_valid[k-1];
      pipe_slot[k]  = pipe_slot[k-1];
    end
    if (killed_c1_prev)
      pipe_valid[2] = 1'b0;
    if (killed_c3_prev)
      pipe_valid[4] = 1'b0;
    pipe_valid[1]  = iss_valid;
    pipe_slot[1]   = iss_slot;
    killed_c1_prev = 1'b0;
    killed_c3_prev = 1'b0;

    if (iss_valid) begin
      if (place[iss_slot] != R_WINDOW)
        fail($sformatf("slot %0d issued while not in the window", iss_slot));
      place[iss_slot]       = R_FLIGHT;
      issue_cycle[iss_slot] = cycle;
      issue_log.push_back('{cycle, iss_slot, iss_first});
    end

    if (kill_c1) begin
      if (!iss_valid)
        fail("kill_c1 without a ray in cycle 1");
      place[iss_slot] = R_WINDOW;
      killed_c1_prev  = 1'b1;
    end
    if (kill_c3) begin
      if (!pipe_valid[3])
        fail("kill_c3 without a ray in cycle 3");
      place[pipe_slot[3]] = R_WINDOW;
      killed_c3_prev      = 1'b1;
    end
    if (kill_c1 && kill_c3)
      kill_both_cycles.push_back(cycle);

    // the tester reads the line register in cycles 4 and 5
    for (int k = 4; k <= 5; k++) begin
      if (pipe_valid[k] && line_q !== memory_line(ray_line[pipe_slot[k]]))
        fail($sformatf("slot %0d reads line %h in cycle %0d, wants %h",
                       pipe_slot[k], line_q[25:0], k, ray_line[pipe_slot[k]]));
    end

    if (pipe_valid[5]) begin
      int s;
      s = pipe_slot[5];
      tested++;
      hops_left[s]--;
      if (hops_left[s] > 0) begin
        ray_line[s] = next_line(s);
        place[s]    = R_RETURNING;
        if (next_insert.exists(issue_cycle[s] + 11))
          fail("two next-node inserts in one cycle");
        next_insert[issue_cycle[s] + 11] = 8'(s);
      end else begin
        place[s] = R_IDLE;
        active--;
        completed++;
      end
    end

    // watchdog on rays in the window
    for (int s = 0; s < RAYS; s++) begin
      if (place[s] == R_WINDOW && cycle - window_since[s] > WATCHDOG) begin
        fail($sformatf("slot %0d waits in the window since cycle %0d", s, window_since[s]));
        window_since[s] = cycle;
      end
    end

    // coverage: a passed-over stream beside the current one
    begin
      int streaming;
      streaming = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (dut.window.state[e] == 3'd3)
          streaming++;
      if (streaming > 1)
        two_streams++;
    end

    if (ev_hit)
      hits++;
    if (err_parity)
      parity_errors++;
    if (fill_ready && l2_queue.size() == 0)
      fail("fill_ready with no miss outstanding");
  endtask

  task drive();
    insert_t insert;
    bit      have_insert;

    // inserts: directed, next node in even cycles, launches in odd cycles
    have_insert = 1'b0;
    if (timed_insert.exists(cycle)) begin
      insert      = timed_insert[cycle];
      have_insert = 1'b1;
      if (place[insert.slot] == R_IDLE || place[insert.slot] == R_QUEUED)
        active++;
      timed_insert.delete(cycle);
    end else if (next_insert.exists(cycle)) begin
      insert.slot = next_insert[cycle];
      insert.line = ray_line[insert.slot];
      have_insert = 1'b1;
      next_insert.delete(cycle);
    end else if (!even && launch_enable && launch_queue.size() != 0 && active < launch_limit) begin
      insert      = launch_queue.pop_front();
      have_insert = 1'b1;
      active++;
    end
    if (next_insert.exists(cycle) && have_insert)
      fail("a directed insert meets a next-node insert");

    ins_valid = have_insert;
    ins_slot  = have_insert ? insert.slot : 8'(0);
    ins_line  = have_insert ? insert.line : 26'(0);
    if (have_insert) begin
      place[insert.slot]        = R_WINDOW;
      ray_line[insert.slot]     = insert.line;
      window_since[insert.slot] = cycle;
    end

    inv_start        = pulse_invalidate;
    pulse_invalidate = 1'b0;
    credit_ok        = $urandom_range(99) < credit_percent;
    issue_hold = force_hold || (even && $urandom_range(99) < hold_percent);

    // miss port
    miss_ready = $urandom_range(99) < l2_ready_percent;
    if (miss_valid && miss_ready) begin
      if (outstanding_line(miss_addr))
        fail($sformatf("second miss for line %h", miss_addr));
      l2_queue.push_back('{miss_addr, cycle + 1 + $urandom_range(l2_latency_max)});
      miss_log.push_back(miss_addr);
      misses++;
    end

    // fill port: a presented beat stays until it is taken
    if (!l2_presenting && !l2_hold && l2_queue.size() != 0 && l2_queue[0].ready_at <= cycle
        && $urandom_range(99) < l2_valid_percent)
      l2_presenting = 1'b1;
    fill_valid = l2_presenting;
    fill_data  = l2_presenting ? memory_line(l2_queue[0].line)[256*l2_beat +: 256] : '0;
    if (trace && (iss_valid || kill_c1 || kill_c3 || ins_valid || miss_valid || fill_valid || fill_ready))
      $display("%0d even=%0d iss=%0d/%0d first=%0d kill=%0d%0d ins=%0d/%0d/%h miss=%0d%0d/%h fill=%0d%0d beat=%0d",
               cycle, even, iss_valid, iss_slot, iss_first, kill_c1, kill_c3, ins_valid, ins_slot,
               ins_line, miss_valid, miss_ready, miss_addr, fill_valid, fill_ready, l2_beat);
    if (fill_valid && fill_ready && l2_beat == 0
        && dut.fill.free_ways == '0 && dut.fill.needed_ways[dut.fill.pointer])
      pointer_skips++;
    if (fill_valid && fill_ready) begin
      l2_presenting = 1'b0;
      if (l2_beat == 1) begin
        void'(l2_queue.pop_front());
        l2_beat = 0;
        fills++;
      end else
        l2_beat = 1;
    end
  endtask

  task automatic run(int count);
    repeat (count) begin
      @(negedge clk);
      if (!rst) begin
        observe();
        drive();
      end
      cycle++;
    end
  endtask

  // Reset for the minimum length, the L2 channel alongside, then the walk
  task automatic reset_unit();
    @(negedge clk);
    rst        = 1'b1;
    ins_valid  = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    inv_start  = 1'b0;
    clear_model();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (walk_busy)
      run(1);
    if (fill_ready || miss_valid)
      fail("a port is ready right after the reset walk");
  endtask

  task automatic defaults();
    hold_percent     = 0;
    credit_percent   = 100;
    force_hold       = 1'b0;
    launch_enable    = 1'b1;
    launch_limit     = ENTRIES;
    l2_hold          = 1'b0;
    pulse_invalidate = 1'b0;
    l2_ready_percent = 100;
    l2_valid_percent = 100;
    l2_latency_max   = 4;
    parity_inject    = 1'b0;
  endtask

  task automatic launch(int slot, logic [25:0] line, int hops);
    hops_left[slot] = hops;
    place[slot]     = R_QUEUED;
    launch_queue.push_back('{8'(slot), line});
  endtask

  function automatic bit busy();
    return active != 0 || !fetch_idle || launch_queue.size() != 0
        || timed_insert.size() != 0 || next_insert.size() != 0;
  endfunction

  task automatic drain(int limit);
    int start;
    start = cycle;
    while (busy() && cycle - start < limit)
      run(1);
    if (busy())
      fail($sformatf("not drained after %0d cycles (%0d rays active)", limit, active));
  endtask

  // Warm lines into the cache with one ray each
  task automatic warm(logic [25:0] lines [$]);
    foreach (lines[i])
      launch(200 + i, lines[i], 1);
    drain(2000);
  endtask

  // run() returns in the middle of cycle - 1, whose parity even shows
  function automatic bit even_at(int at);
    return even ^ 1'((at - (cycle - 1)) & 1);
  endfunction

  // Decision slot of a lone ray inserted in cycle at
  function automatic int decision_after_insert(int at);
    return even_at(at + 2) ? at + 2 : at + 3;
  endfunction

  function automatic int issues_of(int slot, int from_cycle);
    int count;
    count = 0;
    foreach (issue_log[i])
      if (issue_log[i].slot == 8'(slot) && issue_log[i].cycle >= from_cycle)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Directed tests
  // --------------------------------------------------------------------------
  logic [25:0] line_a;
  logic [25:0] line_b;

  task automatic test_loop();
    int last;
    int start;
    $display("test loop: a lone ray on cached lines is issued every 14 cycles");
    reset_unit();
    warm('{line_a, line_b});
    start = cycle;
    route[1] = '{line_b, line_a, line_b, line_a, line_b, line_a, line_b};
    launch(1, line_a, 8);
    drain(1000);
    last = -1;
    foreach (issue_log[i]) begin
      if (issue_log[i].cycle >= start && issue_log[i].slot == 8'd1) begin
        if (!issue_log[i].first)
          fail("a lone ray's group took more than one slot");
        if (last >= 0 && issue_log[i].cycle - last != 14)
          fail($sformatf("issue interval %0d, wants 14", issue_log[i].cycle - last));
        last = issue_log[i].cycle;
      end
    end
    if (issues_of(1, start) != 8)
      fail($sformatf("%0d issues of the lone ray, wants 8", issues_of(1, start)));
  endtask

  // P1: core reset in each cycle of a fill, the L2 channel reset alongside
  task automatic test_reset_in_fill();
    $display("test P1: core reset during a miss and its fill");
    for (int offset = 0; offset < 10; offset++) begin
      int start;
      reset_unit();
      l2_latency_max = 0;
      start = misses;
      launch(1, line_a, 1);
      while (misses == start)
        run(1);
      run(offset);
      reset_unit();
      start = misses;
      launch(2, line_a, 1);
      launch(3, line_b, 1);
      drain(1000);
      if (misses - start != 2)
        fail($sformatf("offset %0d: %0d misses after the reset, wants 2", offset, misses - start));
    end
  endtask

  // P2: speculative second ray killed with the first on a cold miss
  task automatic test_speculative_kill();
    int start;
    int misses_before;
    $display("test P2: a cold group of three, second ray killed in cycle 1");
    reset_unit();
    launch_enable = 1'b0;
    start = cycle;
    misses_before = misses;
    for (int i = 0; i < 3; i++) begin
      hops_left[10 + i] = 1;
      timed_insert[cycle + 1 + i] = '{8'(10 + i), line_a};
    end
    drain(1000);
    if (kill_both_cycles.size() == 0 || kill_both_cycles[$] < start)
      fail("kill_c1 and kill_c3 never high together");
    if (misses - misses_before != 1)
      fail($sformatf("%0d misses for one line", misses - misses_before));
    launch_enable = 1'b1;
  endtask

  // P3: four ready entries in one set hold the fifth fill back
  task automatic test_all_ways_needed();
    logic [25:0] lines [5];
    int waited;
    int misses_before;
    int fills_before;
    int skips_before;
    $display("test P3: fill_ready low while every way of the set is needed");
    reset_unit();
    // The set starts full, so the fills replace valid lines, and a line of
    // another set between the third and fourth moves the replacement
    // pointer onto a needed way
    warm('{make_line(90, 9, 1), make_line(91, 9, 1), make_line(92, 9, 1), make_line(93, 9, 1)});
    misses_before = misses;
    fills_before  = fills;
    skips_before  = pointer_skips;
    for (int i = 0; i < 5; i++)
      lines[i] = make_line(100 + i, 9, 1);
    launch(20, lines[0], 1);
    launch(21, lines[1], 1);
    launch(22, lines[2], 1);
    launch(25, make_line(200, 10, 1), 1);
    launch(23, lines[3], 1);
    launch(24, lines[4], 1);
    while (misses - misses_before < 6)
      run(1);
    force_hold = 1'b1;
    while (fills - fills_before < 5)
      run(1);
    waited = 0;
    repeat (60) begin
      run(1);
      if (fill_ready && l2_beat == 0)
        waited++;
    end
    if (waited != 0)
      fail("fill_ready rose while all four ways were needed");
    if (fills - fills_before != 5)
      fail("the fifth line of the set was filled while all ways were needed");
    if (pointer_skips == skips_before)
      fail("no fill skipped a needed way under the pointer");
    force_hold = 1'b0;
    drain(2000);
    if (misses - misses_before != 6)
      fail($sformatf("%0d misses, wants 6: a ready entry lost its way", misses - misses_before));
  endtask

  // P4: oldest first, and a merge into a stream waits behind an older entry
  task automatic test_order();
    int start;
    int order [$];
    $display("test P4: oldest entry first, held merge after the waiting entry");
    reset_unit();
    warm('{line_a, line_b});
    start = cycle;
    launch_enable = 1'b0;
    for (int slot = 30; slot < 35; slot++)
      hops_left[slot] = 1;
    timed_insert[cycle + 1] = '{8'd30, line_a};
    timed_insert[cycle + 2] = '{8'd31, line_a};
    timed_insert[cycle + 3] = '{8'd34, line_a};
    while (issues_of(30, start) == 0)
      run(1);
    timed_insert[cycle + 0] = '{8'd32, line_b};
    timed_insert[cycle + 1] = '{8'd33, line_a};
    drain(1000);
    foreach (issue_log[i])
      if (issue_log[i].cycle >= start)
        order.push_back(issue_log[i].slot);
    if (order.size() != 5 || order[0] != 30 || order[1] != 31 || order[2] != 34
        || order[3] != 32 || order[4] != 33)
      fail($sformatf("issue order %p, wants 30 31 34 32 33", order));
    launch_enable = 1'b1;
  endtask

  // P5: a merge into an issued entry streams without a second lookup
  task automatic test_merge_into_issued();
    int start;
    $display("test P5: insert one cycle after its line issues");
    for (int late = 0; late < 2; late++) begin
      reset_unit();
      warm('{line_a});
      start = cycle;
      launch_enable = 1'b0;
      hops_left[40] = 1;
      hops_left[41] = 1;
      timed_insert[cycle + 1] = '{8'd40, line_a};
      timed_insert[decision_after_insert(cycle + 1) + late] = '{8'd41, line_a};
      drain(1000);
      foreach (issue_log[i])
        if (issue_log[i].cycle >= start && issue_log[i].slot == 8'd41 && issue_log[i].first)
          fail("the merged ray made a second decision for its line");
      launch_enable = 1'b1;
    end
  endtask

  // P6: a fill replaces the way of a waiting line around its decision
  task automatic test_replace_around_lookup();
    logic [25:0] others [$];
    logic [25:0] line_f;
    $display("test P6: victim way read by a lookup around its replacement");
    for (int offset = -4; offset <= 4; offset++) begin
      int start;
      int decision;
      reset_unit();
      others = '{make_line(1, 5, 0), make_line(2, 5, 0), make_line(3, 5, 0), make_line(4, 5, 0)};
      warm(others);
      line_f = make_line(9, 5, 0);
      l2_hold = 1'b1;
      launch(50, line_f, 1);
      while (l2_queue.size() == 0)
        run(1);
      start = cycle;
      launch_enable = 1'b0;
      hops_left[51] = 2;
      route[51] = '{others[0]};
      timed_insert[cycle + 1] = '{8'd51, others[0]};
      decision = decision_after_insert(cycle + 1);
      if (offset < 0) begin
        run(decision + offset - cycle);
        l2_hold = 1'b0;
      end else begin
        while (issues_of(51, start) == 0)
          run(1);
        run(offset);
        l2_hold = 1'b0;
      end
      launch_enable = 1'b1;
      drain(2000);
    end
  endtask

  // P7: a merge in the cycle of the stream's last take
  task automatic test_merge_at_last_take();
    int start;
    $display("test P7: merge arriving in the cycle of the last take");
    for (int late = 0; late < 4; late++) begin
      reset_unit();
      warm('{line_a});
      start = cycle;
      launch_enable = 1'b0;
      for (int i = 0; i < 3; i++)
        hops_left[60 + i] = 1;
      timed_insert[cycle + 1] = '{8'd60, line_a};
      timed_insert[cycle + 2] = '{8'd61, line_a};
      timed_insert[decision_after_insert(cycle + 1) + 1 + late] = '{8'd62, line_a};
      drain(1000);
      for (int slot = 60; slot < 63; slot++)
        if (issues_of(slot, start) != 1)
          fail($sformatf("slot %0d issued %0d times, wants 1", slot, issues_of(slot, start)));
      launch_enable = 1'b1;
    end
  endtask

  // P8: merges in consecutive cycles into a stream that a newer decision has
  // passed over, while the newer entry streams
  task automatic test_passed_over_stream();
    int start;
    int decision;
    $display("test P8: merges into a passed-over stream");
    for (int late = 0; late < 4; late++) begin
      reset_unit();
      warm('{line_a, line_b});
      start = cycle;
      launch_enable = 1'b0;
      for (int slot = 80; slot < 84; slot++)
        hops_left[slot] = 1;
      decision = decision_after_insert(cycle + 1);
      timed_insert[cycle + 1]           = '{8'd80, line_a};
      timed_insert[cycle + 2]           = '{8'd81, line_b};
      timed_insert[decision + 2 + late] = '{8'd82, line_a};
      timed_insert[decision + 3 + late] = '{8'd83, line_a};
      drain(1000);
      for (int slot = 80; slot < 84; slot++)
        if (issues_of(slot, start) != 1)
          fail($sformatf("slot %0d issued %0d times, wants 1", slot, issues_of(slot, start)));
      launch_enable = 1'b1;
    end
  endtask

  // Sets with fewer than four lines keep them all. Fills of other sets move
  // the replacement pointer onto a valid way of the set between its fills.
  task automatic test_sparse_sets();
    logic [25:0] lines [$];
    int          count [2][8];
    int          misses_before;
    $display("test sparse: a set with fewer than four lines never loses a valid line");
    reset_unit();
    lines = '{make_line(20, 4, 0), make_line(30, 5, 0), make_line(31, 6, 0), make_line(32, 7, 0),
              make_line(21, 4, 0), make_line(33, 8, 1), make_line(22, 4, 0)};
    warm(lines);
    misses_before = misses;
    warm(lines);
    if (misses != misses_before)
      fail($sformatf("%0d misses on a warm pass over sets of at most three lines",
                     misses - misses_before));

    // random spread over eight sets of each bank, at most three lines each
    for (int round = 0; round < 4; round++) begin
      reset_unit();
      lines.delete();
      for (int bank = 0; bank < 2; bank++)
        for (int set = 0; set < 8; set++)
          count[bank][set] = $urandom_range(3);
      for (int bank = 0; bank < 2; bank++)
        for (int set = 0; set < 8; set++)
          for (int i = 0; i < count[bank][set]; i++)
            lines.push_back(make_line(400 + 4 * round + i, 16 + set, bank));
      lines.shuffle();
      warm(lines);
      misses_before = misses;
      lines.shuffle();
      warm(lines);
      if (misses != misses_before)
        fail($sformatf("round %0d: %0d misses on a warm pass over %0d lines",
                       round, misses - misses_before, lines.size()));
    end
  endtask

  // Tag parity: an injected error reads as a miss and is refetched
  task automatic test_parity();
    int errors_before;
    int misses_before;
    int fills_before;
    $display("test parity: injected tag parity error refetches the line");
    reset_unit();
    errors_before = parity_errors;
    misses_before = misses;
    fills_before  = fills;
    parity_inject = 1'b1;
    launch(70, line_a, 1);
    while (fills == fills_before)
      run(1);
    while (!dut.fill.fill_done)
      run(1);
    run(1);
    parity_inject = 1'b0;
    drain(1000);
    if (parity_errors == errors_before)
      fail("no parity error reported");
    if (misses - misses_before != 2)
      fail($sformatf("%0d misses for a line with bad parity, wants 2", misses - misses_before));
  endtask

  // Invalidate walk: cached lines miss afterwards
  task automatic test_invalidate();
    int misses_before;
    $display("test invalidate: walk clears every tag");
    reset_unit();
    warm('{line_a, line_b});
    pulse_invalidate = 1'b1;
    run(2);
    if (!walk_busy)
      fail("walk_busy low after inv_start");
    while (walk_busy)
      run(1);
    misses_before = misses;
    launch(71, line_a, 1);
    launch(72, line_b, 1);
    drain(1000);
    if (misses - misses_before != 2)
      fail($sformatf("%0d misses after the walk, wants 2", misses - misses_before));
  endtask

  // Random traffic against the scoreboard, with walks and resets
  task automatic test_random(int length, bit with_resets);
    int next_slot;
    $display("test random: %0d cycles%s", length, with_resets ? " with resets and walks" : "");
    reset_unit();
    pool.delete();
    for (int i = 0; i < 12; i++)
      pool.push_back(make_line(300 + i, 3, 1));
    for (int i = 0; i < 20; i++)
      pool.push_back(make_line($urandom_range(1 << 18), $urandom_range(63), $urandom_range(1)));
    hold_percent     = 15;
    credit_percent   = 85;
    l2_ready_percent = 60;
    l2_valid_percent = 70;
    l2_latency_max   = 30;
    next_slot        = 0;
    for (int t = 0; t < length; t++) begin
      if (launch_queue.size() < 4) begin
        int slot;
        slot = next_slot;
        next_slot = (next_slot + 1) % RAYS;
        if (place[slot] == R_IDLE && !timed_insert.exists(cycle))
          launch(slot, pool[$urandom_range(pool.size() - 1)], 1 + $urandom_range(6));
      end
      if (with_resets && $urandom_range(2999) == 0) begin
        reset_unit();
        continue;
      end
      if (with_resets && !walk_busy && $urandom_range(1999) == 0)
        pulse_invalidate = 1'b1;
      run(1);
    end
    launch_queue.delete();
    drain(4000);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  string only;

  initial begin
    clear_model();
    defaults();
    pool   = '{make_line(7, 1, 0)};
    line_a = make_line(11, 2, 0);
    line_b = make_line(12, 2, 1);

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", only))
      only = "all";
    if (only == "all" || only == "loop")
      test_loop();
    if (only == "all" || only == "p1")
      test_reset_in_fill();
    defaults();
    if (only == "all" || only == "p2")
      test_speculative_kill();
    if (only == "all" || only == "p3")
      test_all_ways_needed();
    if (only == "all" || only == "p4")
      test_order();
    if (only == "all" || only == "p5")
      test_merge_into_issued();
    if (only == "all" || only == "p6")
      test_replace_around_lookup();
    if (only == "all" || only == "p7")
      test_merge_at_last_take();
    if (only == "all" || only == "p8")
      test_passed_over_stream();
    if (only == "all" || only == "sparse")
      test_sparse_sets();
    if (only == "all" || only == "parity")
      test_parity();
    if (only == "all" || only == "invalidate")
      test_invalidate();
    if (only == "all" || only == "random")
      test_random(20000, 1'b0);
    defaults();
    if (only == "all" || only == "random")
      test_random(20000, 1'b1);

    report();
    $finish;
  end

  task automatic report();
    $display("FIGURE rays_tested %0d", tested);
    $display("FIGURE lookup_hits %0d", hits);
    $display("FIGURE misses %0d", misses);
    $display("FIGURE fills %0d", fills);
    $display("FIGURE cycles_with_two_streams %0d", two_streams);
    $display("FIGURE pointer_skips %0d", pointer_skips);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask

  initial begin
    #10_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
