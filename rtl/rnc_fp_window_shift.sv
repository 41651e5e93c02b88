// ============================================================================
// rnc_fp_window_shift.sv : right shift into a fixed window with sticky
// ============================================================================

module rnc_fp_window_shift #(
  parameter int IN_W  = 24,
  parameter int OUT_W = 32
) (
  input  logic [IN_W-1:0]    value,
  input  logic [10:0]        distance,
  output logic [OUT_W:0]     window
);

  // The value starts at the top of the window. Bits shifted below it set the
  // sticky bit 0, which they do when the shift exceeds the trailing zeros.
  localparam int PAD = OUT_W - IN_W;

  logic [OUT_W-1:0] placed;
  logic [OUT_W-1:0] shifted;
  logic [31:0]      reversed;
  logic             zero;
  logic [4:0]       trailing;
  logic             sticky;

  assign placed  = {value, PAD'(0)};
  assign shifted = (|distance[10:5]) ? '0 : placed >> distance[4:0];

  for (genvar i = 0; i < 32; i++) begin : g_reverse
    if (i < IN_W) begin : g_bit
      assign reversed[31-i] = value[i];
    end else begin : g_pad
      assign reversed[31-i] = 1'b0;
    end
  end

  rnc_fp_lzc #(.LEVELS(5)) trailing_zeros (
    .value (reversed),
    .zero  (zero),
    .count (trailing)
  );

  assign sticky = ~zero & (distance > 11'(trailing) + 11'(PAD));
  assign window = {shifted, sticky};

endmodule
