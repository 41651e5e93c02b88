// ============================================================================
// rnc_sram_64x21.sv : single-port 64x21 macro with read and write ports
// ============================================================================

module rnc_sram_64x21 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0] rd_addr,
  input  logic        wr_en,
  input  logic [5:0] wr_addr,
  input  logic [20:0] wr_data,
  output logic [20:0] rd_data
);

  // Read data is valid only in the cycle after rd_en: the macro drives
  // unknown data after a cycle without an access.
  fakeram7_64x21 macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // Access parity keeps reads and writes apart
  no_read_write_collision: assert property (@(posedge clk) !(rd_en && wr_en));

endmodule
