module kdpd_mac_unit (
  input  logic               fast_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tick,
  input  logic               product_enable,
  input  logic               product_clk,
  input  logic               term_clk,
  input  logic signed [15:0] left0,
  input  logic signed [15:0] right0,
  input  logic signed [15:0] left1,
  input  logic signed [15:0] right1,
  input  logic signed [15:0] left2,
  input  logic signed [15:0] right2,
  input  logic signed [16:0] left3,
  input  logic signed [15:0] right3,
  output logic signed [24:0] term_real,
  output logic signed [24:0] term_imag
);

  // each right operand is split into bytes, so a 16 x 16 product takes two
  // stages: the 16 x 8 halves here, their sum with the rounding next
  logic signed [8:0] low0;
  logic signed [8:0] low1;
  logic signed [8:0] low2;
  logic signed [8:0] low3;
  logic signed [7:0] high0;
  logic signed [7:0] high1;
  logic signed [7:0] high2;
  logic signed [7:0] high3;

  assign low0 = signed'({1'b0, right0[7:0]});
  assign low1 = signed'({1'b0, right1[7:0]});
  assign low2 = signed'({1'b0, right2[7:0]});
  assign low3 = signed'({1'b0, right3[7:0]});
  assign high0 = right0[15:8];
  assign high1 = right1[15:8];
  assign high2 = right2[15:8];
  assign high3 = right3[15:8];

  // half products
  logic signed [23:0] real_low0;
  logic signed [23:0] real_low1;
  logic signed [23:0] real_high0;
  logic signed [23:0] real_high1;
  logic signed [23:0] imag_low2;
  logic signed [23:0] imag_low3;
  logic signed [23:0] imag_high2;
  logic signed [23:0] imag_high3;

  logic signed [23:0] real_low0_next;
  logic signed [23:0] real_low1_next;
  logic signed [23:0] real_high0_next;
  logic signed [23:0] real_high1_next;
  logic signed [23:0] imag_low2_next;
  logic signed [23:0] imag_low3_next;
  logic signed [23:0] imag_high2_next;
  logic signed [23:0] imag_high3_next;

  if (kdpd_pkg::LANES == 2) begin : g_products
    logic [3:0] lanes_unused;

    assign lanes_unused = {fast_clk, rst_n, scan_en, tick ^ product_enable};
    assign real_low0_next = 24'(left0 * low0);
    assign real_low1_next = 24'(left1 * low1);
    assign real_high0_next = 24'(left0 * high0);
    assign real_high1_next = 24'(left1 * high1);
    assign imag_low2_next = 24'(left2 * low2);
    assign imag_low3_next = 24'(left3 * low3);
    assign imag_high2_next = 24'(left2 * high2);
    assign imag_high3_next = 24'(left3 * high3);
  end else begin : g_products
    // one set of multipliers forms the real term's halves in the first
    // cycle of a core cycle and the imaginary term's in the second
    logic signed [15:0] left_even;
    logic signed [16:0] left_odd;
    logic signed [8:0]  low_even;
    logic signed [8:0]  low_odd;
    logic signed [7:0]  high_even;
    logic signed [7:0]  high_odd;
    logic signed [23:0] low_even_product;
    logic signed [23:0] low_odd_product;
    logic signed [23:0] high_even_product;
    logic signed [23:0] high_odd_product;
    logic signed [23:0] real_low0_first;
    logic signed [23:0] real_low1_first;
    logic signed [23:0] real_high0_first;
    logic signed [23:0] real_high1_first;
    logic               first_clk;

    assign left_even = tick ? left2 : left0;
    assign left_odd = tick ? left3 : 17'(left1);
    assign low_even = tick ? low2 : low0;
    assign low_odd = tick ? low3 : low1;
    assign high_even = tick ? high2 : high0;
    assign high_odd = tick ? high3 : high1;
    assign low_even_product = 24'(left_even * low_even);
    assign low_odd_product = 24'(left_odd * low_odd);
    assign high_even_product = 24'(left_even * high_even);
    assign high_odd_product = 24'(left_odd * high_odd);

    kdpd_clock_gate u_first_gate (
      .clk       (fast_clk),
      .rst_n     (rst_n),
      .enable    (product_enable && !tick),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      real_low0_first <= low_even_product;
      real_low1_first <= low_odd_product;
      real_high0_first <= high_even_product;
      real_high1_first <= high_odd_product;
    end

    assign real_low0_next = real_low0_first;
    assign real_low1_next = real_low1_first;
    assign real_high0_next = real_high0_first;
    assign real_high1_next = real_high1_first;
    assign imag_low2_next = low_even_product;
    assign imag_low3_next = low_odd_product;
    assign imag_high2_next = high_even_product;
    assign imag_high3_next = high_odd_product;
  end

  always_ff @(posedge product_clk) begin
    real_low0 <= real_low0_next;
    real_low1 <= real_low1_next;
    real_high0 <= real_high0_next;
    real_high1 <= real_high1_next;
    imag_low2 <= imag_low2_next;
    imag_low3 <= imag_low3_next;
    imag_high2 <= imag_high2_next;
    imag_high3 <= imag_high3_next;
  end

  // rnd(P, 8)
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [24:0] real_rounded;
  logic signed [24:0] imag_rounded;

  assign real_sum = (34'(real_high0) <<< 8) + (34'(real_high1) <<< 8)
                  + 34'(real_low0) + 34'(real_low1) + 34'sd128;
  assign imag_sum = (34'(imag_high2) <<< 8) + (34'(imag_high3) <<< 8)
                  + 34'(imag_low2) + 34'(imag_low3) + 34'sd128;
  assign real_rounded = 25'(real_sum >>> 8);
  assign imag_rounded = 25'(imag_sum >>> 8);

  always_ff @(posedge term_clk) begin
    term_real <= real_rounded;
    term_imag <= imag_rounded;
  end

endmodule
