// ============================================================================
// rnc_regs.sv : control, status, error and event counter registers
// ============================================================================

module rnc_regs
  import rnc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        enable,
  output logic        parity_inject,
  output logic        invalidate_start,
  output logic        walk_starting,
  input  logic        walk_busy,
  input  logic        idle,

  input  logic        event_launch,
  input  logic        event_completion,
  input  logic        event_node_test,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_restart,
  input  logic        error_parity,
  input  logic        error_busy_launch
);

  localparam int COUNTERS = 6;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  logic write_control;
  logic write_error;
  logic invalidate_write;

  assign write_control    = access_valid && access_write && access_address == REG_CONTROL;
  assign write_error      = access_valid && access_write && access_address == REG_ERROR;
  assign invalidate_write = write_control && access_wdata[1];

  // --------------------------------------------------------------------------
  // Control and invalidate walk
  // --------------------------------------------------------------------------
  // The acknowledge of an invalidate write waits for the walk: first for
  // walk_busy to rise, then for it to fall.
  typedef enum logic [1:0] {
    INVALIDATE_IDLE,
    INVALIDATE_START,
    INVALIDATE_WAIT
  } invalidate_state_t;

  invalidate_state_t invalidate_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable           <= 1'b1;
      parity_inject    <= 1'b0;
      invalidate_state <= INVALIDATE_IDLE;
      invalidate_start <= 1'b0;
    end else begin
      invalidate_start <= invalidate_write;
      if (write_control) begin
        enable        <= access_wdata[0];
        parity_inject <= access_wdata[2];
      end
      case (invalidate_state)
        INVALIDATE_IDLE:
          if (invalidate_write)
            invalidate_state <= INVALIDATE_START;
        INVALIDATE_START:
          if (walk_busy)
            invalidate_state <= INVALIDATE_WAIT;
        default:
          if (!walk_busy)
            invalidate_state <= INVALIDATE_IDLE;
      endcase
    end
  end

  assign walk_starting = invalidate_state == INVALIDATE_START;

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------
  logic [1:0] error_flags;

  always_ff @(posedge clk) begin
    if (rst)
      error_flags <= '0;
    else
      error_flags <= (error_flags & ~({2{write_error}} & access_wdata[1:0])) | {error_busy_launch, error_parity};
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  assign counter_event = {event_restart, event_miss, event_hit, event_node_test, event_completion, event_launch};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_write = access_valid && access_write && access_address == REG_LAUNCHES + 8'(index);

    rnc_clock_gate gate (
      .clk         (clk),
      .enable      (counter_write | counter_event[index]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else if (counter_write)
        count <= access_wdata;
      else
        count <= count + 32'd1;
    end

    assign counter[index] = count;
  end

  // --------------------------------------------------------------------------
  // Read data and completion
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      REG_ID:          read_value = ID_VALUE;
      REG_CONTROL:     read_value = {29'd0, parity_inject, walk_busy, enable};
      REG_STATUS:      read_value = {30'd0, walk_busy, idle};
      REG_ERROR:       read_value = {30'd0, error_flags};
      REG_LAUNCHES:    read_value = counter[0];
      REG_COMPLETIONS: read_value = counter[1];
      REG_NODE_TESTS:  read_value = counter[2];
      REG_HITS:        read_value = counter[3];
      REG_MISSES:      read_value = counter[4];
      REG_RESTARTS:    read_value = counter[5];
      default:         read_value = '0;
    endcase
  end

  assign access_rdata = read_value;
  assign access_done  = (access_valid && !invalidate_write) || (invalidate_state == INVALIDATE_WAIT && !walk_busy);

endmodule
