module kdpd_fft128 (
  input  logic               clk,
  input  logic               fast_clk,
  input  logic               tick,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame,
  input  logic               active,
  input  logic signed [7:0]  in_real,
  input  logic signed [7:0]  in_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // sample 0 of a block is at the input this many cycles after frame
  localparam int FIRST_SAMPLE = 3;

  // stages 0 to 4 add the delay, the output register and two multiplier
  // registers; stages 5 and 6 have no multiplier
  function automatic int input_delay(int stage);
    int delay;
    delay = FIRST_SAMPLE;
    for (int s = 0; s < stage; s++)
      delay += (64 >> s) + ((s < 5) ? 3 : 1);
    return delay;
  endfunction

  // datapath clock, stopped while no block is in flight
  logic datapath_clk;

  kdpd_clock_gate u_datapath_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Values grow by one bit per stage and never reach the sat16 limits of a
  // 16-bit datapath with 8-bit samples, so each stage is only as wide as its
  // values and the saturation is left out.
  for (genvar s = 0; s < 7; s++) begin : g_stage
    localparam int SPAN = 64 >> s;
    localparam int LOG = 6 - s;
    localparam int IN_WIDTH = (s == 0) ? 8 : 9 + s;
    localparam int WIDTH = IN_WIDTH + 1;
    localparam int OUT_WIDTH = 10 + s;
    localparam int LOAD = 1 - input_delay(s);

    // position within the group
    logic [LOG:0] count;
    logic         phase;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else if (frame)
        count <= LOAD[LOG:0];
      else
        count <= count + 1'b1;
    end

    assign phase = count[LOG];

    // butterfly
    logic signed [WIDTH-1:0] in_r;
    logic signed [WIDTH-1:0] in_i;
    logic signed [WIDTH-1:0] delayed_r;
    logic signed [WIDTH-1:0] delayed_i;
    logic signed [WIDTH-1:0] sum_r;
    logic signed [WIDTH-1:0] sum_i;
    logic signed [WIDTH-1:0] store_r;
    logic signed [WIDTH-1:0] store_i;

    if (s == 0) begin : g_input
      assign in_r = WIDTH'(in_real);
      assign in_i = WIDTH'(in_imag);
    end else begin : g_input
      assign in_r = WIDTH'(g_stage[s-1].out_r);
      assign in_i = WIDTH'(g_stage[s-1].out_i);
    end

    assign sum_r = delayed_r + in_r;
    assign sum_i = delayed_i + in_i;
    assign store_r = phase ? delayed_r - in_r : in_r;
    assign store_i = phase ? delayed_i - in_i : in_i;

    // feedback delay of SPAN cycles
    if (s == 0) begin : g_delay
      logic [5:0]  write_addr;
      logic [5:0]  read_addr;
      logic [63:0] read_data;
      logic [63-2*WIDTH:0] spare_unused;

      // the read leads by two cycles for the macro and its output register
      assign write_addr = count[5:0];
      assign read_addr = count[5:0] + 6'd2;

      kdpd_regfile_64x64 u_regfile (
        .clk        (clk),
        .write      (active),
        .write_addr (write_addr),
        .wdata      ({{(64-2*WIDTH){1'b0}}, store_i, store_r}),
        .read       (active),
        .read_addr  (read_addr),
        .rdata      (read_data)
      );

      assign spare_unused = read_data[63:2*WIDTH];

      always_ff @(posedge datapath_clk)
        {delayed_i, delayed_r} <= read_data[2*WIDTH-1:0];
    end else begin : g_delay
      logic [2*WIDTH-1:0] line [SPAN];

      always_ff @(posedge datapath_clk) begin
        line[0] <= {store_i, store_r};
        for (int k = 1; k < SPAN; k++)
          line[k] <= line[k-1];
      end

      assign {delayed_i, delayed_r} = line[SPAN-1];
    end

    logic signed [OUT_WIDTH-1:0] out_r;
    logic signed [OUT_WIDTH-1:0] out_i;

    if (s < 5) begin : g_twiddle
      // output register and twiddle of the same position
      logic signed [WIDTH-1:0] x_r;
      logic signed [WIDTH-1:0] x_i;
      logic [5:0]              exponent;
      logic signed [15:0]      wr;
      logic signed [15:0]      wi;

      always_ff @(posedge datapath_clk) begin
        x_r <= phase ? sum_r : delayed_r;
        x_i <= phase ? sum_i : delayed_i;
      end

      assign exponent = phase ? 6'd0 : 6'(count[LOG-1:0]) << s;

      kdpd_twiddle_rom u_twiddle (
        .clk   (datapath_clk),
        .index ({1'b0, exponent, 3'b000}),
        .wr    (wr),
        .wi    (wi)
      );

      // products split at bit 8 of the twiddle
      logic signed [8:0]       wr_low;
      logic signed [8:0]       wi_low;
      logic signed [7:0]       wr_high;
      logic signed [7:0]       wi_high;
      logic signed [WIDTH+8:0] rr_low;
      logic signed [WIDTH+8:0] ii_low;
      logic signed [WIDTH+8:0] ri_low;
      logic signed [WIDTH+8:0] ir_low;
      logic signed [WIDTH+7:0] rr_high;
      logic signed [WIDTH+7:0] ii_high;
      logic signed [WIDTH+7:0] ri_high;
      logic signed [WIDTH+7:0] ir_high;

      assign wr_low = signed'({1'b0, wr[7:0]});
      assign wi_low = signed'({1'b0, wi[7:0]});
      assign wr_high = wr[15:8];
      assign wi_high = wi[15:8];

      logic signed [WIDTH+8:0] rr_low_next;
      logic signed [WIDTH+8:0] ii_low_next;
      logic signed [WIDTH+8:0] ri_low_next;
      logic signed [WIDTH+8:0] ir_low_next;
      logic signed [WIDTH+7:0] rr_high_next;
      logic signed [WIDTH+7:0] ii_high_next;
      logic signed [WIDTH+7:0] ri_high_next;
      logic signed [WIDTH+7:0] ir_high_next;

      if (kdpd_pkg::LANES == 2) begin : g_products
        logic [1:0] lanes_unused;

        assign lanes_unused = {fast_clk, tick};
        assign rr_low_next = x_r * wr_low;
        assign ii_low_next = x_i * wi_low;
        assign ri_low_next = x_r * wi_low;
        assign ir_low_next = x_i * wr_low;
        assign rr_high_next = x_r * wr_high;
        assign ii_high_next = x_i * wi_high;
        assign ri_high_next = x_r * wi_high;
        assign ir_high_next = x_i * wr_high;
      end else begin : g_products
        // one set of multipliers forms the real part's products in the
        // first cycle of a core cycle and the imaginary part's in the second
        logic signed [8:0]       real_low_twiddle;
        logic signed [8:0]       imag_low_twiddle;
        logic signed [7:0]       real_high_twiddle;
        logic signed [7:0]       imag_high_twiddle;
        logic signed [WIDTH+8:0] real_low_product;
        logic signed [WIDTH+8:0] imag_low_product;
        logic signed [WIDTH+7:0] real_high_product;
        logic signed [WIDTH+7:0] imag_high_product;
        logic signed [WIDTH+8:0] rr_low_first;
        logic signed [WIDTH+8:0] ii_low_first;
        logic signed [WIDTH+7:0] rr_high_first;
        logic signed [WIDTH+7:0] ii_high_first;
        logic                    first_clk;

        assign real_low_twiddle = tick ? wi_low : wr_low;
        assign imag_low_twiddle = tick ? wr_low : wi_low;
        assign real_high_twiddle = tick ? wi_high : wr_high;
        assign imag_high_twiddle = tick ? wr_high : wi_high;
        assign real_low_product = x_r * real_low_twiddle;
        assign imag_low_product = x_i * imag_low_twiddle;
        assign real_high_product = x_r * real_high_twiddle;
        assign imag_high_product = x_i * imag_high_twiddle;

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

      // sums taken modulo the result width, which holds the exact value
      localparam int SUM_WIDTH = OUT_WIDTH + 14;

      logic signed [SUM_WIDTH-1:0] real_sum;
      logic signed [SUM_WIDTH-1:0] imag_sum;
      logic [13:0]                 real_fraction_unused;
      logic [13:0]                 imag_fraction_unused;
      logic signed [OUT_WIDTH-1:0] real_next;
      logic signed [OUT_WIDTH-1:0] imag_next;

      assign real_sum = (SUM_WIDTH'(rr_high) <<< 8) - (SUM_WIDTH'(ii_high) <<< 8)
                      + SUM_WIDTH'(rr_low) - SUM_WIDTH'(ii_low) + SUM_WIDTH'(8192);
      assign imag_sum = (SUM_WIDTH'(ri_high) <<< 8) + (SUM_WIDTH'(ir_high) <<< 8)
                      + SUM_WIDTH'(ri_low) + SUM_WIDTH'(ir_low) + SUM_WIDTH'(8192);
      assign {real_next, real_fraction_unused} = real_sum;
      assign {imag_next, imag_fraction_unused} = imag_sum;

      always_ff @(posedge datapath_clk) begin
        out_r <= real_next;
        out_i <= imag_next;
      end
    end else if (s == 5) begin : g_twiddle
      // W(128, 32) is exactly -j
      always_ff @(posedge datapath_clk) begin
        if (phase) begin
          out_r <= sum_r;
          out_i <= sum_i;
        end else if (count[0]) begin
          out_r <= delayed_i;
          out_i <= -delayed_r;
        end else begin
          out_r <= delayed_r;
          out_i <= delayed_i;
        end
      end
    end else begin : g_twiddle
      always_ff @(posedge datapath_clk) begin
        out_r <= phase ? sum_r : delayed_r;
        out_i <= phase ? sum_i : delayed_i;
      end
    end
  end

  assign out_real = g_stage[6].out_r;
  assign out_imag = g_stage[6].out_i;

endmodule
