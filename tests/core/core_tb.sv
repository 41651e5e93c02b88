// ============================================================================
// core_tb.sv : integration test of the core on small hand-made trees
// ============================================================================

`timescale 1ns/1ps

module core_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [7:0]   ray_slot = '0;
  logic [255:0] ray_data = '0;
  logic [25:0]  ray_root = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [25:0]  miss_addr;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  always #0.588 core_clk = !core_clk;
  always #5.0   cfg_clk  = !cfg_clk;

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
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  function automatic real fp_value(input logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 0) return 0.0;
    magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * (2.0 ** (real'(bits[30:23]) - 127.0));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] fp_bits(input real value);
    logic [63:0] double_bits;
    int exponent;
    if (value == 0.0) return 32'd0;
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    if (exponent < 1) return {double_bits[63], 31'd0};
    if (exponent > 254) return {double_bits[63], 31'h7F7FFFFF};
    return {double_bits[63], exponent[7:0], double_bits[51:29]};
  endfunction

  // --------------------------------------------------------------------------
  // Node memory
  // --------------------------------------------------------------------------
  logic [511:0] memory [logic [25:0]];

  typedef struct {
    bit          valid;
    bit          leaf;
    logic [25:0] pointer;
    int          low [3];
    int          high [3];
  } child_t;

  function automatic void put_node(input logic [25:0] line, input child_t child0, input child_t child1,
                                   input child_t child2, input child_t child3);
    logic [511:0] word;
    child_t children [4];
    children[0] = child0;
    children[1] = child1;
    children[2] = child2;
    children[3] = child3;
    word = '0;
    word[103:96]  = 8'd127;
    word[111:104] = 8'd127;
    word[119:112] = 8'd127;
    for (int child = 0; child < 4; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        word[120 + 48*child + 8*axis +: 8]       = 8'(children[child].low[axis]);
        word[120 + 48*child + 8*(axis + 3) +: 8] = 8'(children[child].high[axis]);
      end
      word[312 + 26*child +: 26] = children[child].pointer;
      word[416 + child] = children[child].valid;
      word[420 + child] = children[child].leaf;
    end
    memory[line] = word;
  endfunction

  function automatic child_t box(input bit leaf, input logic [25:0] pointer, input int x_low, input int x_high,
                                 input int y_low = 0, input int y_high = 200);
    child_t child;
    child.valid   = 1'b1;
    child.leaf    = leaf;
    child.pointer = pointer;
    child.low     = '{x_low, y_low, 0};
    child.high    = '{x_high, y_high, 200};
    return child;
  endfunction

  function automatic child_t none();
    child_t child;
    child.valid   = 1'b0;
    child.leaf    = 1'b0;
    child.pointer = '0;
    child.low     = '{0, 0, 0};
    child.high    = '{0, 0, 0};
    return child;
  endfunction

  // --------------------------------------------------------------------------
  // Reference traversal (exact for the values used here)
  // --------------------------------------------------------------------------
  typedef struct {
    bit          hit;
    bit          leaf;
    logic [25:0] pointer;
    logic [30:0] distance;
  } test_t;

  function automatic void box_test(input logic [255:0] ray, input logic [511:0] node, output test_t result [4]);
    real origin, inverse, low, high, entry_axis, exit_axis, entry, leave;
    for (int child = 0; child < 4; child++) begin
      entry = fp_value(ray[223:192]);
      leave = fp_value(ray[255:224]);
      for (int axis = 0; axis < 3; axis++) begin
        origin  = fp_value(ray[32*axis +: 32]);
        inverse = fp_value(ray[96 + 32*axis +: 32]);
        low     = real'(node[120 + 48*child + 8*axis +: 8]) - origin;
        high    = real'(node[120 + 48*child + 8*(axis + 3) +: 8]) - origin;
        entry_axis = inverse > 0 ? low * inverse : high * inverse;
        exit_axis  = inverse > 0 ? high * inverse : low * inverse;
        if (entry_axis > entry) entry = entry_axis;
        if (exit_axis < leave) leave = exit_axis;
      end
      result[child].hit      = node[416 + child] && entry <= leave;
      result[child].leaf     = node[420 + child];
      result[child].pointer  = node[312 + 26*child +: 26];
      result[child].distance = fp_bits(entry)[30:0];
    end
  endfunction

  function automatic void traverse(input logic [7:0] slot, input logic [255:0] ray, input logic [25:0] root,
                                   ref logic [63:0] records [$]);
    bit          stack_valid [8];
    logic [22:0] stack_key [8];
    logic [25:0] stack_line [8];
    bit          restart;
    logic [25:0] node;
    test_t       result [4];
    int          order [4];
    int          pushes [$];
    int          next;
    int          stored;
    int          excess;
    int          best;
    int          guard;

    for (int level = 0; level < 8; level++) stack_valid[level] = 0;
    restart = 0;
    node = root;
    for (guard = 0; guard < 1000; guard++) begin
      box_test(ray, memory[node], result);
      order = '{0, 1, 2, 3};
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 3 - i; j++) begin
          if (result[order[j]].distance > result[order[j+1]].distance) begin
            int swap;
            swap = order[j];
            order[j] = order[j+1];
            order[j+1] = swap;
          end
        end
      end
      next = -1;
      pushes.delete();
      for (int k = 0; k < 4; k++) begin
        int child = order[k];
        if (result[child].hit && result[child].leaf)
          records.push_back({1'b1, slot, result[child].pointer, result[child].distance[30:2]});
        else if (result[child].hit && next < 0)
          next = child;
        else if (result[child].hit)
          pushes.push_back(child);
      end
      if (next >= 0) begin
        bit drop_new [4];
        pushes.sort();
        stored = 0;
        for (int level = 0; level < 8; level++) stored += stack_valid[level];
        excess = stored + pushes.size() - 8;
        for (int child = 0; child < 4; child++) drop_new[child] = 0;
        for (int round = 0; round < excess; round++) begin
          // largest key; new before stored, higher child index, higher level
          int pick_kind = -1;
          int pick = -1;
          logic [22:0] pick_key = '0;
          foreach (pushes[p]) begin
            int child = pushes[p];
            logic [22:0] key = result[child].distance[30:8];
            if (!drop_new[child] && (pick_kind < 0 || key > pick_key || (key == pick_key && (pick_kind == 0 || child > pick)))) begin
              pick_kind = 1;
              pick = child;
              pick_key = key;
            end
          end
          for (int level = 0; level < 8; level++) begin
            if (stack_valid[level] && (pick_kind < 0 || stack_key[level] > pick_key || (stack_key[level] == pick_key && pick_kind == 0 && level > pick))) begin
              pick_kind = 0;
              pick = level;
              pick_key = stack_key[level];
            end
          end
          if (pick_kind == 1) drop_new[pick] = 1;
          else stack_valid[pick] = 0;
          restart = 1;
        end
        foreach (pushes[p]) begin
          int child = pushes[p];
          if (!drop_new[child]) begin
            for (int level = 0; level < 8; level++) begin
              if (!stack_valid[level]) begin
                stack_valid[level] = 1;
                stack_key[level] = result[child].distance[30:8];
                stack_line[level] = result[child].pointer;
                break;
              end
            end
          end
        end
        node = result[next].pointer;
      end else begin
        best = -1;
        for (int level = 0; level < 8; level++) begin
          if (stack_valid[level] && (best < 0 || stack_key[level] < stack_key[best])) best = level;
        end
        if (best < 0) begin
          records.push_back({1'b0, slot, restart, 54'd0});
          return;
        end
        stack_valid[best] = 0;
        node = stack_line[best];
      end
    end
    $error("reference traversal did not end");
  endfunction

  // --------------------------------------------------------------------------
  // L2 model: fills in request order, two beats, fixed latency
  // --------------------------------------------------------------------------
  logic [25:0] miss_queue [$];
  longint      miss_time [$];
  int          fill_latency = 12;

  // Inputs are driven and outputs sampled at the falling edge, so that a
  // transfer seen there happens at the next rising edge.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      miss_queue.delete();
      miss_time.delete();
      miss_ready = 1'b0;
    end else begin
      miss_ready = 1'b1;
      if (miss_valid && miss_ready) begin
        if (!memory.exists(miss_addr)) begin
          $error("miss to unknown line %h", miss_addr);
          errors++;
        end
        miss_queue.push_back(miss_addr);
        miss_time.push_back(cycle);
      end
    end
  end

  int          fill_state = 0;
  bit          fill_took = 0;
  logic [511:0] fill_line;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      fill_valid = 1'b0;
      fill_state = 0;
      fill_took  = 0;
    end else begin
      if (fill_took && fill_state == 1) begin
        fill_state = 2;
        fill_data  = fill_line[511:256];
      end else if (fill_took && fill_state == 2) begin
        fill_state = 0;
        fill_valid = 1'b0;
        void'(miss_queue.pop_front());
        void'(miss_time.pop_front());
      end
      if (fill_state == 0 && miss_queue.size() != 0 && cycle >= miss_time[0] + fill_latency) begin
        fill_line  = memory[miss_queue[0]];
        fill_state = 1;
        fill_valid = 1'b1;
        fill_data  = fill_line[255:0];
      end
      fill_took = fill_valid && fill_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Result collection and checking
  // --------------------------------------------------------------------------
  logic [63:0] expected [256][$];
  int          outstanding = 0;
  bit          random_ready = 0;
  bit          hold_results = 0;
  bit          ignore_results = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      res_ready = hold_results ? 1'b0 : random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
      if (res_valid && res_ready && !ignore_results) begin
        logic [7:0] slot;
        logic [63:0] want;
        slot = res_data[62:55];
        checks++;
        if (expected[slot].size() == 0) begin
          $error("unexpected record %h", res_data);
          errors++;
        end else begin
          want = expected[slot].pop_front();
          if (want !== res_data) begin
            $error("slot %0d: record %h, expected %h", slot, res_data, want);
            errors++;
          end
          if (!res_data[63])
            outstanding--;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  bit trace = 0;

  initial trace = $test$plusargs("trace");

  always @(negedge core_clk) begin
    if (trace && dut.fetch_insert_valid)
      $display("%0d insert slot %0d line %h", cycle, dut.fetch_insert_slot, dut.fetch_insert_line);
    if (trace && ray_valid && ray_ready)
      $display("%0d launch slot %0d root %h", cycle, ray_slot, ray_root);
    if (trace && (dut.launch_insert || dut.launch_park || dut.launch_drop))
      $display("%0d launch decision insert %b park %b drop %b slot %0d", cycle, dut.launch_insert, dut.launch_park, dut.launch_drop, dut.launch_slot);
    if (trace && dut.test_valid)
      $display("%0d test ray %h node %h", cycle, dut.test_ray, dut.line_q);
    if (trace && dut.iss_valid)
      $display("%0d issue slot %0d", cycle, dut.iss_slot);
    if (trace && dut.result_valid)
      $display("%0d result slot %0d hit %b leaf %b", cycle, dut.result_tag[33:26], dut.result_hit, dut.result_leaf);
    if (trace && res_valid && res_ready)
      $display("%0d record %h", cycle, res_data);
  end

  // --------------------------------------------------------------------------
  // Event counts
  // --------------------------------------------------------------------------
  int parks = 0;
  int activations = 0;
  int overflows = 0;
  int holds = 0;
  int restarts = 0;
  int max_active = 0;
  int kills = 0;
  int credit_stalls = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      parks       += int'(dut.launch_park);
      activations += int'(dut.act_insert);
      overflows   += int'(dut.overflow_valid);
      holds       += int'(dut.issue_hold);
      restarts    += int'(dut.done_valid && dut.done_restart);
      kills       += int'(dut.kill_c3 && dut.c3_valid) + int'(dut.kill_c1 && dut.iss_valid);
      credit_stalls += int'(dut.even && !dut.credit_ok);
      if ($countones(dut.ray_state.index_valid) > max_active)
        max_active = $countones(dut.ray_state.index_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Port tasks
  // --------------------------------------------------------------------------
  function automatic logic [255:0] make_ray(input real x, input real y, input real z, input real t_max = 1000.0);
    logic [255:0] ray;
    ray[31:0]    = fp_bits(x);
    ray[63:32]   = fp_bits(y);
    ray[95:64]   = fp_bits(z);
    ray[127:96]  = fp_bits(1.0);
    ray[159:128] = fp_bits(2.0 ** 64);
    ray[191:160] = fp_bits(2.0 ** 64);
    ray[223:192] = fp_bits(0.0);
    ray[255:224] = fp_bits(t_max);
    return ray;
  endfunction

  task automatic launch(input logic [7:0] slot, input logic [255:0] ray, input logic [25:0] root, input bit expect_drop = 0);
    if (!expect_drop) begin
      traverse(slot, ray, root, expected[slot]);
      outstanding++;
    end
    if (trace) begin
      $display("ray %h", ray);
      $display("node %h", memory[root]);
      foreach (expected[slot][k])
        $display("expect %h", expected[slot][k]);
    end
    @(negedge core_clk);
    ray_valid = 1'b1;
    ray_slot  = slot;
    ray_data  = ray;
    ray_root  = root;
    while (!ray_ready) @(negedge core_clk);
    @(negedge core_clk);
    ray_valid = 1'b0;
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    while (!reg_ack) @(negedge cfg_clk);
    read = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge cfg_clk);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    register_access(0, address, 0, value);
    checks++;
    if (value !== want) begin
      $error("%s reads %h, expected %h", name, value, want);
      errors++;
    end
  endtask

  task automatic wait_done(input int limit);
    int waited = 0;
    while (outstanding != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding != 0) begin
      $error("%0d rays still outstanding after %0d cycles", outstanding, limit);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Trees
  // --------------------------------------------------------------------------
  task automatic build_trees();
    // Small tree: root, two inner nodes, one deeper node
    put_node(26'h100, box(0, 26'h200, 10, 20), box(1, 26'h3001, 5, 8), box(0, 26'h300, 30, 40), box(1, 26'h3002, 25, 26, 60, 70));
    put_node(26'h200, box(1, 26'h4001, 12, 14), box(1, 26'h4002, 11, 13), box(0, 26'h400, 15, 18), none());
    put_node(26'h300, box(1, 26'h5001, 31, 33), box(1, 26'h5002, 35, 36), none(), none());
    put_node(26'h400, box(1, 26'h6001, 16, 17), none(), none(), none());

    // Wide tree: three levels of four inner children, which overflows the stack
    put_node(26'h1000, box(0, 26'h1100, 2, 90), box(0, 26'h1E01, 60, 90), box(0, 26'h1E02, 50, 90), box(0, 26'h1E03, 70, 90));
    put_node(26'h1100, box(0, 26'h1E04, 40, 90), box(0, 26'h1200, 3, 90), box(0, 26'h1E05, 45, 90), box(0, 26'h1E06, 55, 90));
    put_node(26'h1200, box(0, 26'h1E07, 65, 90), box(0, 26'h1E08, 42, 90), box(0, 26'h1300, 4, 90), box(0, 26'h1E09, 30, 90));
    put_node(26'h1300, box(1, 26'h7001, 6, 7), box(1, 26'h7002, 5, 9), none(), none());
    for (int k = 1; k <= 9; k++) begin
      put_node(26'h1E00 + 26'(k), box(1, 26'h7100 + 26'(k), 60 + k, 90), none(), none(), none());
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;

    // Flops start at random values, so assertions wait for the reset
    $assertoff;
    build_trees();
    repeat (8) @(posedge core_clk);
    $asserton;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    while (!ray_ready) @(negedge core_clk);
    $display("ray_ready at cycle %0d", cycle);

    expect_register(8'h00, 32'h524E_4300, "ID");

    // One ray on the small tree
    launch(8'd5, make_ray(0.5, 10.5, 10.5), 26'h100);
    wait_done(2000);

    // A busy-slot launch is dropped
    launch(8'd9, make_ray(0.5, 100.5, 10.5), 26'h100);
    launch(8'd9, make_ray(0.5, 100.5, 10.5), 26'h100, 1);
    wait_done(2000);
    expect_register(8'h03, 32'h2, "ERROR");
    register_access(1, 8'h03, 32'h2, value);
    expect_register(8'h03, 32'h0, "ERROR after clear");

    // Overflow and restart
    launch(8'd17, make_ray(0.5, 10.5, 10.5), 26'h1000);
    wait_done(4000);

    // Many rays at once: the window fills and rays park
    random_ready = 1;
    for (int k = 0; k < 40; k++) begin
      launch(8'(40 + k), make_ray(0.5 + real'(k % 7), 10.5 + real'(k % 5) * 13.75, 10.5), (k % 3 == 0) ? 26'h1000 : 26'h100);
    end
    wait_done(20000);
    random_ready = 0;

    expect_register(8'h04, 32'd43, "LAUNCHES");
    expect_register(8'h05, 32'd43, "COMPLETIONS");
    expect_register(8'h02, 32'h1, "STATUS");

    // Back-pressure: the queue fills and credits stop the tester
    hold_results = 1;
    for (int k = 0; k < 12; k++) begin
      launch(8'(100 + k), make_ray(0.5, 10.5 + real'(k % 4) * 13.75, 10.5), 26'h100);
    end
    repeat (600) @(negedge core_clk);
    checks++;
    if (dut.result.available >= 6'd5 || dut.result.count + dut.result.available != 6'd40) begin
      $error("under back-pressure the queue holds %0d records with %0d credits free", dut.result.count, dut.result.available);
      errors++;
    end
    hold_results = 0;
    wait_done(4000);

    // Invalidate all, then a ray that refetches
    register_access(1, 8'h01, 32'h3, value);
    expect_register(8'h01, 32'h1, "CONTROL");
    launch(8'd200, make_ray(0.5, 10.5, 10.5), 26'h100);
    wait_done(2000);

    // Core reset in mid-traffic, with a register read across it
    random_ready = 1;
    for (int k = 0; k < 30; k++) begin
      launch(8'(k), make_ray(0.5 + real'(k % 7), 10.5 + real'(k % 5) * 13.75, 10.5), (k % 3 == 0) ? 26'h1000 : 26'h100);
    end
    repeat (60) @(negedge core_clk);
    fork
      begin
        logic [31:0] completions;
        register_access(0, 8'h05, 0, completions);
        $display("COMPLETIONS across the core reset reads %0d", completions);
      end
      begin
        repeat (3) @(negedge cfg_clk);
        ignore_results = 1;
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        for (int slot = 0; slot < 256; slot++) expected[slot].delete();
        outstanding = 0;
        repeat (4) @(negedge core_clk);
        ignore_results = 0;
      end
    join
    while (!ray_ready) @(negedge core_clk);
    for (int k = 0; k < 30; k++) begin
      launch(8'(k), make_ray(0.5 + real'(k % 7), 10.5 + real'(k % 5) * 13.75, 10.5), (k % 3 == 0) ? 26'h1000 : 26'h100);
    end
    wait_done(20000);
    random_ready = 0;
    expect_register(8'h03, 32'h0, "ERROR after the core reset");
    expect_register(8'h04, 32'd30, "LAUNCHES after the core reset");

    repeat (20) @(posedge core_clk);
    for (int slot = 0; slot < 256; slot++) begin
      if (expected[slot].size() != 0) begin
        $error("slot %0d: %0d records missing", slot, expected[slot].size());
        errors++;
      end
    end
    $display("parks %0d, activations %0d, overflows %0d, restarts %0d, issue holds %0d, most active %0d, kills %0d, credit stalls %0d",
             parks, activations, overflows, restarts, holds, max_active, kills, credit_stalls);
    $display("core test: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
