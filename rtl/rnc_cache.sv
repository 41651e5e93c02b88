// ============================================================================
// rnc_cache.sv : node cache tags, data and line register
// ============================================================================

module rnc_cache
  import rnc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  lookup_valid,
  input  logic [LINE_W-1:0]     lookup_line,
  output logic                  lookup_hit,
  output logic                  hit_event,
  output logic                  parity_event,
  output logic [511:0]          line_q,

  input  logic [2*WAYS-1:0]     tag_write,
  input  logic [SET_W-1:0]      tag_write_set,
  input  logic [TAG_W+1:0]      tag_write_word,

  input  logic                  data_write_lo,
  input  logic                  data_write_hi,
  input  logic                  data_write_bank,
  input  logic [SET_W+1:0]      data_write_row,
  input  logic [255:0]          data_write_lo_data,
  input  logic [255:0]          data_write_hi_data
);

  // --------------------------------------------------------------------------
  // Tag macros, one per way and bank
  // --------------------------------------------------------------------------
  // Reads are held off during reset, when the reset walk writes the tags
  // and the issue flops may still hold power-up values.
  logic [TAG_W+1:0] tag_word [2][WAYS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_tag_bank
    for (genvar w = 0; w < WAYS; w++) begin : g_tag_way
      rnc_sram_64x21 tag (
        .clk     (clk),
        .rd_en   (lookup_valid && !rst && lookup_line[0] == bank[0]),
        .rd_addr (lookup_line[SET_W:1]),
        .wr_en   (tag_write[bank*WAYS+w]),
        .wr_addr (tag_write_set),
        .wr_data (tag_write_word),
        .rd_data (tag_word[bank][w])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: compare and parity, way to the data macros
  // --------------------------------------------------------------------------
  logic              c2_lookup;
  logic [LINE_W-1:0] c2_line;
  logic [WAYS-1:0]   way_match;
  logic [WAYS-1:0]   way_parity_error;
  logic [1:0]        hit_way;

  always_ff @(posedge clk) begin
    if (rst)
      c2_lookup <= 1'b0;
    else
      c2_lookup <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid)
      c2_line <= lookup_line;
  end

  // A word with bad parity reads as an invalid way
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_parity_error[w] = ^tag_word[c2_line[0]][w];
      way_match[w]        = tag_word[c2_line[0]][w][TAG_W]
                          && !way_parity_error[w]
                          && tag_word[c2_line[0]][w][TAG_W-1:0] == c2_line[LINE_W-1:LINE_W-TAG_W];
      hit_way             = hit_way | ({2{way_match[w]}} & 2'(w));
    end
  end

  // --------------------------------------------------------------------------
  // Data macros, a low and a high half per bank
  // --------------------------------------------------------------------------
  // The bank's halves are read on every lookup, hit or not, to keep the hit
  // out of the read-enable path.
  logic [255:0] half_word [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_data_bank
    for (genvar half = 0; half < 2; half++) begin : g_data_half
      rnc_sram_256x256 data (
        .clk     (clk),
        .rd_en   (c2_lookup && !rst && c2_line[0] == bank[0]),
        .rd_addr ({c2_line[SET_W:1], hit_way}),
        .wr_en   ((half == 0 ? data_write_lo : data_write_hi) && data_write_bank == bank[0]),
        .wr_addr (data_write_row),
        .wr_data (half == 0 ? data_write_lo_data : data_write_hi_data),
        .rd_data (half_word[bank][half])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: bank select and line register
  // --------------------------------------------------------------------------
  logic c3_lookup;
  logic c3_hit;
  logic c3_bank;
  logic c3_parity_error;
  logic line_load;
  logic line_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_lookup <= 1'b0;
    end else begin
      c3_lookup <= c2_lookup;
    end
  end

  always_ff @(posedge clk) begin
    c3_hit          <= |way_match;
    c3_bank         <= c2_line[0];
    c3_parity_error <= c2_lookup && |way_parity_error;
  end

  assign lookup_hit   = c3_hit;
  assign hit_event    = c3_lookup && c3_hit;
  assign parity_event = c3_lookup && c3_parity_error;
  assign line_load    = c3_lookup && c3_hit;

  rnc_clock_gate line_gate (
    .clk         (clk),
    .enable      (line_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst)
      line_q <= '0;
    else
      line_q <= {half_word[c3_bank][1], half_word[c3_bank][0]};
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  line_in_one_way: assert property (@(posedge clk) disable iff (rst)
    c2_lookup |-> $onehot0(way_match));

endmodule
