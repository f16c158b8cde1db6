module kdpd_capture_port (
  input  logic             clk,
  input  logic             fast_clk,
  input  logic             tick,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             slices_ready,
  input  logic             scan_en,

  input  logic             cap_valid,
  output logic             cap_ready,
  input  logic [511:0]     cap_data,
  input  logic             cap_last,

  input  logic             buffer_release,
  input  logic             release_buf,
  output logic             block_done,
  output logic             block_buf,

  output logic [7:0]       slice_valid,
  output logic [7:0]       slice_buf,
  output logic [7:0][6:0]  slice_addr,
  output logic [7:0][63:0] slice_data,

  output logic             aligned,
  output logic [31:0]      block_count,
  output logic [31:0]      malformed_count,
  output logic             malformed
);

  // pin registers, no logic in front of them
  logic             pin_valid;
  logic             pin_ready;
  logic             pin_last;
  logic [7:0][63:0] pin_data;
  logic             ready;
  logic             pin_enable;

  // port_enable crosses the die, so it is taken into a register at the pin.
  // It stays on the fast clock, so that the port closes in the same cycle
  // at either lane count. With one lane the port takes a beat only in the
  // cycle that ends on a core edge, and cap_ready leaves from a register
  // of its own, because tick and ready cross the die to the pin. ready
  // changes only on core edges, so that register takes the value that
  // ready && pin_enable && tick will have in the next cycle.
  always_ff @(posedge fast_clk) begin
    pin_enable <= port_enable;
  end

  // With one lane the pin registers take the core's edges through a gate of
  // their own, which the layout places beside the clock pin.
  logic pin_clk;

  if (kdpd_pkg::LANES == 1) begin : g_half_rate
    logic ready_pin;
    logic lanes_unused;

    kdpd_clock_gate u_pin_gate (
      .clk       (fast_clk),
      .rst_n     (rst_n),
      .enable    (tick),
      .scan_en   (scan_en),
      .gated_clk (pin_clk)
    );

    always_ff @(posedge fast_clk) begin
      ready_pin <= rst_n && !tick && port_enable && ready;
    end

    assign cap_ready = ready_pin;
    assign lanes_unused = pin_enable;
  end else begin : g_full_rate
    assign cap_ready = ready && pin_enable && tick;
    assign pin_clk = clk;
  end

  always_ff @(posedge pin_clk) begin
    pin_valid <= cap_valid;
    pin_last <= cap_last;
    pin_data <= cap_data;
  end

  // cap_ready comes from a register, so its copy stays on the core's tree
  always_ff @(posedge clk) begin
    pin_ready <= cap_ready;
  end

  // alignment
  logic [6:0] beat_index;
  logic       beat;
  logic       write;
  logic       final_beat;
  logic       complete;
  logic       early;
  logic       missing;

  assign beat = pin_valid && pin_ready;
  assign write = beat && aligned;
  assign final_beat = beat_index == 7'd127;
  assign complete = write && pin_last && final_beat;
  assign early = write && pin_last && !final_beat;
  assign missing = write && !pin_last && final_beat;

  // buffer allocation
  // One buffer takes the beats. The others are free, or held by the block
  // flow until it releases them.
  logic       write_valid;
  logic       write_buf;
  logic [1:0] buffer_free;
  logic       aligned_next;
  logic [6:0] index_next;
  logic       write_valid_next;
  logic       write_buf_next;
  logic [1:0] free_next;
  logic [1:0] free_released;
  logic       keep_write;

  assign aligned_next = (beat && !aligned && pin_last) || (aligned && !missing);
  assign index_next = (complete || early || missing) ? 7'd0 : (write ? beat_index + 7'd1 : beat_index);
  assign keep_write = write_valid && !complete;
  assign free_released = buffer_free | ({1'b0, buffer_release} << release_buf);

  always_comb begin
    write_valid_next = keep_write;
    write_buf_next = write_buf;
    free_next = free_released;
    if (!keep_write && free_released != 2'b00) begin
      write_valid_next = 1'b1;
      write_buf_next = !free_released[0];
      free_next[!free_released[0]] = 1'b0;
    end
  end

  // The beat on the pins may still be accepted, so cap_ready offers the
  // next beat only if it has a place whatever that beat turns out to be.
  logic ready_next;

  always_comb begin
    if (!slices_ready)
      ready_next = 1'b0;
    else if (cap_ready)
      ready_next = write_valid_next && (!(aligned_next && index_next == 7'd127) || free_next != 2'b00);
    else
      ready_next = !aligned_next || write_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      beat_index <= '0;
      write_valid <= 1'b0;
      write_buf <= 1'b0;
      buffer_free <= 2'b11;
      ready <= 1'b0;
      block_done <= 1'b0;
      block_buf <= 1'b0;
      malformed <= 1'b0;
      block_count <= '0;
      malformed_count <= '0;
    end else begin
      aligned <= aligned_next;
      beat_index <= index_next;
      write_valid <= write_valid_next;
      write_buf <= write_buf_next;
      buffer_free <= free_next;
      ready <= ready_next;
      block_done <= complete;
      block_buf <= write_buf;
      malformed <= early || missing;
      if (complete)
        block_count <= block_count + 32'd1;
      if (early || missing)
        malformed_count <= malformed_count + 32'd1;
    end
  end

  // beat register
  logic             beat_valid;
  logic             beat_buf;
  logic [6:0]       beat_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= write;
  end

  always_ff @(posedge clk) begin
    beat_buf <= write_buf;
    beat_addr <= beat_index;
  end

  // two equal wire stages per lane to the slice ports
  logic [7:0]       wire_valid;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic        beat_clk;
    logic        wire_clk;
    logic        slice_clk;
    logic [63:0] lane_data;
    logic        wire_buf;
    logic [6:0]  wire_addr;
    logic [63:0] wire_data;
    logic        port_buf;
    logic [6:0]  port_addr;
    logic [63:0] port_data;

    kdpd_clock_gate u_beat_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    kdpd_clock_gate u_wire_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (wire_clk)
    );

    kdpd_clock_gate u_slice_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (wire_valid[n]),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge beat_clk) begin
      lane_data <= pin_data[n];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wire_valid[n] <= 1'b0;
        slice_valid[n] <= 1'b0;
      end else begin
        wire_valid[n] <= beat_valid;
        slice_valid[n] <= wire_valid[n];
      end
    end

    always_ff @(posedge wire_clk) begin
      wire_buf <= beat_buf;
      wire_addr <= beat_addr;
      wire_data <= lane_data;
    end

    always_ff @(posedge slice_clk) begin
      port_buf <= wire_buf;
      port_addr <= wire_addr;
      port_data <= wire_data;
    end

    assign slice_buf[n] = port_buf;
    assign slice_addr[n] = port_addr;
    assign slice_data[n] = port_data;
  end

endmodule
