// ============================================================================
// rnc_miss_queue.sv : miss requests in order, from lookup to fill
// ============================================================================

module rnc_miss_queue
  import rnc_pkg::*;
#(
  parameter int ENTRIES = WINDOW_ENTRIES,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic               scan_en,

  input  logic               push,
  input  logic [INDEX_W-1:0] push_entry,

  output logic [INDEX_W-1:0] send_entry,
  input  logic [LINE_W-1:0]  send_line,
  output logic               miss_valid,
  input  logic               miss_ready,
  output logic [LINE_W-1:0]  miss_addr,
  output logic               miss_event,

  output logic [INDEX_W-1:0] fill_entry,
  output logic               outstanding,
  input  logic               fill_done,
  output logic               empty
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  // One queue of entry indices with three pointers: the next write, the next
  // request to send and the oldest request that the L2 has taken.
  logic [INDEX_W-1:0] queue [ENTRIES];
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] send_pointer;
  logic [INDEX_W-1:0] fill_pointer;
  logic [COUNT_W-1:0] unsent;
  logic [COUNT_W-1:0] taken;
  logic [COUNT_W-1:0] held;
  logic               load;
  logic               sent;

  function automatic logic [INDEX_W-1:0] advance(logic [INDEX_W-1:0] pointer);
    if (pointer == INDEX_W'(ENTRIES - 1))
      return '0;
    else
      return pointer + 1'b1;
  endfunction

  assign send_entry  = queue[send_pointer];
  assign fill_entry  = queue[fill_pointer];
  assign outstanding = taken != '0;
  assign empty       = held == '0;
  assign load        = unsent != '0 && (!miss_valid || miss_ready);

  // --------------------------------------------------------------------------
  // Queue and counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      send_pointer  <= '0;
      fill_pointer  <= '0;
      unsent        <= '0;
      taken         <= '0;
      held          <= '0;
      sent          <= 1'b0;
    end else begin
      sent   <= miss_valid && miss_ready;
      unsent <= unsent + COUNT_W'(push) - COUNT_W'(load);
      taken  <= taken + COUNT_W'(sent) - COUNT_W'(fill_done);
      held   <= held + COUNT_W'(push) - COUNT_W'(fill_done);
      if (push)
        write_pointer <= advance(write_pointer);
      if (load)
        send_pointer <= advance(send_pointer);
      if (fill_done)
        fill_pointer <= advance(fill_pointer);
    end
  end

  assign miss_event = sent;

  // --------------------------------------------------------------------------
  // Miss port register
  // --------------------------------------------------------------------------
  logic address_clk;

  always_ff @(posedge clk) begin
    if (port_rst)
      miss_valid <= 1'b0;
    else if (load)
      miss_valid <= 1'b1;
    else if (miss_ready)
      miss_valid <= 1'b0;
  end

  rnc_clock_gate address_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst)
      miss_addr <= '0;
    else
      miss_addr <= send_line;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst)
    push |-> held != COUNT_W'(ENTRIES));

  fill_only_when_taken: assert property (@(posedge clk) disable iff (rst)
    fill_done |-> outstanding);

endmodule
