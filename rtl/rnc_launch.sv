// ============================================================================
// rnc_launch.sv : launch port, slot check, park or insert
// ============================================================================

module rnc_launch
  import rnc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic               even,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               walk_busy,
  input  logic               walk_starting,

  input  logic               ray_valid,
  output logic               ray_ready,
  input  logic [SLOT_W-1:0]  ray_slot,
  input  logic [255:0]       ray_data,
  input  logic [LINE_W-1:0]  ray_root,

  output logic [SLOT_W-1:0]  launch_slot,
  output logic [15:0]        launch_group,
  output logic [15:0]        launch_member,
  input  logic               launch_slot_busy,
  input  logic               launch_room,
  input  logic               park_linked,
  input  logic [SLOT_W-1:0]  park_tail,
  output logic               launch_insert,
  output logic               launch_park,
  output logic               launch_drop,
  output logic               launch_hold,
  output logic               launch_pending,

  input  logic               push_low_levels,
  input  logic               push_low_next,

  output logic               store_write,
  output logic [SLOT_W-1:0]  store_address,
  output logic [255:0]       store_data,

  output logic               root_write,
  output logic [LINE_W-1:0]  root_data,
  output logic               link_write,
  output logic [SLOT_W-1:0]  link_address,

  output logic               insert_valid,
  output logic [SLOT_W-1:0]  insert_slot,
  output logic [LINE_W-1:0]  insert_line
);

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------
  logic              held;
  logic [255:0]      held_data;
  logic [LINE_W-1:0] held_root;
  logic              accept;
  logic              done;
  logic              held_clk;
  logic              reset_seen;

  assign accept = ray_valid && ray_ready;

  rnc_clock_gate held_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The slot is also held as two one-hot halves, which keeps the busy
  // lookup of the decision shallow.
  always_ff @(posedge held_clk) begin
    launch_slot   <= ray_slot;
    launch_group  <= 16'(1) << ray_slot[7:4];
    launch_member <= 16'(1) << ray_slot[3:0];
    held_data     <= ray_data;
    held_root     <= ray_root;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      held       <= (held && !done) || accept;
      reset_seen <= 1'b1;
    end
  end

  // ray_ready stays low for one cycle after reset, until the reset walk
  // has had a cycle to raise walk_busy.
  always_ff @(posedge clk) begin
    if (port_rst)
      ray_ready <= 1'b0;
    else
      ray_ready <= reset_seen && enable && !walk_busy && !walk_starting && !((held && !done) || accept);
  end

  assign launch_pending = held;

  // --------------------------------------------------------------------------
  // Decision, on the write edge of the ray store and stack macros
  // --------------------------------------------------------------------------
  // A park needs stack levels 0 and 1 at a write edge without a push there.
  // After seven blocked edges the next decision is held only if the push
  // of the next edge also blocks the park. The held slot frees the write
  // edge fourteen cycles on, the last that returns ray_ready within 32
  // cycles, so a park that goes through at the next edge costs no slot.
  logic       try_launch;
  logic       park_wanted;
  logic       park_blocked;
  logic [2:0] park_tries;
  logic       hold_armed;
  logic       reserved;

  assign try_launch    = held && even && !walk_busy;
  assign launch_drop   = try_launch && launch_slot_busy;
  assign launch_insert = try_launch && !launch_slot_busy && launch_room;
  assign park_wanted   = try_launch && !launch_slot_busy && !launch_room;
  assign launch_park   = park_wanted && !push_low_levels;
  assign done          = launch_drop || launch_insert || launch_park;

  assign park_blocked = park_wanted && push_low_levels;
  assign launch_hold  = hold_armed && push_low_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_tries <= '0;
      hold_armed <= 1'b0;
      reserved   <= 1'b0;
    end else begin
      park_tries <= done ? '0 : park_tries + 3'(park_blocked && park_tries != 3'd6);
      hold_armed <= park_blocked && park_tries == 3'd6 && !reserved;
      reserved   <= held && !done && (reserved || launch_hold);
    end
  end

  assign store_write   = launch_insert || launch_park;
  assign store_address = launch_slot;
  assign store_data    = held_data;
  assign root_write    = launch_park;
  assign root_data     = held_root;
  assign link_write    = launch_park && park_linked;
  assign link_address  = park_tail;

  // --------------------------------------------------------------------------
  // Root insert, in the odd cycle after the ray store write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      insert_valid <= 1'b0;
    else
      insert_valid <= launch_insert;
  end

  logic insert_clk;

  rnc_clock_gate insert_gate (
    .clk         (clk),
    .enable      (launch_insert),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_slot <= launch_slot;
    insert_line <= held_root;
  end

endmodule
