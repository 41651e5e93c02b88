// ============================================================================
// rnc_line_checks.sv : line register check, bound into rnc_fetch
// ============================================================================

module rnc_line_checks
  import rnc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              iss_valid,
  input  logic [LINE_W-1:0] iss_line,
  input  logic              kill_c1,
  input  logic              kill_c3,
  input  logic              ev_hit,
  input  logic [511:0]      line_q
);

  // Every ray that reaches the tester reads its own line from the line
  // register in its cycles 4 and 5, so the register is not loaded again
  // before the group's last ray has passed cycle 5.
  logic              valid [2:5];
  logic [LINE_W-1:0] line  [2:5];
  logic              loaded;
  logic [LINE_W-1:0] loaded_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 2; k <= 5; k++)
        valid[k] <= 1'b0;
      loaded <= 1'b0;
    end else begin
      valid[2] <= iss_valid && !kill_c1;
      valid[3] <= valid[2];
      valid[4] <= valid[3] && !kill_c3;
      valid[5] <= valid[4];
      if (ev_hit)
        loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    line[2] <= iss_line;
    for (int k = 3; k <= 5; k++)
      line[k] <= line[k-1];
    if (ev_hit)
      loaded_line <= line[3];
  end

  line_register_in_cycle_4: assert property (@(posedge clk) disable iff (rst)
    valid[4] |-> loaded && loaded_line == line[4]);

  line_register_in_cycle_5: assert property (@(posedge clk) disable iff (rst)
    valid[5] |-> loaded && loaded_line == line[5] && $stable(line_q));

endmodule

bind rnc_fetch rnc_line_checks line_checks (.*);
