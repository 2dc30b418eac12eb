// ==============================================================
// mrt_div3.sv  two-stage pipelined divide by three
// ==============================================================

module mrt_div3 #(
  parameter int WIDTH = 46,
  parameter int OUT_W = 37,
  parameter int LOW_W = 8
) (
  input  logic             clk,
  input  logic             divide,
  input  logic [WIDTH-1:0] dividend,
  output logic [OUT_W-1:0] result,
  output logic [LOW_W-1:0] dividend_low
);

  // Radix-4 digits. Since 4 = 1 mod 3, the remainder of the dividend shifted
  // right by 2m is the sum mod 3 of digits m and above (the suffix sum S_m).
  // Quotient bit j then follows from S of the digit above it and one or two
  // dividend bits. Residues are one-hot: bit r set for the value r.
  localparam int DIGITS = WIDTH / 2;
  localparam int SPAN   = 8;
  localparam int KEEP_W = OUT_W + OUT_W % 2;
  localparam int TOP    = (OUT_W + 1) / 2;

  function automatic logic [2:0] add_mod3(input logic [2:0] a, input logic [2:0] b);
    add_mod3[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    add_mod3[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    add_mod3[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
  endfunction

  // ------------------------------------------------------------
  // Stage 1: digit residues and sums over spans of eight digits
  // ------------------------------------------------------------

  logic [2:0] sum_1 [1:DIGITS-1];
  logic [2:0] sum_2 [1:DIGITS-1];
  logic [2:0] sum_4 [1:DIGITS-1];
  logic [2:0] sum_8 [1:DIGITS-1];

  for (genvar m = 1; m < DIGITS; m++) begin : g_digit
    logic [1:0] digit;

    assign digit    = dividend[2*m+1:2*m];
    assign sum_1[m] = {digit == 2'd2, digit == 2'd1, digit == 2'd0 || digit == 2'd3};

    if (m + 1 < DIGITS) begin : g_add_1
      assign sum_2[m] = add_mod3(sum_1[m], sum_1[m+1]);
    end else begin : g_keep_1
      assign sum_2[m] = sum_1[m];
    end

    if (m + 2 < DIGITS) begin : g_add_2
      assign sum_4[m] = add_mod3(sum_2[m], sum_2[m+2]);
    end else begin : g_keep_2
      assign sum_4[m] = sum_2[m];
    end

    if (m + 4 < DIGITS) begin : g_add_4
      assign sum_8[m] = add_mod3(sum_4[m], sum_4[m+4]);
    end else begin : g_keep_4
      assign sum_8[m] = sum_4[m];
    end
  end

  logic [2:0]        span_sum_q [1:DIGITS-1];
  logic [KEEP_W-1:0] dividend_q;
  logic              divide_q;

  always_ff @(posedge clk) begin
    span_sum_q <= sum_8;
    dividend_q <= dividend[KEEP_W-1:0];
    divide_q   <= divide;
  end

  // ------------------------------------------------------------
  // Stage 2: suffix sums and quotient bits
  // ------------------------------------------------------------

  logic [2:0] suffix [1:TOP];

  for (genvar m = 1; m <= TOP; m++) begin : g_suffix
    always_comb begin
      suffix[m] = 3'b001;
      for (int part = m; part < DIGITS; part += SPAN)
        suffix[m] = add_mod3(suffix[m], span_sum_q[part]);
    end
  end

  logic [OUT_W-1:0] quotient;

  // Remainder above bit j: S for odd j, and the next bit added to twice S for even j
  for (genvar j = 0; j < OUT_W; j++) begin : g_quotient
    if (j % 2 == 1) begin : g_odd
      logic [2:1] above;

      assign above       = suffix[j/2+1][2:1];
      assign quotient[j] = above[2] | (above[1] & dividend_q[j]);
    end else begin : g_even
      logic [2:0] above;
      logic       remainder_two;
      logic       remainder_one;

      assign above         = suffix[j/2+1];
      assign remainder_two = dividend_q[j+1] ? above[2] : above[1];
      assign remainder_one = dividend_q[j+1] ? above[0] : above[2];
      assign quotient[j]   = remainder_two | (remainder_one & dividend_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    result       <= divide_q ? quotient : dividend_q[OUT_W-1:0];
    dividend_low <= dividend_q[LOW_W-1:0];
  end

endmodule
