module kdpd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [511:0] cap_data,
  input  logic         cap_last,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [63:0]  coef_data,
  output logic         coef_last,

  output logic         irq,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // The second reset stage feeds the port registers, which close the ports
  // a cycle later, the third resets the top, and two more stages take it to
  // the slices. The last stage has one register for each slice and one for
  // the capture port, so that each drives one slice's pins: a single
  // register reached the far slices 142 ps late at SS across the die.
  logic port_enable;
  logic core_rst_n;
  logic slice_reset_stage;
  logic [7:0] slice_rst_n;
  logic capture_slices_ready;

  kdpd_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .port_enable (port_enable),
    .sync_rst_n  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_reset_stage <= core_rst_n;
    slice_rst_n <= {8{slice_reset_stage}};
    capture_slices_ready <= slice_reset_stage;
  end

  // With one lane the top's core runs on every other edge of clk, in step
  // with the slices, whose ticks start with their resets two cycles after
  // this one. The capture pins' enable, the merge and the coefficient
  // output stay on clk: the merge keeps its 8-cycle round trip and the
  // coefficient port sends a set without gaps. slot marks the cycles in
  // which the merge takes the slices' outputs.
  logic core_clk;
  logic tick;
  logic slot;

  if (kdpd_pkg::LANES == 1) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        tick <= 1'b0;
      else
        tick <= !tick;
    end

    kdpd_clock_gate u_core_gate (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .enable    (tick),
      .scan_en   (scan_en),
      .gated_clk (core_clk)
    );

    assign slot = !tick;
  end else begin : g_full_rate
    assign tick = 1'b1;
    assign core_clk = clk;
    assign slot = 1'b1;
  end

  // slice ports
  logic [7:0]       slice_cap_valid;
  logic [7:0]       slice_cap_buf;
  logic [7:0][6:0]  slice_cap_addr;
  logic [7:0][63:0] slice_cap_data;
  logic             cap_frame;
  logic             cap_go;
  logic             cap_go_buf;
  logic [7:0]       spec_valid;
  logic [7:0]       spec_start;
  logic [7:0][31:0] spec_data;
  logic [7:0]       bin_valid;
  logic             bin_start;
  logic             bin_acc;
  logic             bin_first;
  logic             bin_last;
  logic [2:0]       bin_window_log2;
  logic [7:0][31:0] bin_data;
  logic [7:0]       tap_valid;
  logic             tap_hold;
  logic [7:0][39:0] tap_data;
  logic             cfg_solve;
  logic [18:0]      read_index;
  logic [7:0][31:0] sts_read_data;
  logic [7:0]       sts_solve_done;
  logic [7:0]       sts_busy;

  kdpd_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .slice_id        (3'd0),
    .cap_valid       (slice_cap_valid[0]),
    .cap_buf         (slice_cap_buf[0]),
    .cap_addr        (slice_cap_addr[0]),
    .cap_data        (slice_cap_data[0]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[0]),
    .spec_start      (spec_start[0]),
    .spec_data       (spec_data[0]),
    .bin_valid       (bin_valid[0]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[0]),
    .tap_valid       (tap_valid[0]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[0]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[0]),
    .sts_solve_done  (sts_solve_done[0]),
    .sts_busy        (sts_busy[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  kdpd_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .slice_id        (3'd1),
    .cap_valid       (slice_cap_valid[1]),
    .cap_buf         (slice_cap_buf[1]),
    .cap_addr        (slice_cap_addr[1]),
    .cap_data        (slice_cap_data[1]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[1]),
    .spec_start      (spec_start[1]),
    .spec_data       (spec_data[1]),
    .bin_valid       (bin_valid[1]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[1]),
    .tap_valid       (tap_valid[1]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[1]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[1]),
    .sts_solve_done  (sts_solve_done[1]),
    .sts_busy        (sts_busy[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  kdpd_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .slice_id        (3'd2),
    .cap_valid       (slice_cap_valid[2]),
    .cap_buf         (slice_cap_buf[2]),
    .cap_addr        (slice_cap_addr[2]),
    .cap_data        (slice_cap_data[2]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[2]),
    .spec_start      (spec_start[2]),
    .spec_data       (spec_data[2]),
    .bin_valid       (bin_valid[2]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[2]),
    .tap_valid       (tap_valid[2]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[2]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[2]),
    .sts_solve_done  (sts_solve_done[2]),
    .sts_busy        (sts_busy[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  kdpd_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .slice_id        (3'd3),
    .cap_valid       (slice_cap_valid[3]),
    .cap_buf         (slice_cap_buf[3]),
    .cap_addr        (slice_cap_addr[3]),
    .cap_data        (slice_cap_data[3]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[3]),
    .spec_start      (spec_start[3]),
    .spec_data       (spec_data[3]),
    .bin_valid       (bin_valid[3]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[3]),
    .tap_valid       (tap_valid[3]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[3]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[3]),
    .sts_solve_done  (sts_solve_done[3]),
    .sts_busy        (sts_busy[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  kdpd_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .slice_id        (3'd4),
    .cap_valid       (slice_cap_valid[4]),
    .cap_buf         (slice_cap_buf[4]),
    .cap_addr        (slice_cap_addr[4]),
    .cap_data        (slice_cap_data[4]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[4]),
    .spec_start      (spec_start[4]),
    .spec_data       (spec_data[4]),
    .bin_valid       (bin_valid[4]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[4]),
    .tap_valid       (tap_valid[4]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[4]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[4]),
    .sts_solve_done  (sts_solve_done[4]),
    .sts_busy        (sts_busy[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  kdpd_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .slice_id        (3'd5),
    .cap_valid       (slice_cap_valid[5]),
    .cap_buf         (slice_cap_buf[5]),
    .cap_addr        (slice_cap_addr[5]),
    .cap_data        (slice_cap_data[5]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[5]),
    .spec_start      (spec_start[5]),
    .spec_data       (spec_data[5]),
    .bin_valid       (bin_valid[5]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[5]),
    .tap_valid       (tap_valid[5]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[5]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[5]),
    .sts_solve_done  (sts_solve_done[5]),
    .sts_busy        (sts_busy[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  kdpd_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .slice_id        (3'd6),
    .cap_valid       (slice_cap_valid[6]),
    .cap_buf         (slice_cap_buf[6]),
    .cap_addr        (slice_cap_addr[6]),
    .cap_data        (slice_cap_data[6]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[6]),
    .spec_start      (spec_start[6]),
    .spec_data       (spec_data[6]),
    .bin_valid       (bin_valid[6]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[6]),
    .tap_valid       (tap_valid[6]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[6]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[6]),
    .sts_solve_done  (sts_solve_done[6]),
    .sts_busy        (sts_busy[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  kdpd_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .slice_id        (3'd7),
    .cap_valid       (slice_cap_valid[7]),
    .cap_buf         (slice_cap_buf[7]),
    .cap_addr        (slice_cap_addr[7]),
    .cap_data        (slice_cap_data[7]),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid[7]),
    .spec_start      (spec_start[7]),
    .spec_data       (spec_data[7]),
    .bin_valid       (bin_valid[7]),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data[7]),
    .tap_valid       (tap_valid[7]),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data[7]),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'd0),
    .cfg_read_index  (read_index[8:0]),
    .sts_read_data   (sts_read_data[7]),
    .sts_solve_done  (sts_solve_done[7]),
    .sts_busy        (sts_busy[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // capture
  logic        block_done;
  logic        block_buf;
  logic        buffer_release;
  logic        release_buf;
  logic        aligned;
  logic [31:0] block_count;
  logic [31:0] malformed_count;
  logic        malformed;

  kdpd_capture_port u_capture (
    .clk             (core_clk),
    .fast_clk        (clk),
    .tick            (tick),
    .rst_n           (core_rst_n),
    .port_enable     (port_enable),
    .slices_ready    (capture_slices_ready),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .cap_data        (cap_data),
    .cap_last        (cap_last),
    .buffer_release  (buffer_release),
    .release_buf     (release_buf),
    .block_done      (block_done),
    .block_buf       (block_buf),
    .slice_valid     (slice_cap_valid),
    .slice_buf       (slice_cap_buf),
    .slice_addr      (slice_cap_addr),
    .slice_data      (slice_cap_data),
    .aligned         (aligned),
    .block_count     (block_count),
    .malformed_count (malformed_count),
    .malformed       (malformed)
  );

  // frames and windows
  logic        block_arrival;
  logic        block_acc;
  logic        block_first;
  logic        block_last;
  logic [2:0]  block_window_log2;
  logic        set_stored;
  logic        solve_done;
  logic [2:0]  window_log2;
  logic        in_window;
  logic [31:0] window_count;
  logic [31:0] first_block;
  logic [31:0] guard_blocks;
  logic        window_done;

  kdpd_block_control u_block_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .block_done        (block_done),
    .block_buf         (block_buf),
    .buffer_release    (buffer_release),
    .release_buf       (release_buf),
    .cap_frame         (cap_frame),
    .cap_go            (cap_go),
    .cap_go_buf        (cap_go_buf),
    .cfg_solve         (cfg_solve),
    .block_arrival     (block_arrival),
    .block_acc         (block_acc),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_window_log2 (block_window_log2),
    .set_stored        (set_stored),
    .solve_done        (solve_done),
    .window_log2       (window_log2),
    .in_window         (in_window),
    .window_count      (window_count),
    .first_block       (first_block),
    .guard_blocks      (guard_blocks),
    .window_done       (window_done)
  );

  // merge
  kdpd_merge u_merge (
    .clk               (clk),
    .slot              (slot),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .spec_valid        (spec_valid[0]),
    .spec_start        (spec_start[0]),
    .spec_data         (spec_data),
    .block_acc         (block_acc),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_window_log2 (block_window_log2),
    .block_arrival     (block_arrival),
    .bin_valid         (bin_valid),
    .bin_start         (bin_start),
    .bin_acc           (bin_acc),
    .bin_first         (bin_first),
    .bin_last          (bin_last),
    .bin_window_log2   (bin_window_log2),
    .bin_data          (bin_data)
  );

  // taps and coefficient port
  logic        hold;
  logic        sum_valid;
  logic        sum_slot;
  logic [31:0] sum_data;
  logic        set_done;

  kdpd_tap_sum u_tap_sum (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .tap_valid (tap_valid),
    .tap_data  (tap_data),
    .tap_hold  (tap_hold),
    .hold      (hold),
    .sum_valid (sum_valid),
    .sum_slot  (sum_slot),
    .sum_data  (sum_data)
  );

  kdpd_coef_output u_coef_output (
    .clk         (clk),
    .tick        (tick),
    .rst_n       (core_rst_n),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_slot    (sum_slot),
    .sum_data    (sum_data),
    .hold        (hold),
    .set_stored  (set_stored),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .coef_last   (coef_last),
    .set_done    (set_done)
  );

  // slice status
  logic        solving;
  logic [31:0] read_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      solving <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      solving <= |sts_busy;
      solve_done <= sts_solve_done[0];
    end
  end

  always_ff @(posedge core_clk) begin
    read_data <= sts_read_data[read_index[18:16]];
  end

  // registers
  kdpd_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .presetn              (presetn),
    .test_mode            (test_mode),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .clk                  (core_clk),
    .core_rst_n           (core_rst_n),
    .core_window_log2     (window_log2),
    .core_read_index      (read_index),
    .core_aligned         (aligned),
    .core_solving         (solving),
    .core_in_window       (in_window),
    .core_block_count     (block_count),
    .core_malformed_count (malformed_count),
    .core_window_count    (window_count),
    .core_first_block     (first_block),
    .core_guard_blocks    (guard_blocks),
    .core_read_data       (read_data),
    .core_ev_set_done     (set_done),
    .core_ev_malformed    (malformed),
    .core_ev_window_done  (window_done)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[36:32] = '0;

endmodule
