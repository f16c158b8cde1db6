module kdpd_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot,

  input  logic             spec_valid,
  input  logic             spec_start,
  input  logic [7:0][31:0] spec_data,

  input  logic             block_acc,
  input  logic             block_first,
  input  logic             block_last,
  input  logic [2:0]       block_window_log2,
  output logic             block_arrival,

  output logic [7:0]       bin_valid,
  output logic             bin_start,
  output logic             bin_acc,
  output logic             bin_first,
  output logic             bin_last,
  output logic [2:0]       bin_window_log2,
  output logic [7:0][31:0] bin_data
);

  // 23170 = 11 * 2048 + 321 * 2, split over two stages
  localparam int MUL_HIGH = 11;
  localparam int MUL_LOW = 321;
  localparam int ROUND_14 = 8192;

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'sh7fff;
    else if (value < -22'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // rounding constant 4 is already in the first operand
  function automatic logic [15:0] scale8(input logic signed [21:0] sum);
    return sat16(sum >>> 3);
  endfunction

  // link stage
  logic             link_valid;
  logic             link_start;
  logic [7:0][31:0] link_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_start <= 1'b0;
    end else begin
      link_valid <= spec_valid && slot;
      link_start <= spec_valid && spec_start && slot;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= spec_data;
  end

  assign block_arrival = link_start;

  // radix-2 across slice pairs
  logic signed [15:0] y_real [8];
  logic signed [15:0] y_imag [8];

  for (genvar p = 0; p < 8; p++) begin : g_input
    assign y_real[p] = link_data[p][15:0];
    assign y_imag[p] = link_data[p][31:16];
  end

  logic               stage1_valid;
  logic               stage1_start;
  logic signed [16:0] sum1_real [4];
  logic signed [16:0] sum1_imag [4];
  logic signed [16:0] diff1_real [2];
  logic signed [16:0] diff1_imag [2];
  logic signed [17:0] rotate1 [4];
  logic               stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
    end else begin
      stage1_valid <= link_valid;
      stage1_start <= link_start;
    end
  end

  kdpd_clock_gate u_stage1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (link_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  // operands of the 1/sqrt(2) rotations, (xr + xi, xi - xr) for w8
  // and (xi - xr, -(xr + xi)) for w8^3
  always_ff @(posedge stage1_clk) begin
    for (int p = 0; p < 4; p++) begin
      sum1_real[p] <= 17'(y_real[p]) + 17'(y_real[p+4]);
      sum1_imag[p] <= 17'(y_imag[p]) + 17'(y_imag[p+4]);
    end
    diff1_real[0] <= 17'(y_real[0]) - 17'(y_real[4]);
    diff1_imag[0] <= 17'(y_imag[0]) - 17'(y_imag[4]);
    diff1_real[1] <= 17'(y_real[2]) - 17'(y_real[6]);
    diff1_imag[1] <= 17'(y_imag[2]) - 17'(y_imag[6]);
    rotate1[0] <= 18'(y_real[1]) - 18'(y_real[5]) + 18'(y_imag[1]) - 18'(y_imag[5]);
    rotate1[1] <= 18'(y_imag[1]) - 18'(y_imag[5]) - 18'(y_real[1]) + 18'(y_real[5]);
    rotate1[2] <= 18'(y_imag[3]) - 18'(y_imag[7]) - 18'(y_real[3]) + 18'(y_real[7]);
    rotate1[3] <= 18'(y_real[7]) - 18'(y_real[3]) + 18'(y_imag[7]) - 18'(y_imag[3]);
  end

  // second radix-2 and first half of the rotation products
  logic               stage2_valid;
  logic               stage2_start;
  logic signed [18:0] even2_real [4];
  logic signed [18:0] even2_imag [4];
  logic signed [18:0] odd2_real [2];
  logic signed [18:0] odd2_imag [2];
  logic signed [21:0] product_high [4];
  logic signed [26:0] product_low [4];
  logic               stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_start <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_start <= stage1_start;
    end
  end

  kdpd_clock_gate u_stage2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // even2 holds e0 + 4, e1, g0 + 4 and g1, odd2 holds f0 + 4 and h0 + 4
  always_ff @(posedge stage2_clk) begin
    even2_real[0] <= 19'(sum1_real[0]) + 19'(sum1_real[2]) + 19'sd4;
    even2_imag[0] <= 19'(sum1_imag[0]) + 19'(sum1_imag[2]) + 19'sd4;
    even2_real[1] <= 19'(sum1_real[1]) + 19'(sum1_real[3]);
    even2_imag[1] <= 19'(sum1_imag[1]) + 19'(sum1_imag[3]);
    even2_real[2] <= 19'(sum1_real[0]) - 19'(sum1_real[2]) + 19'sd4;
    even2_imag[2] <= 19'(sum1_imag[0]) - 19'(sum1_imag[2]) + 19'sd4;
    even2_real[3] <= 19'(sum1_imag[1]) - 19'(sum1_imag[3]);
    even2_imag[3] <= 19'(sum1_real[3]) - 19'(sum1_real[1]);
    odd2_real[0] <= 19'(diff1_real[0]) + 19'(diff1_imag[1]) + 19'sd4;
    odd2_imag[0] <= 19'(diff1_imag[0]) - 19'(diff1_real[1]) + 19'sd4;
    odd2_real[1] <= 19'(diff1_real[0]) - 19'(diff1_imag[1]) + 19'sd4;
    odd2_imag[1] <= 19'(diff1_imag[0]) + 19'(diff1_real[1]) + 19'sd4;
    for (int r = 0; r < 4; r++) begin
      product_high[r] <= 22'(rotate1[r]) * 22'(MUL_HIGH);
      product_low[r] <= 27'(rotate1[r]) * 27'(MUL_LOW) + 27'(ROUND_14);
    end
  end

  // outputs 0, 2, 4, 6 and the rotated differences
  logic               stage3_valid;
  logic               stage3_start;
  logic [8:0]         position;
  logic [3:0][31:0]   even3;
  logic signed [18:0] odd3_real [2];
  logic signed [18:0] odd3_imag [2];
  logic signed [17:0] rotated3 [4];
  logic               stage3_clk;
  logic signed [32:0] product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_start <= 1'b0;
      position <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_start <= stage2_start;
      if (stage2_valid)
        position <= stage2_start ? 9'd0 : position + 9'd1;
    end
  end

  kdpd_clock_gate u_stage3_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  for (genvar r = 0; r < 4; r++) begin : g_product
    assign product[r] = (33'(product_high[r]) <<< 11) + (33'(product_low[r]) <<< 1);
  end

  always_ff @(posedge stage3_clk) begin
    even3[0] <= {scale8(22'(even2_imag[0]) + 22'(even2_imag[1])), scale8(22'(even2_real[0]) + 22'(even2_real[1]))};
    even3[2] <= {scale8(22'(even2_imag[0]) - 22'(even2_imag[1])), scale8(22'(even2_real[0]) - 22'(even2_real[1]))};
    even3[1] <= {scale8(22'(even2_imag[2]) + 22'(even2_imag[3])), scale8(22'(even2_real[2]) + 22'(even2_real[3]))};
    even3[3] <= {scale8(22'(even2_imag[2]) - 22'(even2_imag[3])), scale8(22'(even2_real[2]) - 22'(even2_real[3]))};
    odd3_real <= odd2_real;
    odd3_imag <= odd2_imag;
    for (int r = 0; r < 4; r++) begin
      rotated3[r] <= product[r][32:15];
    end
  end

  // outputs 1, 3, 5, 7
  logic signed [18:0] twist_real;
  logic signed [18:0] twist_imag;
  logic signed [18:0] pair_real;
  logic signed [18:0] pair_imag;
  logic [7:0][31:0]   value;

  assign pair_real = 19'(rotated3[0]) + 19'(rotated3[2]);
  assign pair_imag = 19'(rotated3[1]) + 19'(rotated3[3]);
  assign twist_real = 19'(rotated3[1]) - 19'(rotated3[3]);
  assign twist_imag = 19'(rotated3[2]) - 19'(rotated3[0]);

  assign value[0] = even3[0];
  assign value[4] = even3[2];
  assign value[2] = even3[1];
  assign value[6] = even3[3];
  assign value[1] = {scale8(22'(odd3_imag[0]) + 22'(pair_imag)), scale8(22'(odd3_real[0]) + 22'(pair_real))};
  assign value[5] = {scale8(22'(odd3_imag[0]) - 22'(pair_imag)), scale8(22'(odd3_real[0]) - 22'(pair_real))};
  assign value[3] = {scale8(22'(odd3_imag[1]) + 22'(twist_imag)), scale8(22'(odd3_real[1]) + 22'(twist_real))};
  assign value[7] = {scale8(22'(odd3_imag[1]) - 22'(twist_imag)), scale8(22'(odd3_real[1]) - 22'(twist_real))};

  kdpd_merge_route u_route (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot              (slot),
    .valid             (stage3_valid),
    .start             (stage3_start),
    .special           (position[8:3] == 6'd0),
    .odd               (position[0]),
    .mirror            (position[2]),
    .value             (value),
    .block_acc         (block_acc),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_window_log2 (block_window_log2),
    .bin_valid         (bin_valid),
    .bin_start         (bin_start),
    .bin_acc           (bin_acc),
    .bin_first         (bin_first),
    .bin_last          (bin_last),
    .bin_window_log2   (bin_window_log2),
    .bin_data          (bin_data)
  );

endmodule
