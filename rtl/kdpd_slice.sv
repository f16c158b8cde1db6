module kdpd_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        cap_valid,
  input  logic        cap_buf,
  input  logic [6:0]  cap_addr,
  input  logic [63:0] cap_data,
  input  logic        cap_frame,
  input  logic        cap_go,
  input  logic        cap_go_buf,
  output logic        spec_valid,
  output logic        spec_start,
  output logic [31:0] spec_data,
  input  logic        bin_valid,
  input  logic        bin_start,
  input  logic        bin_acc,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [2:0]  bin_window_log2,
  input  logic [31:0] bin_data,
  output logic        tap_valid,
  input  logic        tap_hold,
  output logic [39:0] tap_data,
  input  logic        cfg_solve,
  input  logic [15:0] cfg_threshold,
  input  logic [8:0]  cfg_read_index,
  output logic [31:0] sts_read_data,
  output logic        sts_solve_done,
  output logic        sts_busy,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // With one lane the whole slice runs on every other edge of clk, and only
  // the shared multipliers use both. tick is high in the cycles that end on
  // a core edge; it starts with the reset, which the top releases in step
  // with its own.
  logic core_clk;
  logic tick;

  if (kdpd_pkg::LANES == 1) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!rst_n)
        tick <= 1'b0;
      else
        tick <= !tick;
    end

    kdpd_clock_gate u_core_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (tick),
      .scan_en   (scan_en),
      .gated_clk (core_clk)
    );
  end else begin : g_full_rate
    assign tick = 1'b1;
    assign core_clk = clk;
  end

  // The front takes the capture inputs into registers and drives the merge
  // outputs from registers, with its latency counted at these pins, so both
  // pass straight through. The tap outputs come from registers in the inverse
  // transform, and tap_hold must reach it in the same cycle.
  kdpd_slice_front u_front (
    .clk        (core_clk),
    .fast_clk   (clk),
    .tick       (tick),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slice_id   (slice_id),
    .cap_valid  (cap_valid),
    .cap_buf    (cap_buf),
    .cap_addr   (cap_addr),
    .cap_data   (cap_data),
    .cap_frame  (cap_frame),
    .cap_go     (cap_go),
    .cap_go_buf (cap_go_buf),
    .spec_valid (spec_valid),
    .spec_start (spec_start),
    .spec_data  (spec_data)
  );

  // returned bins, registered at the pins
  logic        received_valid;
  logic        received_start;
  logic        received_acc;
  logic        received_first;
  logic        received_last;
  logic [31:0] received_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
      received_start <= 1'b0;
    end else begin
      received_valid <= bin_valid;
      received_start <= bin_start;
    end
  end

  always_ff @(posedge core_clk) begin
    received_acc <= bin_acc;
    received_first <= bin_first;
    received_last <= bin_last;
    received_data <= bin_data;
  end

  // accumulation
  logic          acc_read;
  logic [5:0]    acc_addr;
  logic [1279:0] acc_word;
  logic [15:0]   saturation_count;

  kdpd_accumulator u_accumulator (
    .clk              (core_clk),
    .fast_clk         (clk),
    .tick             (tick),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .bin_valid        (received_valid),
    .bin_start        (received_start),
    .bin_acc          (received_acc),
    .bin_first        (received_first),
    .bin_last         (received_last),
    .bin_data         (received_data),
    .solve_read       (acc_read),
    .solve_addr       (acc_addr),
    .solve_word       (acc_word),
    .saturation_count (saturation_count)
  );

  // solve
  logic         solve_start;
  logic         resp_write;
  logic [5:0]   resp_write_addr;
  logic [511:0] resp_write_word;
  logic         solve_done;
  logic         solve_busy;
  logic [15:0]  singular_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      solve_start <= 1'b0;
    else
      solve_start <= cfg_solve;
  end

  kdpd_solver u_solver (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (solve_start),
    .acc_read       (acc_read),
    .acc_addr       (acc_addr),
    .acc_word       (acc_word),
    .resp_write     (resp_write),
    .resp_addr      (resp_write_addr),
    .resp_word      (resp_write_word),
    .done           (solve_done),
    .busy           (solve_busy),
    .singular_count (singular_count)
  );

  // responses and taps
  logic         resp_read;
  logic [5:0]   resp_read_addr;
  logic [511:0] resp_read_word;
  logic         clearing;
  logic         transform_busy;

  kdpd_response_store u_response_store (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (resp_write),
    .write_addr (resp_write_addr),
    .wdata      (resp_write_word),
    .read       (resp_read),
    .read_addr  (resp_read_addr),
    .rdata      (resp_read_word),
    .clearing   (clearing)
  );

  kdpd_inverse_transform u_inverse_transform (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .slice_id  (slice_id),
    .start     (solve_done),
    .resp_read (resp_read),
    .resp_addr (resp_read_addr),
    .resp_word (resp_read_word),
    .tap_valid (tap_valid),
    .tap_data  (tap_data),
    .tap_hold  (tap_hold),
    .busy      (transform_busy)
  );

  // status
  logic [2:0] read_field;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_field <= 3'd0;
      sts_solve_done <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      read_field <= cfg_read_index[8:6];
      sts_solve_done <= solve_done;
      sts_busy <= solve_busy || transform_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    case (read_field)
      3'd0:    sts_read_data <= {16'h4B44, 8'(kdpd_pkg::LANES), 5'd0, slice_id};
      3'd1:    sts_read_data <= {16'd0, singular_count};
      3'd2:    sts_read_data <= {16'd0, saturation_count};
      default: sts_read_data <= 32'd0;
    endcase
  end

  // unused in the base revision; scan chains are stitched in layout
  logic [27:0] inputs_unused;

  assign inputs_unused = {cfg_threshold, cfg_read_index[5:0], test_mode, scan_in, clearing};
  assign scan_out = 4'd0;

endmodule
