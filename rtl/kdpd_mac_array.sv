module kdpd_mac_array (
  input  logic                clk,
  input  logic                fast_clk,
  input  logic                tick,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [255:0]        pair_values,
  input  logic                operand_enable,
  input  logic [2:0]          count,
  input  logic                product_enable,
  input  logic                term_enable,
  output logic [5:0][24:0]    terms
);

  // pair_values slots: z0, z1, w0, w1, z2, z3, w2, w3 (mirrors conjugated)
  localparam logic [2:0] Z0 = 3'd0;
  localparam logic [2:0] Z1 = 3'd1;
  localparam logic [2:0] W0 = 3'd2;
  localparam logic [2:0] W1 = 3'd3;
  localparam logic [2:0] Z2 = 3'd4;
  localparam logic [2:0] Z3 = 3'd5;
  localparam logic [2:0] W2 = 3'd6;
  localparam logic [2:0] W3 = 3'd7;

  // Schedule of the 26 products: unit u forms a * conj(b) in cycle count,
  // except that units 0 and 2 form |a|^2 and |d|^2 in cycle 7. Terms leave
  // as real, imaginary per unit; the field table in kdpd_accumulator follows
  // this schedule.
  localparam logic [2:0] OPERAND_A [3][8] = '{
    '{W0, W1, W2, W3, Z0, Z1, Z2, Z3},
    '{W0, W1, W2, W3, Z0, Z1, W0, W1},
    '{W0, W1, W2, W3, Z0, W2, W3, Z1}
  };
  localparam logic [2:0] OPERAND_B [3][8] = '{
    '{Z3, Z3, Z3, Z3, Z3, Z3, Z3, Z3},
    '{Z2, Z2, Z2, Z2, Z2, Z2, Z0, Z0},
    '{Z1, Z1, Z1, Z1, Z1, Z0, Z0, Z1}
  };
  localparam logic [2:0] OPERAND_D [3] = '{Z2, Z0, Z0};
  localparam bit SQUARES [3] = '{1'b1, 1'b0, 1'b1};

  logic [7:0][31:0] slot_value;

  assign slot_value = pair_values;

  // stage clocks
  logic operand_clk;
  logic product_clk;
  logic term_clk;

  kdpd_clock_gate u_operand_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  kdpd_clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  kdpd_clock_gate u_term_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (term_enable),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [31:0] a;
    logic [31:0] b;

    assign a = slot_value[OPERAND_A[u][count]];
    assign b = slot_value[OPERAND_B[u][count]];

    // operand registers
    logic signed [15:0] left0;
    logic signed [15:0] right0;
    logic signed [15:0] left1;
    logic signed [15:0] right1;
    logic signed [15:0] left2;
    logic signed [15:0] right2;
    logic signed [16:0] left3;
    logic signed [15:0] right3;

    always_ff @(posedge operand_clk) begin
      left0 <= a[15:0];
      right0 <= b[15:0];
      left1 <= a[31:16];
      right1 <= b[31:16];
    end

    // the imaginary part is a_i * b_r + (-a_r) * b_i, so the negation of
    // -2**15 needs the seventeenth bit
    if (SQUARES[u]) begin : g_square
      logic [31:0] d;
      logic        square;

      assign d = slot_value[OPERAND_D[u]];
      assign square = count == 3'd7;

      always_ff @(posedge operand_clk) begin
        left2 <= square ? d[15:0] : a[31:16];
        right2 <= square ? d[15:0] : b[15:0];
        left3 <= square ? 17'(signed'(d[31:16])) : -17'(signed'(a[15:0]));
        right3 <= square ? d[31:16] : b[31:16];
      end
    end else begin : g_product
      always_ff @(posedge operand_clk) begin
        left3 <= -17'(signed'(a[15:0]));
      end

      assign left2 = left1;
      assign right2 = right0;
      assign right3 = right1;
    end

    kdpd_mac_unit u_unit (
      .fast_clk       (fast_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .tick           (tick),
      .product_enable (product_enable),
      .product_clk    (product_clk),
      .term_clk       (term_clk),
      .left0          (left0),
      .right0         (right0),
      .left1          (left1),
      .right1         (right1),
      .left2          (left2),
      .right2         (right2),
      .left3          (left3),
      .right3         (right3),
      .term_real      (terms[2 * u]),
      .term_imag      (terms[2 * u + 1])
    );
  end

endmodule
