module kdpd_block_control
  import kdpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_done,
  input  logic        block_buf,
  output logic        buffer_release,
  output logic        release_buf,

  output logic        cap_frame,
  output logic        cap_go,
  output logic        cap_go_buf,
  output logic        cfg_solve,

  input  logic        block_arrival,
  output logic        block_acc,
  output logic        block_first,
  output logic        block_last,
  output logic [2:0]  block_window_log2,

  input  logic        set_stored,
  input  logic        solve_done,
  input  logic [2:0]  window_log2,

  output logic        in_window,
  output logic [31:0] window_count,
  output logic [31:0] first_block,
  output logic [31:0] guard_blocks,
  output logic        window_done
);

  // a decision here reaches the slice ports through one register and
  // two wire stages
  localparam int CONTROL_LATENCY = 3;

  // a beat whose cap_ready was set after a release reaches the slice
  // ports five cycles after that release
  localparam int CAPTURE_LATENCY = 5;

  // bin_start reaches the slices six cycles after the merge sees spec_start,
  // which is three core cycles with one lane
  localparam int ARRIVAL_TO_BIN = (LANES == 2) ? 6 : 3;

  localparam int RELEASE_COUNT = FRAME_CYCLES + CONTROL_LATENCY - CAPTURE_LATENCY;
  localparam int SOLVE_WAIT = ACC_DONE + ARRIVAL_TO_BIN - CONTROL_LATENCY;
  localparam int GUARD_WAIT = SOLVE_READ_CYCLES + CONTROL_LATENCY - ARRIVAL_TO_BIN;

  // frame timer
  logic [8:0] frame_count;
  logic       frame_start;

  assign frame_start = frame_count == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 9'd1;
  end

  // full buffers wait in order, one is transformed per frame
  logic [1:0] waiting;
  logic       newest;
  logic       busy;
  logic       busy_buf;
  logic       go;
  logic       go_buf;

  assign go = frame_start && (waiting != 2'b00);
  assign go_buf = waiting == 2'b11 ? !newest : waiting[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      newest <= 1'b0;
      busy <= 1'b0;
      busy_buf <= 1'b0;
      buffer_release <= 1'b0;
      release_buf <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_done && block_buf == 1'(b))
          waiting[b] <= 1'b1;
        else if (go && go_buf == 1'(b))
          waiting[b] <= 1'b0;
      end
      if (block_done)
        newest <= block_buf;
      if (go) begin
        busy <= 1'b1;
        busy_buf <= go_buf;
      end else if (busy && frame_count == 9'(RELEASE_COUNT - 1)) begin
        busy <= 1'b0;
      end
      buffer_release <= busy && frame_count == 9'(RELEASE_COUNT - 1);
      release_buf <= busy_buf;
    end
  end

  // window state
  typedef enum logic [1:0] {
    START,
    ACCUMULATE,
    WAIT_SOLVE,
    GUARD
  } window_state_t;

  window_state_t state;
  logic [6:0]    remaining;
  logic [9:0]    wait_count;
  logic [13:0]   solve_age;
  logic          taps_pending;
  logic [31:0]   block_number;
  logic [31:0]   guard_count;
  logic          open_window;
  logic          accumulate_block;
  logic          start_solve;

  assign open_window = state == START || (state == GUARD && solve_age >= 14'(GUARD_WAIT));
  assign accumulate_block = block_arrival && (open_window || state == ACCUMULATE);
  assign start_solve = state == WAIT_SOLVE && wait_count >= 10'(SOLVE_WAIT) && !taps_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      remaining <= '0;
      wait_count <= '0;
      solve_age <= '0;
      taps_pending <= 1'b0;
      block_number <= '0;
      guard_count <= '0;
      first_block <= '0;
      guard_blocks <= '0;
      block_acc <= 1'b0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      block_window_log2 <= 3'(WINDOW_LOG2_RESET);
    end else begin
      if (wait_count != '1)
        wait_count <= wait_count + 10'd1;
      if (solve_age != '1)
        solve_age <= solve_age + 14'd1;

      if (block_arrival) begin
        block_number <= block_number + 32'd1;
        block_acc <= accumulate_block;
        block_first <= open_window;
        if (!accumulate_block)
          guard_count <= guard_count + 32'd1;
      end

      if (block_arrival && open_window) begin
        block_window_log2 <= window_log2;
        block_last <= window_log2 == 3'd0;
        remaining <= 7'((8'd1 << window_log2) - 8'd1);
        first_block <= block_number;
        guard_blocks <= guard_count;
        guard_count <= '0;
        if (window_log2 == 3'd0) begin
          state <= WAIT_SOLVE;
          wait_count <= 10'd1;
        end else begin
          state <= ACCUMULATE;
        end
      end else if (block_arrival && state == ACCUMULATE) begin
        block_last <= remaining == 7'd1;
        remaining <= remaining - 7'd1;
        if (remaining == 7'd1) begin
          state <= WAIT_SOLVE;
          wait_count <= 10'd1;
        end
      end else if (block_arrival) begin
        block_last <= 1'b0;
      end

      if (start_solve) begin
        state <= GUARD;
        solve_age <= 14'd1;
        taps_pending <= 1'b1;
      end else if (set_stored) begin
        taps_pending <= 1'b0;
      end
    end
  end

  // window counters and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      window_done <= 1'b0;
    end else begin
      if (solve_done)
        window_count <= window_count + 32'd1;
      window_done <= start_solve;
    end
  end

  assign in_window = state == ACCUMULATE || state == WAIT_SOLVE;

  // registered pulses and two wire stages to the slices
  logic [3:0] control_decision;
  logic [3:0] control_register;
  logic [3:0] control_wire;

  assign control_decision = {start_solve, frame_start, go, go_buf};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_register <= '0;
      control_wire <= '0;
      cfg_solve <= 1'b0;
      cap_frame <= 1'b0;
      cap_go <= 1'b0;
      cap_go_buf <= 1'b0;
    end else begin
      control_register <= control_decision;
      control_wire <= control_register;
      {cfg_solve, cap_frame, cap_go, cap_go_buf} <= control_wire;
    end
  end

endmodule
