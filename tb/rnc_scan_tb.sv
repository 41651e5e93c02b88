// ============================================================================
// rnc_scan_tb.sv : scan load and unload of every chain
// ============================================================================

`timescale 1ns/1ps

module rnc_scan_tb;

  localparam int  CHAINS      = 8;
  localparam real SHIFT_CLOCK = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  wire          ray_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          miss_valid;
  wire  [25:0]  miss_addr;
  wire          fill_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  rnc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ray_valid  (1'b0),
    .ray_ready  (ray_ready),
    .ray_slot   (8'd0),
    .ray_data   (256'd0),
    .ray_root   (26'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .miss_valid (miss_valid),
    .miss_ready (1'b0),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths, clocks and flop order, generated from the chain file
  `include "rnc_scan_chains.svh"

  // ==========================================================================
  // Shift clocks
  // ==========================================================================
  // Both at the shift rate, cfg_clk offset so that no edges coincide
  always #(SHIFT_CLOCK / 2) core_clk = ~core_clk;

  initial begin
    #(SHIFT_CLOCK * 0.3);
    forever #(SHIFT_CLOCK / 2) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Load and unload
  // ==========================================================================
  // The stream enters at scan_in one bit a cycle, the load pattern first and
  // then the unload pattern. Every SDFH link inverts, so after c edges flop i
  // (0 next to scan_in) holds stream bit c-1-i inverted i+1 times, and
  // scan_out gives bit c-L inverted L times. Every filled flop is compared
  // at every cycle, so that two swapped flops show at the first cycle in
  // which their bits differ.
  int seed;
  int mismatches = 0;
  bit [CHAINS-1:0] finished = '0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Only the first mismatch of each flop is printed, and the first few of
  // each scan_out, since one broken link repeats at every later cycle.
  int printed = 0;

  task automatic report(input int chain, input int cycle, input int position, input string what,
                        input logic expected, input logic actual, input bit first);
    mismatches++;
    if (first && (what != "flop" || printed < 30)) begin
      if (what == "flop")
        printed++;
      $display("MISMATCH chain %0d position %0d %s at cycle %0d: expected %b got %b",
               chain, position, what, cycle, expected, actual);
    end
  endtask

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic [2*LONGEST-1:0] stream;
    logic [LONGEST-1:0]   state;
    logic [LONGEST-1:0]   reported = '0;
    int                   flop_errors = 0;
    int                   output_errors = 0;

    task automatic next_cycle();
      if (chain_on_cfg(k))
        @(negedge cfg_clk);
      else
        @(negedge core_clk);
    endtask

    initial begin : shift
      int length;
      logic [31:0] random;
      logic expected;

      length = chain_length(k);
      random = 32'h9E37_79B9 ^ (seed * CHAINS + k);
      for (int bit_index = 0; bit_index < 2 * LONGEST; bit_index++) begin
        random            = xorshift(random);
        stream[bit_index] = random[0];
      end

      for (int cycle = 0; cycle <= 2 * length; cycle++) begin
        next_cycle();

        // Flops against the stream
        peek_chain(k, state);
        for (int position = 0; position < length && position < cycle; position++) begin
          expected = stream[cycle - 1 - position] ^ !position[0];
          if (state[position] !== expected) begin
            report(k, cycle, position, "flop", expected, state[position], !reported[position]);
            reported[position] = 1'b1;
            flop_errors++;
          end
        end

        // scan_out once the first bit has gone through
        if (cycle >= length && cycle < 2 * length) begin
          expected = stream[cycle - length] ^ length[0];
          if (scan_out[k] !== expected) begin
            report(k, cycle, cycle - length, "scan_out", expected, scan_out[k], output_errors < 5);
            output_errors++;
          end
        end

        if (cycle < 2 * length)
          scan_in[k] = stream[cycle];
      end

      $display("chain %0d: %0d flops on %0s, %0d flop and %0d scan_out mismatches", k, length,
               chain_on_cfg(k) ? "cfg_clk" : "core_clk", flop_errors, output_errors);
      $fflush;
      finished[k] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict and watchdog
  // ==========================================================================
  initial begin
    wait (finished == '1);
    if (mismatches == 0)
      $display("SCAN PASS: %0d chains loaded and unloaded", CHAINS);
    else
      $display("SCAN FAIL: %0d mismatches", mismatches);
    $finish;
  end

  initial begin
    #(SHIFT_CLOCK * (2 * LONGEST + 20));
    $display("SCAN FAIL: watchdog, chains finished %b", finished);
    $finish;
  end

endmodule
