// ============================================================================
// rnc_result.sv : result queue, record credits and result port
// ============================================================================

module rnc_result
  import rnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         credit_take,
  input  logic [1:0]   credit_kill,
  input  logic         credit_return_valid,
  input  logic [2:0]   credit_return_count,
  output logic         credit_ok,

  input  logic [4:0]   record_valid,
  input  logic [5*3-1:0] record_position,
  input  logic [5*64-1:0] record_data,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  output logic         queue_empty
);

  // The queue is five banks of eight records. The records of one node test
  // are consecutive, so they land in different banks and each bank needs a
  // single write port.
  localparam int BANKS = 5;
  localparam int ROWS  = RESULT_RECORDS / BANKS;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  logic [2:0]      tail_bank;
  logic [2:0]      tail_row;
  logic [2:0]      head_bank;
  logic [2:0]      head_row;
  logic [5:0]      count;
  logic [2:0]      write_count;
  logic            move;
  logic [ROWS-1:0] tail_row_decode;

  assign tail_row_decode = ROWS'(1) << tail_row;

  always_comb begin
    write_count = '0;
    for (int source = 0; source < 5; source++) begin
      write_count = write_count + 3'(record_valid[source]);
    end
  end

  assign move        = count != '0 && (!res_valid || res_ready);
  assign queue_empty = count == '0;

  always_ff @(posedge clk) begin
    logic [3:0] tail_sum;

    tail_sum = {1'b0, tail_bank} + {1'b0, write_count};
    if (rst) begin
      tail_bank <= '0;
      tail_row  <= '0;
      head_bank <= '0;
      head_row  <= '0;
      count     <= '0;
    end else begin
      count <= count + 6'(write_count) - 6'(move);
      if (tail_sum >= 4'(BANKS)) begin
        tail_bank <= 3'(tail_sum - 4'(BANKS));
        tail_row  <= tail_row + 3'd1;
      end else begin
        tail_bank <= 3'(tail_sum);
      end
      if (move && head_bank == 3'(BANKS - 1)) begin
        head_bank <= '0;
        head_row  <= head_row + 3'd1;
      end else if (move) begin
        head_bank <= head_bank + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record storage
  // --------------------------------------------------------------------------
  logic [63:0]      entry [BANKS][ROWS];
  logic [63:0]      bank_data [BANKS];
  logic [ROWS-1:0]  bank_write [BANKS];
  logic [BANKS-1:0] tail_turn [BANKS];
  logic [BANKS-1:0] tail_turn_wraps;

  // The tail moves only in even cycles, when records are written, so the
  // bank of each position after the tail is registered in the cycle before
  // and the write selects it by the record's position.
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < BANKS; offset++) begin
      tail_turn_wraps[offset] <= 4'(tail_bank) + 4'(offset) >= 4'(BANKS);
      for (int bank = 0; bank < BANKS; bank++) begin
        tail_turn[offset][bank] <= (4'(tail_bank) + 4'(offset)) % 4'(BANKS) == 4'(bank);
      end
    end
  end

  always_comb begin
    logic [ROWS-1:0] next_row;

    next_row = {tail_row_decode[ROWS-2:0], tail_row_decode[ROWS-1]};
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_data[bank]  = '0;
      bank_write[bank] = '0;
      for (int source = 0; source < 5; source++) begin
        if (record_valid[source] && tail_turn[record_position[3*source +: 3]][bank]) begin
          bank_data[bank]  = bank_data[bank] | record_data[64*source +: 64];
          bank_write[bank] = bank_write[bank] | (tail_turn_wraps[record_position[3*source +: 3]] ? next_row : tail_row_decode);
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic        entry_clk;
      logic [63:0] record;

      rnc_clock_gate gate (
        .clk         (clk),
        .enable      (bank_write[bank][row]),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        record <= bank_data[bank];
      end

      assign entry[bank][row] = record;
    end
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  logic [63:0] head_data;
  logic        port_clk;

  always_comb begin
    head_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (head_bank == 3'(bank) && head_row == 3'(row))
          head_data = head_data | entry[bank][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst)
      res_valid <= 1'b0;
    else if (move)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  rnc_clock_gate port_gate (
    .clk         (clk),
    .enable      (move),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst)
      res_data <= '0;
    else
      res_data <= head_data;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // credit_ok is registered one cycle ahead of the decision that uses it and
  // includes the credits that the sort stage returns in that cycle. The
  // credit of a record leaving for the port comes a cycle late, to keep
  // res_ready off the adder.
  logic [5:0] available;
  logic       moved;
  logic       return_valid;
  logic [2:0] return_count;
  logic [7:0] available_next;
  logic [7:0] available_base;
  logic [7:0] ahead_base;
  logic [2:0] credit_change;

  // Rays taken and killed arrive late in the cycle, so they only select
  // among sums prepared without them (each counts five credits).
  always_comb begin
    available_base = 8'(available) + 8'(moved) + (return_valid ? 8'(return_count) : 8'd0);
    ahead_base     = available_base + (credit_return_valid ? 8'(credit_return_count) : 8'd0);
    credit_change  = {1'b0, credit_kill} - 3'(credit_take);

    case (credit_change)
      3'b111:  available_next = available_base - 8'(RAY_CREDITS);
      3'b001:  available_next = available_base + 8'(RAY_CREDITS);
      3'b010:  available_next = available_base + 8'(2 * RAY_CREDITS);
      default: available_next = available_base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      available    <= 6'(RESULT_RECORDS);
      moved        <= 1'b0;
      return_valid <= 1'b0;
      return_count <= '0;
      credit_ok    <= 1'b0;
    end else begin
      available    <= 6'(available_next);
      moved        <= move;
      return_valid <= credit_return_valid;
      return_count <= credit_return_count;
      case (credit_change)
        3'b111:  credit_ok <= ahead_base >= 8'(2 * RAY_CREDITS);
        3'b001,
        3'b010:  credit_ok <= 1'b1;
        default: credit_ok <= ahead_base >= 8'(RAY_CREDITS);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  credits_in_range: assert property (@(posedge clk) disable iff (rst)
    available_next <= 8'(RESULT_RECORDS));

  credits_cover_queue: assert property (@(posedge clk) disable iff (rst)
    7'(available) + 7'(count) + 7'(moved) <= 7'(RESULT_RECORDS));

  tail_still_in_even_cycles: assert property (@(posedge clk) disable iff (rst)
    record_valid != '0 |-> $stable(tail_bank) && $stable(tail_row));

  record_space_promised: assert property (@(posedge clk) disable iff (rst)
    7'(count) + 7'(write_count) <= 7'(RESULT_RECORDS));

endmodule
