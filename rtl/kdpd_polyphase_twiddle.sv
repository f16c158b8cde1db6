module kdpd_polyphase_twiddle (
  input  logic               clk,
  input  logic               fast_clk,
  input  logic               tick,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic               frame,
  input  logic [2:0]         slice_id,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // transform position 0 is at the input this many cycles after frame
  localparam int FIRST_VALUE = 147;
  localparam int LOAD = 3 - FIRST_VALUE;

  logic datapath_clk;

  kdpd_clock_gate u_datapath_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // position counter, two cycles ahead for the index and the table
  logic [6:0] position;
  logic [6:0] bin;
  logic [9:0] index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      position <= '0;
    else if (frame)
      position <= LOAD[6:0];
    else
      position <= position + 1'b1;
  end

  // outputs are in bit-reversed order; p * k stays below 1024
  always_comb begin
    for (int b = 0; b < 7; b++)
      bin[b] = position[6-b];
  end

  always_ff @(posedge datapath_clk)
    index <= 10'(slice_id) * 10'(bin);

  logic signed [15:0] wr;
  logic signed [15:0] wi;

  kdpd_twiddle_rom u_twiddle (
    .clk   (datapath_clk),
    .index (index),
    .wr    (wr),
    .wi    (wi)
  );

  // products split at bit 8 of the twiddle
  logic signed [8:0]  wr_low;
  logic signed [8:0]  wi_low;
  logic signed [7:0]  wr_high;
  logic signed [7:0]  wi_high;
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_low;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_high;
  logic signed [23:0] ri_high;
  logic signed [23:0] ir_high;

  assign wr_low = signed'({1'b0, wr[7:0]});
  assign wi_low = signed'({1'b0, wi[7:0]});
  assign wr_high = wr[15:8];
  assign wi_high = wi[15:8];

  logic signed [24:0] rr_low_next;
  logic signed [24:0] ii_low_next;
  logic signed [24:0] ri_low_next;
  logic signed [24:0] ir_low_next;
  logic signed [23:0] rr_high_next;
  logic signed [23:0] ii_high_next;
  logic signed [23:0] ri_high_next;
  logic signed [23:0] ir_high_next;

  if (kdpd_pkg::LANES == 2) begin : g_products
    logic [1:0] lanes_unused;

    assign lanes_unused = {fast_clk, tick};
    assign rr_low_next = in_real * wr_low;
    assign ii_low_next = in_imag * wi_low;
    assign ri_low_next = in_real * wi_low;
    assign ir_low_next = in_imag * wr_low;
    assign rr_high_next = in_real * wr_high;
    assign ii_high_next = in_imag * wi_high;
    assign ri_high_next = in_real * wi_high;
    assign ir_high_next = in_imag * wr_high;
  end else begin : g_products
    // real part's products in the first cycle of a core cycle, the
    // imaginary part's in the second
    logic signed [8:0]  real_low_twiddle;
    logic signed [8:0]  imag_low_twiddle;
    logic signed [7:0]  real_high_twiddle;
    logic signed [7:0]  imag_high_twiddle;
    logic signed [24:0] real_low_product;
    logic signed [24:0] imag_low_product;
    logic signed [23:0] real_high_product;
    logic signed [23:0] imag_high_product;
    logic signed [24:0] rr_low_first;
    logic signed [24:0] ii_low_first;
    logic signed [23:0] rr_high_first;
    logic signed [23:0] ii_high_first;
    logic               first_clk;

    assign real_low_twiddle = tick ? wi_low : wr_low;
    assign imag_low_twiddle = tick ? wr_low : wi_low;
    assign real_high_twiddle = tick ? wi_high : wr_high;
    assign imag_high_twiddle = tick ? wr_high : wi_high;
    assign real_low_product = in_real * real_low_twiddle;
    assign imag_low_product = in_imag * imag_low_twiddle;
    assign real_high_product = in_real * real_high_twiddle;
    assign imag_high_product = in_imag * imag_high_twiddle;

    kdpd_clock_gate u_first_gate (
      .clk       (fast_clk),
      .rst_n     (rst_n),
      .enable    (active && !tick),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      rr_low_first <= real_low_product;
      ii_low_first <= imag_low_product;
      rr_high_first <= real_high_product;
      ii_high_first <= imag_high_product;
    end

    assign rr_low_next = rr_low_first;
    assign ri_low_next = real_low_product;
    assign ii_low_next = ii_low_first;
    assign ir_low_next = imag_low_product;
    assign rr_high_next = rr_high_first;
    assign ri_high_next = real_high_product;
    assign ii_high_next = ii_high_first;
    assign ir_high_next = imag_high_product;
  end

  always_ff @(posedge datapath_clk) begin
    rr_low <= rr_low_next;
    ii_low <= ii_low_next;
    ri_low <= ri_low_next;
    ir_low <= ir_low_next;
    rr_high <= rr_high_next;
    ii_high <= ii_high_next;
    ri_high <= ri_high_next;
    ir_high <= ir_high_next;
  end

  // Transform outputs stay below 23,200 in magnitude, so the rotated value
  // fits 16 bits and sat16 never acts. The sums are taken modulo 2**30.
  logic signed [29:0] real_sum;
  logic signed [29:0] imag_sum;
  logic [13:0]        real_fraction_unused;
  logic [13:0]        imag_fraction_unused;
  logic signed [15:0] real_next;
  logic signed [15:0] imag_next;

  assign real_sum = (30'(rr_high) <<< 8) - (30'(ii_high) <<< 8)
                  + 30'(rr_low) - 30'(ii_low) + 30'(8192);
  assign imag_sum = (30'(ri_high) <<< 8) + (30'(ir_high) <<< 8)
                  + 30'(ri_low) + 30'(ir_low) + 30'(8192);
  assign {real_next, real_fraction_unused} = real_sum;
  assign {imag_next, imag_fraction_unused} = imag_sum;

  always_ff @(posedge datapath_clk) begin
    out_real <= real_next;
    out_imag <= imag_next;
  end

endmodule
