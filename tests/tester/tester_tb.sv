// ============================================================================
// tester_tb.sv : unit testbench of rnc_tester against golden vectors
// ============================================================================

module tester_tb;

  localparam int TAG_W   = 16;
  localparam int LATENCY = 7;

  logic               clk = 1'b0;
  logic               rst;
  logic               in_valid;
  logic [255:0]       in_ray;
  logic [511:0]       in_node;
  logic [TAG_W-1:0]   in_tag;
  logic               out_valid;
  logic [TAG_W-1:0]   out_tag;
  logic [3:0]         out_hit;
  logic [3:0]         out_leaf;
  logic [4*26-1:0]    out_ptr;
  logic [4*31-1:0]    out_dist;

  always #5 clk = ~clk;

  rnc_tester #(.TAG_W(TAG_W)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ray    (in_ray),
    .in_node   (in_node),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_hit   (out_hit),
    .out_leaf  (out_leaf),
    .out_ptr   (out_ptr),
    .out_dist  (out_dist)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [255:0]    vector_ray   [$];
  logic [511:0]    vector_node  [$];
  logic [15:0]     vector_tag   [$];
  logic [3:0]      vector_hit   [$];
  logic [3:0]      vector_leaf  [$];
  logic [4*26-1:0] vector_ptr   [$];
  logic [4*31-1:0] vector_dist  [$];

  task automatic load_vectors(input string path);
    int              file;
    int              fields;
    logic [255:0]    ray;
    logic [511:0]    node;
    logic [15:0]     tag;
    logic [3:0]      hit;
    logic [3:0]      leaf;
    logic [4*26-1:0] ptr;
    logic [4*31-1:0] distance;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", ray, node, tag, hit, leaf, ptr, distance);
      if (fields == 7) begin
        vector_ray.push_back(ray);
        vector_node.push_back(node);
        vector_tag.push_back(tag);
        vector_hit.push_back(hit);
        vector_leaf.push_back(leaf);
        vector_ptr.push_back(ptr);
        vector_dist.push_back(distance);
      end
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int lost = 0;
  int expected_index [$];
  int expected_cycle [$];
  logic            flush;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [255:0] noise_ray();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] noise_node();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  logic [TAG_W-1:0] held_tag;
  logic [3:0]       held_hit;
  logic [3:0]       held_leaf;
  logic [4*26-1:0]  held_ptr;
  logic [4*31-1:0]  held_dist;
  logic             held_known = 1'b0;

  // A result registered at the edge before the reset edge is still valid, so
  // it is checked before the rays still in flight are dropped.
  always @(negedge clk) begin
    if (out_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without a ray", cycle);
        errors++;
      end else begin
        automatic int index = expected_index.pop_front();
        automatic int start = expected_cycle.pop_front();
        if (cycle - start != LATENCY) begin
          $display("ERROR vector %0d: latency %0d", index, cycle - start);
          errors++;
        end
        if (out_tag !== vector_tag[index] || out_hit !== vector_hit[index] ||
            out_leaf !== vector_leaf[index] || out_ptr !== vector_ptr[index] ||
            out_dist !== vector_dist[index]) begin
          $display("ERROR vector %0d: hit %h/%h leaf %h/%h tag %h/%h", index, out_hit,
                   vector_hit[index], out_leaf, vector_leaf[index], out_tag, vector_tag[index]);
          for (int c = 0; c < 4; c++) begin
            if (out_dist[31*c +: 31] !== vector_dist[index][31*c +: 31]) begin
              $display("  child %0d distance %h expected %h", c, out_dist[31*c +: 31],
                       vector_dist[index][31*c +: 31]);
            end
          end
          if (out_ptr !== vector_ptr[index]) begin
            $display("  pointers %h expected %h", out_ptr, vector_ptr[index]);
          end
          errors++;
        end
        checked++;
      end
      held_tag   = out_tag;
      held_hit   = out_hit;
      held_leaf  = out_leaf;
      held_ptr   = out_ptr;
      held_dist  = out_dist;
      held_known = 1'b1;
    end else if (held_known && !rst) begin
      if (out_tag !== held_tag || out_hit !== held_hit || out_leaf !== held_leaf ||
          out_ptr !== held_ptr || out_dist !== held_dist) begin
        $display("ERROR cycle %0d: outputs changed without out_valid", cycle);
        errors++;
      end
    end
    if (expected_cycle.size() != 0 && cycle - expected_cycle[0] > LATENCY) begin
      $display("ERROR vector %0d: no result after %0d cycles", expected_index[0], LATENCY);
      void'(expected_index.pop_front());
      void'(expected_cycle.pop_front());
      errors++;
    end
    if (flush) begin
      lost = lost + expected_index.size();
      expected_index.delete();
      expected_cycle.delete();
      held_known = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus: a ray every two to five cycles, noise outside cycles 4 and 5
  // --------------------------------------------------------------------------
  task automatic idle();
    in_valid = 1'b0;
    in_ray   = noise_ray();
    in_node  = noise_node();
    in_tag   = TAG_W'($urandom);
    @(posedge clk);
    #1;
  endtask

  task automatic issue(input int index);
    in_valid = 1'b1;
    in_ray   = vector_ray[index];
    in_node  = vector_node[index];
    in_tag   = vector_tag[index];
    expected_index.push_back(index);
    expected_cycle.push_back(cycle);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_tag   = TAG_W'($urandom);
    @(posedge clk);
    #1;
  endtask

  // Mid-run resets, one for each distance from the last ray's entry, so
  // that a reset edge meets every stage of a ray and its output cycle
  localparam int PHASES = LATENCY + 3;

  task automatic reset_in_flight();
    rst = 1'b1;
    flush = 1'b1;
    idle();
    flush = 1'b0;
    idle();
    rst = 1'b0;
  endtask

  initial begin
    string path;
    int    phase;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=<file>");
    end
    load_vectors(path);
    if (vector_ray.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    phase = 0;

    flush = 1'b0;
    rst   = 1'b1;
    idle();
    idle();
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid not cleared by reset");
      errors++;
    end
    rst = 1'b0;

    for (int index = 0; index < vector_ray.size(); index++) begin
      // Reset with rays in flight: they are lost and out_valid stays low
      if (phase < PHASES && index == (phase + 1) * vector_ray.size() / (PHASES + 1)) begin
        repeat (phase) idle();
        reset_in_flight();
        phase++;
      end
      issue(index);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3)) idle();
      end
    end
    repeat (LATENCY + 2) idle();

    if (checked + lost != vector_ray.size()) begin
      $display("ERROR: %0d results checked and %0d rays lost to resets, %0d issued",
               checked, lost, vector_ray.size());
      errors++;
    end
    $display("NOTE: %0d of %0d results checked, %0d rays lost to %0d resets", checked,
             vector_ray.size(), lost, phase);
    if (errors == 0 && checked > 0 && phase == PHASES) begin
      $display("tester_tb: PASS, %0d results checked", checked);
    end else begin
      $display("tester_tb: FAIL, %0d errors, %0d results checked", errors, checked);
    end
    $finish;
  end

endmodule
