// ============================================================================
// rnc_sram_256x256.sv : single-port 256x256 macro with read and write ports
// ============================================================================

module rnc_sram_256x256 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0] rd_addr,
  input  logic        wr_en,
  input  logic [7:0] wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  // Read data is valid only in the cycle after rd_en: the macro drives
  // unknown data after a cycle without an access.
  fakeram7_256x256 macro (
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
