// ============================================================================
// rnc_fill.sv : fill engine, victim choice and tag walks
// ============================================================================

module rnc_fill
  import rnc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic               even,
  input  logic               scan_en,

  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic [255:0]       fill_data,

  input  logic               outstanding,
  input  logic [LINE_W-1:0]  head_line,
  input  logic [WAYS-1:0]    needed_ways,
  output logic               fill_done,
  output logic [1:0]         fill_way,

  input  logic               inv_start,
  input  logic               parity_inject,
  output logic               walk_busy,
  output logic               walk_start,
  output logic               engine_idle,

  output logic [2*WAYS-1:0]  tag_write,
  output logic [SET_W-1:0]   tag_write_set,
  output logic [TAG_W+1:0]   tag_write_word,

  output logic               data_write_lo,
  output logic               data_write_hi,
  output logic               data_write_bank,
  output logic [SET_W+1:0]   data_write_row,
  output logic [255:0]       data_write_lo_data,
  output logic [255:0]       data_write_hi_data
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    INVALIDATE = 3'd1,
    WAIT_1     = 3'd2,
    WAIT_2     = 3'd3,
    DATA       = 3'd4,
    VALIDATE   = 3'd5
  } fill_state_t;

  typedef enum logic [1:0] {
    WALK_RESET   = 2'd0,
    WALK_NONE    = 2'd1,
    WALK_PENDING = 2'd2,
    WALK_RUN     = 2'd3
  } walk_state_t;

  fill_state_t       state;
  fill_state_t       state_n;
  walk_state_t       walk;
  logic [SET_W-1:0]  walk_row;
  logic [LINE_W-1:0] line;
  logic [1:0]        pointer;
  logic              hi_staged;
  logic              lo_written;
  logic              hi_written;
  logic              line_done;
  logic              accept;
  logic              accept_low;

  // --------------------------------------------------------------------------
  // Way valid bits
  // --------------------------------------------------------------------------
  // A copy of the tags' valid bits, one row of both banks per set, written
  // with the tag macros. Every row write takes its word from one bus, so a
  // fill keeps its own row from the read made at the low beat. No other
  // write reaches that row before the fill's tag is valid again.
  logic [2*WAYS-1:0] row_valid [1 << SET_W];
  logic [SET_W:0]    head_row;
  logic [2*WAYS-1:0] head_valid;
  logic [2*WAYS-1:0] line_valid;
  logic [2*WAYS-1:0] row_word;

  // The head is known two cycles before its low beat can be taken
  always_ff @(posedge clk) begin
    head_row   <= head_line[SET_W:0];
    head_valid <= row_valid[head_row[SET_W:1]];
  end

  assign row_word = (line_valid & ~tag_write) | ({2*WAYS{tag_write_word[TAG_W]}} & tag_write);

  always_ff @(posedge clk) begin
    if (accept_low)
      line_valid <= head_valid;
    else if (|tag_write)
      line_valid <= row_word;
  end

  for (genvar set = 0; set < (1 << SET_W); set++) begin : g_row
    logic              row_clk;
    logic [2*WAYS-1:0] value;

    rnc_clock_gate row_gate (
      .clk         (clk),
      .enable      (|tag_write && tag_write_set == SET_W'(set)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_word;
    end

    assign row_valid[set] = value;
  end

  // --------------------------------------------------------------------------
  // Victim: first invalid way, else first way from the pointer, not needed
  // --------------------------------------------------------------------------
  // One pointer serves every set. It only decides in a full set, where it
  // acts as a cheap pseudo-random choice.
  logic [WAYS-1:0] free_ways;
  logic [1:0]      victim;

  assign free_ways = ~head_valid[head_row[0]*WAYS +: WAYS] & ~needed_ways;

  always_comb begin
    victim = pointer;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (!needed_ways[2'(pointer + 2'(k))])
        victim = 2'(pointer + 2'(k));
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w])
        victim = 2'(w);
    end
  end

  // --------------------------------------------------------------------------
  // Fill engine
  // --------------------------------------------------------------------------
  logic accept_high;
  logic hi_staged_n;
  logic lo_written_n;
  logic hi_written_n;

  assign accept       = fill_valid && fill_ready;
  assign accept_low   = accept && state == IDLE;
  assign accept_high  = accept && state != IDLE;
  assign hi_staged_n  = !accept_low && (hi_staged || accept_high);
  assign lo_written_n = !accept_low && (lo_written || data_write_lo);
  assign hi_written_n = !accept_low && (hi_written || data_write_hi);

  always_comb begin
    state_n = state;
    case (state)
      IDLE:       if (accept_low) state_n = INVALIDATE;
      INVALIDATE: if (even) state_n = WAIT_1;
      WAIT_1:     state_n = WAIT_2;
      WAIT_2:     state_n = DATA;
      DATA:       if (!even && hi_staged) state_n = VALIDATE;
      VALIDATE:   if (even) state_n = IDLE;
      default:    state_n = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      pointer    <= '0;
      hi_staged  <= 1'b0;
      lo_written <= 1'b0;
      hi_written <= 1'b0;
      line_done  <= 1'b0;
    end else begin
      state      <= state_n;
      line_done  <= fill_done;
      hi_staged  <= hi_staged_n;
      lo_written <= lo_written_n;
      hi_written <= hi_written_n;
      if (fill_done)
        pointer <= fill_way + 2'd1;
    end
  end

  // High beat while a line is in progress, else a new line two cycles
  // after the last, once the needed ways follow the new head
  always_ff @(posedge clk) begin
    if (port_rst)
      fill_ready <= 1'b0;
    else if (state_n != IDLE)
      fill_ready <= !hi_staged_n;
    else
      fill_ready <= state == IDLE && !line_done && outstanding && !(&needed_ways)
                 && walk == WALK_NONE;
  end

  always_ff @(posedge clk) begin
    if (accept_low) begin
      line     <= head_line;
      fill_way <= victim;
    end
  end

  // Beat staging is the fill port's input register
  logic low_clk;
  logic high_clk;

  rnc_clock_gate low_gate (
    .clk         (clk),
    .enable      (accept_low),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rnc_clock_gate high_gate (
    .clk         (clk),
    .enable      (accept_high),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst)
      data_write_lo_data <= '0;
    else
      data_write_lo_data <= fill_data;
  end

  always_ff @(posedge high_clk) begin
    if (rst)
      data_write_hi_data <= '0;
    else
      data_write_hi_data <= fill_data;
  end

  assign engine_idle = state == IDLE;

  // --------------------------------------------------------------------------
  // Tag walks
  // --------------------------------------------------------------------------
  // The reset walk writes a row every cycle, the invalidate walk on the tag
  // write parity. The invalidate walk starts between fill lines.
  walk_state_t walk_n;
  logic        walk_write;

  always_comb begin
    walk_n = walk;
    case (walk)
      WALK_RESET:   if (walk_write && &walk_row) walk_n = WALK_NONE;
      WALK_NONE:    if (inv_start) walk_n = WALK_PENDING;
      WALK_PENDING: if (walk_start) walk_n = WALK_RUN;
      default:      if (walk_write && &walk_row) walk_n = WALK_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk     <= WALK_RESET;
      walk_row <= '0;
    end else begin
      walk <= walk_n;
      if (walk_write)
        walk_row <= walk_row + 1'b1;
    end
  end

  assign walk_busy  = walk != WALK_NONE;
  assign walk_start = walk == WALK_PENDING && state == IDLE && !fill_ready;

  // --------------------------------------------------------------------------
  // Macro writes, decided a cycle ahead so that the macro pins hang on flops
  // --------------------------------------------------------------------------
  logic             tag_invalidate;
  logic [TAG_W+1:0] tag_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_write     <= 1'b1;
      tag_invalidate <= 1'b0;
      fill_done      <= 1'b0;
      data_write_lo  <= 1'b0;
      data_write_hi  <= 1'b0;
    end else begin
      walk_write     <= walk_n == WALK_RESET || (walk_n == WALK_RUN && !even);
      tag_invalidate <= state_n == INVALIDATE && !even;
      fill_done      <= state_n == VALIDATE && !even;
      data_write_lo  <= state_n == DATA && even && !lo_written_n;
      data_write_hi  <= state_n == DATA && even && hi_staged_n && !hi_written_n;
    end
  end

  always_ff @(posedge clk) begin
    if (state_n == VALIDATE)
      tag_word <= {^{1'b1, line[LINE_W-1:LINE_W-TAG_W]} ^ parity_inject, 1'b1, line[LINE_W-1:LINE_W-TAG_W]};
    else
      tag_word <= '0;
  end

  always_comb begin
    tag_write = '0;
    if (walk_write)
      tag_write = '1;
    else if (tag_invalidate || fill_done)
      tag_write[{line[0], fill_way}] = 1'b1;
  end

  assign tag_write_set   = walk_write ? walk_row : line[SET_W:1];
  assign tag_write_word  = walk_write ? '0 : tag_word;
  assign data_write_bank = line[0];
  assign data_write_row  = {line[SET_W:1], fill_way};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  victim_not_needed: assert property (@(posedge clk) disable iff (rst)
    accept_low |-> !needed_ways[victim]);

  head_valid_current: assert property (@(posedge clk) disable iff (rst)
    accept_low |-> head_row == head_line[SET_W:0] && head_valid == row_valid[head_line[SET_W:1]]);

  invalid_way_first: assert property (@(posedge clk) disable iff (rst)
    accept_low && !(&head_valid[head_row[0]*WAYS +: WAYS]) |-> !head_valid[{head_row[0], victim}]);

  walk_and_fill_apart: assert property (@(posedge clk) disable iff (rst)
    walk_write |-> !(tag_invalidate || fill_done));

  fill_only_when_owed: assert property (@(posedge clk) disable iff (rst)
    accept_low |-> outstanding);

endmodule
