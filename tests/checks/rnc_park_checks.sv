// ============================================================================
// rnc_park_checks.sv : park hold checks, bound into rnc_launch
// ============================================================================

module rnc_park_checks (
  input  logic clk,
  input  logic rst,
  input  logic launch_hold,
  input  logic launch_park,
  input  logic reserved
);

  // --------------------------------------------------------------------------
  // Held slot blocks the park
  // --------------------------------------------------------------------------
  // launch_hold is high in the odd cycle before the held slot, whose write
  // edge must still carry a push into level 0 or 1.
  held_slot_needed: assert property (@(posedge clk) disable iff (rst)
    launch_hold |=> !launch_park);

  one_hold_per_launch: assert property (@(posedge clk) disable iff (rst)
    launch_hold |-> !reserved);

  // --------------------------------------------------------------------------
  // Hold count
  // --------------------------------------------------------------------------
  // A hold whose park goes through before the freed edge, 15 cycles after
  // launch_hold, has cost a slot that the park did not need. Such a hold is
  // allowed, so it is counted, not failed.
  int     holds        = 0;
  int     holds_unused = 0;
  longint hold_cycle   = 0;
  longint cycle        = 0;
  logic   waiting      = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst) begin
      waiting = 1'b0;
    end else if (launch_hold) begin
      holds      = holds + 1;
      hold_cycle = cycle;
      waiting    = 1'b1;
    end else if (waiting && launch_park) begin
      if (cycle - hold_cycle < 15)
        holds_unused = holds_unused + 1;
      waiting = 1'b0;
    end
  end

  final
    $display("PARK HOLDS %0d, unused %0d", holds, holds_unused);

endmodule

bind rnc_launch rnc_park_checks park_checks (.*);
