// ============================================================================
// rnc_pkg.sv : Matane-RNC shared parameters and field positions
// ============================================================================

package rnc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WINDOW_ENTRIES = 16;
  localparam int SLOTS          = 256;
  localparam int SLOT_W         = 8;
  localparam int LINE_W         = 26;
  localparam int STACK_LEVELS   = 8;
  localparam int KEY_W          = 23;
  localparam int RESULT_RECORDS = 40;
  localparam int RAY_CREDITS    = 5;

  // --------------------------------------------------------------------------
  // Line address fields
  // --------------------------------------------------------------------------
  localparam int SET_W = 6;
  localparam int TAG_W = 19;
  localparam int WAYS  = 4;

  // --------------------------------------------------------------------------
  // Ray word fields
  // --------------------------------------------------------------------------
  localparam int RAY_ORIGIN_X  = 0;
  localparam int RAY_ORIGIN_Y  = 32;
  localparam int RAY_ORIGIN_Z  = 64;
  localparam int RAY_INVERSE_X = 96;
  localparam int RAY_INVERSE_Y = 128;
  localparam int RAY_INVERSE_Z = 160;
  localparam int RAY_T_MIN     = 192;
  localparam int RAY_T_MAX     = 224;

  // --------------------------------------------------------------------------
  // Node line fields
  // --------------------------------------------------------------------------
  localparam int NODE_ORIGIN   = 0;
  localparam int NODE_EXPONENT = 96;
  localparam int NODE_PLANES   = 120;
  localparam int NODE_POINTERS = 312;
  localparam int NODE_VALID    = 416;
  localparam int NODE_LEAF     = 420;

  // --------------------------------------------------------------------------
  // Result record
  // --------------------------------------------------------------------------
  localparam bit KIND_COMPLETION = 1'b0;
  localparam bit KIND_LEAF_HIT   = 1'b1;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_CONTROL     = 8'h01;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_ERROR       = 8'h03;
  localparam logic [7:0]  REG_LAUNCHES    = 8'h04;
  localparam logic [7:0]  REG_COMPLETIONS = 8'h05;
  localparam logic [7:0]  REG_NODE_TESTS  = 8'h06;
  localparam logic [7:0]  REG_HITS        = 8'h07;
  localparam logic [7:0]  REG_MISSES      = 8'h08;
  localparam logic [7:0]  REG_RESTARTS    = 8'h09;
  localparam logic [31:0] ID_VALUE        = 32'h524E_4300;

endpackage
