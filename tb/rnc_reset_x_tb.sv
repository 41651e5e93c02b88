// ============================================================================
// rnc_reset_x_tb.sv : four-state reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module rnc_reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real CFG_PERIOD  = 10.0;
  localparam int  READY_LIMIT = 80;

  // ==========================================================================
  // Ports, inputs idle
  // ==========================================================================
  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  wire          ray_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          miss_valid;
  wire  [25:0]  miss_addr;
  wire          fill_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  rnc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ray_valid  (1'b0),
    .ray_ready  (ray_ready),
    .ray_slot   (8'd0),
    .ray_data   (256'd0),
    .ray_root   (26'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .miss_valid (miss_valid),
    .miss_ready (1'b1),
    .miss_addr  (miss_addr),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_data  (256'd0),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_PERIOD * 0.37);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  int core_edges = 0;
  int cfg_edges  = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge cfg_clk)
    cfg_edges++;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets are low from time zero and each is released after the
  // number of its clock's edges given on the command line, the
  // specification's minimum of four by default.
  int core_reset_edges;
  int cfg_reset_edges;
  int run_cycles;
  int core_release   = -1;
  bit core_done      = 1'b0;
  bit cfg_done       = 1'b0;

  initial begin
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges))
      core_reset_edges = 4;
    if (!$value$plusargs("cfg_reset_edges=%d", cfg_reset_edges))
      cfg_reset_edges = 4;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 200;
    $display("core_rst_n low for %0d core_clk edges, cfg_rst_n for %0d cfg_clk edges",
             core_reset_edges, cfg_reset_edges);
  end

  initial begin
    #0;
    wait (core_edges == core_reset_edges);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    core_release = core_edges;
    repeat (run_cycles) @(negedge core_clk);
    core_done = 1'b1;
  end

  initial begin
    #0;
    wait (cfg_edges == cfg_reset_edges);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (core_done);
    @(negedge cfg_clk);
    cfg_done = 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Checked at every falling edge from the third rising edge that samples
  // the reset low, where the port flops are cleared. Ready and valid
  // outputs must also be low until the reset has ended.
  int failures    = 0;
  int ready_cycle = -1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL: %s", message);
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      if ($isunknown(ray_ready))
        fail($sformatf("ray_ready is %b after core_clk edge %0d", ray_ready, core_edges));
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b after core_clk edge %0d", res_valid, core_edges));
      if ($isunknown(miss_valid))
        fail($sformatf("miss_valid is %b after core_clk edge %0d", miss_valid, core_edges));
      if ($isunknown(fill_ready))
        fail($sformatf("fill_ready is %b after core_clk edge %0d", fill_ready, core_edges));
      if ((core_release < 0 || core_edges <= core_release + 1) &&
          (ray_ready !== 1'b0 || res_valid !== 1'b0 || miss_valid !== 1'b0 || fill_ready !== 1'b0))
        fail($sformatf("ready or valid not low in reset after core_clk edge %0d (%b%b%b%b)",
                       core_edges, ray_ready, res_valid, miss_valid, fill_ready));
      if (ready_cycle < 0 && core_release >= 0 && ray_ready === 1'b1)
        ready_cycle = core_edges - core_release;
    end
  end

  // No request is made, so reg_ack stays low once the cfg reset has acted
  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b after cfg_clk edge %0d", reg_ack, cfg_edges));
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic note_unknown(input string name, input logic [255:0] value, input int width);
    int count;
    string bits;

    count = 0;
    bits  = "";
    for (int position = width - 1; position >= 0; position--) begin
      if ($isunknown(value[position])) begin
        count++;
        bits = {bits, $sformatf(" %0d", position)};
      end
    end
    if (count == width)
      $display("note: %s all %0d bits unknown", name, width);
    else if (count > 0)
      $display("note: %s %0d of %0d bits unknown:%s", name, count, width, bits);
  endtask

  initial begin
    wait (core_done && cfg_done);

    if (ready_cycle < 0)
      fail($sformatf("ray_ready not high within %0d core_clk cycles after the reset", run_cycles));
    else if (ready_cycle > READY_LIMIT + 1)
      fail($sformatf("ray_ready high %0d cycles after the first edge that samples core_rst_n high, limit %0d",
                     ready_cycle - 1, READY_LIMIT));
    else
      $display("ray_ready high %0d core_clk cycles after the first edge that samples core_rst_n high",
               ready_cycle - 1);

    note_unknown("res_data", 256'(res_data), 64);
    note_unknown("miss_addr", 256'(miss_addr), 26);
    note_unknown("reg_rdata", 256'(reg_rdata), 32);
    note_unknown("scan_out", 256'(scan_out), 8);

    if (failures == 0)
      $display("RESET-X PASS: control outputs known from the third reset edge, ray_ready after the walk");
    else
      $display("RESET-X FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 2000);
    $display("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
