// ============================================================================
// rnc_window_checks.sv : window order checks, bound into rnc_window
// ============================================================================

module rnc_window_checks
  import rnc_pkg::*;
#(
  parameter int ENTRIES = WINDOW_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ENTRIES-1:0][2:0] state,
  input  logic [ENTRIES-1:0]      eligible,
  input  logic                    insert_valid,
  input  logic [SLOT_W-1:0]       insert_slot,
  input  logic [ENTRIES-1:0]      match,
  input  logic                    take_new,
  input  logic [ENTRIES-1:0]      take,
  input  logic [ENTRIES-1:0]      confirm_entry,
  input  logic                    lookup_hit,
  input  logic                    iss_valid,
  input  logic [SLOT_W-1:0]       iss_slot
);

  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] WAIT   = 3'd1;
  localparam logic [2:0] ISSUED = 3'd2;
  localparam logic [2:0] STREAM = 3'd3;
  localparam int         SLOTS  = 1 << SLOT_W;

  // --------------------------------------------------------------------------
  // Held merges
  // --------------------------------------------------------------------------
  // A ray that merges into an issued or streaming entry while other entries
  // wait is issued only after each of those entries has been decided. A miss
  // puts the held rays back into their entry's group, which ends the rule.
  logic [ENTRIES-1:0] waits_for  [SLOTS];
  int                 held_entry [SLOTS];
  logic [ENTRIES-1:0] decided;
  logic [ENTRIES-1:0] missed;

  assign decided = take_new ? take : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      missed[e] = confirm_entry[e] && !lookup_hit;
  end

  function automatic logic issued_next(int e);
    return (decided[e]) || ((state[e] == ISSUED || state[e] == STREAM) && !missed[e]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        waits_for[s]  <= '0;
        held_entry[s] <= -1;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (held_entry[s] >= 0 && missed[held_entry[s]])
          waits_for[s] <= '0;
        else
          waits_for[s] <= waits_for[s] & ~decided;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert_valid && match[e] && issued_next(e)) begin
          waits_for[insert_slot]  <= eligible & ~(ENTRIES'(1) << e) & ~decided;
          held_entry[insert_slot] <= e;
        end
      end
    end
  end

  held_ray_after_waiting_entries: assert property (@(posedge clk) disable iff (rst)
    iss_valid |-> waits_for[iss_slot] == '0);

  // --------------------------------------------------------------------------
  // Oldest first, from an age count of its own
  // --------------------------------------------------------------------------
  // An entry takes a new age when it is allocated or when its held rays
  // return it to waiting; an allocation in the same cycle is the younger.
  logic [ENTRIES-1:0][2:0] state_before;
  longint                  age       [ENTRIES];
  longint                  age_now   [ENTRIES];
  longint                  next_age;
  longint                  next_age_now;

  always_comb begin
    next_age_now = next_age;
    for (int e = 0; e < ENTRIES; e++) begin
      age_now[e] = age[e];
      if (state_before[e] == STREAM && state[e] == WAIT) begin
        age_now[e]   = next_age;
        next_age_now = next_age + 1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (state_before[e] == FREE && state[e] == WAIT) begin
        age_now[e]   = next_age_now;
        next_age_now = next_age_now + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_before <= '0;
      next_age     <= 0;
      for (int e = 0; e < ENTRIES; e++)
        age[e] <= 0;
    end else begin
      state_before <= state;
      next_age     <= next_age_now;
      for (int e = 0; e < ENTRIES; e++)
        age[e] <= age_now[e];
    end
  end

  function automatic logic taken_is_oldest();
    for (int e = 0; e < ENTRIES; e++)
      for (int j = 0; j < ENTRIES; j++)
        if (take[e] && eligible[j] && age_now[j] < age_now[e])
          return 1'b0;
    return 1'b1;
  endfunction

  new_decision_takes_oldest: assert property (@(posedge clk) disable iff (rst)
    take_new |-> taken_is_oldest());

endmodule

bind rnc_window rnc_window_checks #(.ENTRIES(ENTRIES)) order_checks (.*);
