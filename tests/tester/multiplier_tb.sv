// ============================================================================
// multiplier_tb.sv : rnc_fp_mul against a direct product, incl. carry cases
// ============================================================================

module multiplier_tb;

  logic               a_sign;
  logic signed [10:0] a_exponent;
  logic [15:0]        a_truncated;
  logic               a_increment;
  logic               b_sign;
  logic signed [10:0] b_exponent;
  logic [23:0]        b_significand;
  logic [25:0]        b_triple;
  logic               sign;
  logic signed [10:0] exponent;
  logic [15:0]        truncated;
  logic               inexact;

  rnc_fp_mul dut (
    .a_sign        (a_sign),
    .a_exponent    (a_exponent),
    .a_truncated   (a_truncated),
    .a_increment   (a_increment),
    .b_sign        (b_sign),
    .b_exponent    (b_exponent),
    .b_significand (b_significand),
    .b_triple      (b_triple),
    .sign          (sign),
    .exponent      (exponent),
    .truncated     (truncated),
    .inexact       (inexact)
  );

  int errors = 0;
  int checked = 0;

  assign b_triple = 26'(b_significand) * 26'd3;

  task automatic check();
    logic [40:0]        product;
    logic               carry;
    logic [15:0]        expected_truncated;
    logic               expected_inexact;
    logic signed [10:0] expected_exponent;
    #1;
    product            = 41'(a_truncated + 17'(a_increment)) * 41'(b_significand);
    carry              = product[39];
    expected_truncated = carry ? product[39:24] : product[38:23];
    expected_inexact   = carry ? |product[23:0] : |product[22:0];
    expected_exponent  = a_exponent + b_exponent + 11'(carry);
    checked++;
    if (product[40] || truncated !== expected_truncated || inexact !== expected_inexact ||
        sign !== (a_sign ^ b_sign) ||
        (expected_truncated[15] && exponent !== expected_exponent)) begin
      if (errors < 10) begin
        $display("ERROR a %h+%0d b %h: %h %0d %0d expected %h %0d %0d", a_truncated, a_increment,
                 b_significand, truncated, inexact, exponent, expected_truncated,
                 expected_inexact, expected_exponent);
      end
      errors++;
    end
  endtask

  initial begin
    logic [15:0] corner [8];
    corner = '{16'h8000, 16'h8001, 16'hFFFF, 16'hFFFE, 16'hAAAA, 16'h5555, 16'h0000, 16'hC000};
    for (int i = 0; i < 200000; i++) begin
      a_sign        = 1'($urandom);
      b_sign        = 1'($urandom);
      a_exponent    = 11'($urandom_range(0, 400)) - 11'sd200;
      b_exponent    = 11'($urandom_range(0, 400)) - 11'sd200;
      a_increment   = 1'($urandom);
      a_truncated   = (i % 4 == 0) ? corner[$urandom_range(7)] : 16'($urandom) | 16'h8000;
      b_significand = (i % 8 == 1) ? 24'h800000 | 24'($urandom_range(3))
                                   : 24'($urandom) | 24'h800000;
      if (i % 16 == 2) begin
        b_significand = 24'hFFFFFF;
      end
      if (i % 32 == 3) begin
        b_significand = 24'h000000;
      end
      check();
    end
    if (errors == 0) begin
      $display("multiplier_tb: PASS, %0d products checked", checked);
    end else begin
      $display("multiplier_tb: FAIL, %0d errors in %0d products", errors, checked);
    end
    $finish;
  end

endmodule
