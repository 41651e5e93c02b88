// ============================================================================
// fakeram7_64x21.sv : simulation model of the 64x21 macro for the fetch test
// ============================================================================

module fakeram7_64x21 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6-1:0]  addr_in,
  input  logic [21-1:0] wd_in,
  output logic [21-1:0] rd_out
);

  logic [21-1:0] memory [2**6];

  // Read data is registered and unknown after a cycle without a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
