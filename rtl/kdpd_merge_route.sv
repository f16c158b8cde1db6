module kdpd_merge_route (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot,

  input  logic             valid,
  input  logic             start,
  input  logic             special,
  input  logic             odd,
  input  logic             mirror,
  input  logic [7:0][31:0] value,

  input  logic             block_acc,
  input  logic             block_first,
  input  logic             block_last,
  input  logic [2:0]       block_window_log2,

  output logic [7:0]       bin_valid,
  output logic             bin_start,
  output logic             bin_acc,
  output logic             bin_first,
  output logic             bin_last,
  output logic [2:0]       bin_window_log2,
  output logic [7:0][31:0] bin_data
);

  // positions 0 to 7 carry steps 64 (even) and 0 (odd), later
  // positions alternate own and mirror steps every four
  logic step_zero;
  logic step_64;

  assign step_zero = valid && special && odd;
  assign step_64 = valid && special && !odd;

  // Route and hold for one slot. With one lane a slot is every other
  // cycle, and a held value waits for the next slot, not the next cycle.
  logic [7:0]       late_valid_next;
  logic [7:0][31:0] late_data_next;
  logic [7:0]       out_valid_next;
  logic [7:0][31:0] out_data_next;
  logic [7:0]       late_valid;
  logic [7:0][31:0] late_data;
  logic [7:0]       out_valid;
  logic [7:0][31:0] out_data;

  // slices 0 to 3 run one cycle behind, except for their own step 0 bin
  for (genvar d = 0; d < 4; d++) begin : g_low
    assign late_valid_next[d] = valid && (!special || (odd && d != 0));
    assign late_data_next[d] = special ? value[(8 - d) % 8] : (mirror ? value[7 - d] : value[d]);
    assign out_valid_next[d] = step_zero || late_valid[d];
    assign out_data_next[d] = step_zero ? value[d] : late_data[d];
  end

  // slices 4 to 7 take the step 64 mirror one cycle late
  for (genvar d = 4; d < 8; d++) begin : g_high
    assign late_valid_next[d] = step_64;
    assign late_data_next[d] = value[7 - d];
    assign out_valid_next[d] = special && odd ? late_valid[d] : valid;
    assign out_data_next[d] = special && odd ? late_data[d] : (mirror && !special ? value[7 - d] : value[d]);
  end

  logic out_start;
  logic hold_clk;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
      out_valid <= '0;
      out_start <= 1'b0;
    end else begin
      if (slot)
        late_valid <= late_valid_next;
      out_valid <= slot ? out_valid_next : 8'd0;
      out_start <= valid && start;
    end
  end

  kdpd_clock_gate u_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  kdpd_clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot && |out_valid_next),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge hold_clk) begin
    late_data <= late_data_next;
  end

  always_ff @(posedge out_clk) begin
    out_data <= out_data_next;
  end

  // wire stages back to the slices
  logic [7:0]       return_valid;
  logic [7:0][31:0] return_data;
  logic             return_start;
  logic             return_acc;
  logic             return_first;
  logic             return_last;
  logic [2:0]       return_window_log2;
  logic             return_clk;
  logic             bin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_start <= 1'b0;
      bin_valid <= '0;
      bin_start <= 1'b0;
    end else begin
      return_valid <= out_valid;
      return_start <= out_start;
      bin_valid <= return_valid;
      bin_start <= return_start;
    end
  end

  // flags are held from the block's arrival until the next one
  always_ff @(posedge clk) begin
    return_acc <= block_acc;
    return_first <= block_first;
    return_last <= block_last;
    return_window_log2 <= block_window_log2;
    bin_acc <= return_acc;
    bin_first <= return_first;
    bin_last <= return_last;
    bin_window_log2 <= return_window_log2;
  end

  kdpd_clock_gate u_return_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (|out_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  kdpd_clock_gate u_bin_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (|return_valid),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= out_data;
  end

  always_ff @(posedge bin_clk) begin
    bin_data <= return_data;
  end

endmodule
