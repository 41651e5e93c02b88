// ============================================================================
// rnc_reg_bridge.sv : four-phase register port into the core clock
// ============================================================================

module rnc_reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        bridge_rst,
  input  logic        core_rst,
  input  logic        walk_busy,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // cfg_clk half
  // --------------------------------------------------------------------------
  logic        request;
  logic        served;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_wdata;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // The fields are taken at the edge that first samples reg_req high, while
  // the requester holds them, and change only at the next new request. A
  // cfg reset therefore cannot change what the core half copies before the
  // core half is reset.
  always_ff @(posedge cfg_clk) begin
    if (reg_req && !request && !cfg_rst) begin
      held_write   <= reg_write;
      held_address <= reg_addr;
      held_wdata   <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // core_clk half
  // --------------------------------------------------------------------------
  // This half is reset by cfg_rst_n alone. An access waits for the end of a
  // core reset and its walk before it is performed. A reset that meets an
  // invalidate write after it was performed ends it, and its acknowledge
  // follows the reset walk.
  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_ISSUE,
    BRIDGE_WAIT,
    BRIDGE_ABORTED,
    BRIDGE_SERVED
  } bridge_state_t;

  bridge_state_t state;
  logic          request_core;
  logic          capture;
  logic          data_clk;
  logic          result_clk;
  logic          finish;

  rnc_sync request_sync (
    .clk (core_clk),
    .rst (bridge_rst),
    .d   (request),
    .q   (request_core)
  );

  assign capture = state == BRIDGE_IDLE && request_core;

  rnc_clock_gate data_gate (
    .clk         (core_clk),
    .enable      (capture),
    .reset       (bridge_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The held fields were launched at the cfg_clk edge that set the request
  // flop, so they are stable when the synchronized request opens this
  // register.
  always_ff @(posedge data_clk) begin
    if (bridge_rst) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  assign access_valid = state == BRIDGE_ISSUE && !core_rst && !walk_busy;
  assign finish       = (access_valid || (state == BRIDGE_WAIT && !core_rst)) && access_done;

  always_ff @(posedge core_clk) begin
    if (bridge_rst) begin
      state <= BRIDGE_IDLE;
    end else begin
      case (state)
        BRIDGE_IDLE:
          if (capture)
            state <= BRIDGE_ISSUE;
        BRIDGE_ISSUE:
          if (finish)
            state <= BRIDGE_SERVED;
          else if (access_valid)
            state <= BRIDGE_WAIT;
        BRIDGE_WAIT:
          if (core_rst)
            state <= BRIDGE_ABORTED;
          else if (finish)
            state <= BRIDGE_SERVED;
        BRIDGE_ABORTED:
          if (!core_rst && !walk_busy)
            state <= BRIDGE_SERVED;
        default:
          if (!request_core)
            state <= BRIDGE_IDLE;
      endcase
    end
  end

  rnc_clock_gate result_gate (
    .clk         (core_clk),
    .enable      (finish),
    .reset       (bridge_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic [31:0] result;

  always_ff @(posedge result_clk) begin
    if (bridge_rst)
      result <= '0;
    else
      result <= access_rdata;
  end

  // The flag crosses to cfg_clk, so it comes from its own flop rather than
  // a decode of the state register, which could glitch between states.
  always_ff @(posedge core_clk) begin
    if (bridge_rst)
      served <= 1'b0;
    else
      served <= state == BRIDGE_SERVED;
  end

  // --------------------------------------------------------------------------
  // Acknowledge, back in cfg_clk
  // --------------------------------------------------------------------------
  logic served_cfg;

  rnc_sync served_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (served),
    .q   (served_cfg)
  );

  // The read data is stable from the served flag onwards, so it is sampled
  // in the cycle in which the synchronized flag arrives. The acknowledge
  // follows the served flag in both directions.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= served_cfg;
      if (served_cfg && !reg_ack)
        reg_rdata <= result;
    end
  end

endmodule
