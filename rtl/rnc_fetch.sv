// ============================================================================
// rnc_fetch.sv : window, node cache, fill engine and miss queue
// ============================================================================

module rnc_fetch
  import rnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         even,
  input  logic         scan_en,

  input  logic         ins_valid,
  input  logic [7:0]   ins_slot,
  input  logic [25:0]  ins_line,

  input  logic         credit_ok,
  input  logic         issue_hold,
  output logic         iss_valid,
  output logic [7:0]   iss_slot,
  output logic         iss_first,

  output logic         kill_c1,
  output logic         kill_c3,

  output logic [511:0] line_q,

  input  logic         inv_start,
  input  logic         parity_inject,
  output logic         walk_busy,
  output logic         fetch_idle,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         err_parity,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_addr,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data
);

  localparam int INDEX_W = $clog2(WINDOW_ENTRIES);

  logic [LINE_W-1:0]  iss_line;
  logic               lookup_hit;
  logic               miss_push;
  logic [INDEX_W-1:0] miss_entry;
  logic [INDEX_W-1:0] send_entry;
  logic [LINE_W-1:0]  send_line;
  logic [INDEX_W-1:0] fill_entry;
  logic [LINE_W-1:0]  fill_line;
  logic [WAYS-1:0]    needed_ways;
  logic               fill_done;
  logic [1:0]         fill_way;
  logic               walk_start;
  logic               window_empty;
  logic               outstanding;
  logic               queue_empty;
  logic               engine_idle;

  logic [2*WAYS-1:0]  tag_write;
  logic [SET_W-1:0]   tag_write_set;
  logic [TAG_W+1:0]   tag_write_word;
  logic               data_write_lo;
  logic               data_write_hi;
  logic               data_write_bank;
  logic [SET_W+1:0]   data_write_row;
  logic [255:0]       data_write_lo_data;
  logic [255:0]       data_write_hi_data;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  rnc_window window (
    .clk          (clk),
    .rst          (rst),
    .even         (even),
    .scan_en      (scan_en),
    .ins_valid    (ins_valid),
    .ins_slot     (ins_slot),
    .ins_line     (ins_line),
    .credit_ok    (credit_ok),
    .issue_hold   (issue_hold),
    .iss_valid    (iss_valid),
    .iss_slot     (iss_slot),
    .iss_first    (iss_first),
    .iss_line     (iss_line),
    .lookup_hit   (lookup_hit),
    .kill_c1      (kill_c1),
    .kill_c3      (kill_c3),
    .miss_push    (miss_push),
    .miss_entry   (miss_entry),
    .send_entry   (send_entry),
    .send_line    (send_line),
    .fill_entry   (fill_entry),
    .fill_line    (fill_line),
    .needed_ways  (needed_ways),
    .fill_done    (fill_done),
    .fill_way     (fill_way),
    .walk_start   (walk_start),
    .window_empty (window_empty)
  );

  // --------------------------------------------------------------------------
  // Tags, data and line register
  // --------------------------------------------------------------------------
  rnc_cache cache (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_valid       (iss_valid && iss_first),
    .lookup_line        (iss_line),
    .lookup_hit         (lookup_hit),
    .hit_event          (ev_hit),
    .parity_event       (err_parity),
    .line_q             (line_q),
    .tag_write          (tag_write),
    .tag_write_set      (tag_write_set),
    .tag_write_word     (tag_write_word),
    .data_write_lo      (data_write_lo),
    .data_write_hi      (data_write_hi),
    .data_write_bank    (data_write_bank),
    .data_write_row     (data_write_row),
    .data_write_lo_data (data_write_lo_data),
    .data_write_hi_data (data_write_hi_data)
  );

  // --------------------------------------------------------------------------
  // Miss queue and fill engine
  // --------------------------------------------------------------------------
  rnc_miss_queue miss_queue (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .push        (miss_push),
    .push_entry  (miss_entry),
    .send_entry  (send_entry),
    .send_line   (send_line),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_addr   (miss_addr),
    .miss_event  (ev_miss),
    .fill_entry  (fill_entry),
    .outstanding (outstanding),
    .fill_done   (fill_done),
    .empty       (queue_empty)
  );

  rnc_fill fill (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (port_rst),
    .even               (even),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .outstanding        (outstanding),
    .head_line          (fill_line),
    .needed_ways        (needed_ways),
    .fill_done          (fill_done),
    .fill_way           (fill_way),
    .inv_start          (inv_start),
    .parity_inject      (parity_inject),
    .walk_busy          (walk_busy),
    .walk_start         (walk_start),
    .engine_idle        (engine_idle),
    .tag_write          (tag_write),
    .tag_write_set      (tag_write_set),
    .tag_write_word     (tag_write_word),
    .data_write_lo      (data_write_lo),
    .data_write_hi      (data_write_hi),
    .data_write_bank    (data_write_bank),
    .data_write_row     (data_write_row),
    .data_write_lo_data (data_write_lo_data),
    .data_write_hi_data (data_write_hi_data)
  );

  assign fetch_idle = window_empty && queue_empty && engine_idle;

endmodule
