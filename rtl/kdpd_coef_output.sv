module kdpd_coef_output
  import kdpd_pkg::*;
(
  input  logic        clk,
  input  logic        tick,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        sum_valid,
  input  logic        sum_slot,
  input  logic [31:0] sum_data,
  output logic        hold,
  output logic        set_stored,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic        coef_last,
  output logic        set_done
);

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sh7fff;
    else if (value < -17'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // a whole set is stored before its first beat is sent, because
  // coef_valid must not fall within a set and the slices may deliver
  // taps slower than the port takes beats
  // With one lane the sums and the credit handshake move once per core
  // cycle, in the cycle that ends on a core edge, while the read side keeps
  // every cycle. Pulses to the core stay up until such a cycle has passed.
  logic        take;
  logic [7:0]  write_index;
  logic [31:0] store [TAP_VALUES];

  assign take = sum_valid && tick;

  for (genvar s = 0; s < TAP_VALUES; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] entry;

    kdpd_clock_gate u_slot_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (take && write_index == 8'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= sum_data;
    end

    assign store[s] = entry;
  end

  // credits
  // A slot that may bring a value holds a credit until it resolves, and
  // a stored value holds one until its tap has been read.
  logic [8:0] committed;
  logic       allow;
  logic       empty_slot;
  logic       tap_read;

  assign allow = committed < 9'(TAP_VALUES);
  assign empty_slot = sum_slot && !sum_valid && tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      hold <= 1'b1;
    end else begin
      committed <= committed + 9'(allow && tick) - 9'(empty_slot) - (tap_read ? 9'd8 : 9'd0);
      if (tick)
        hold <= !allow;
    end
  end

  // sets in store
  logic [6:0] read_index;
  logic [1:0] sets_ready;
  logic       advance;
  logic       read_fire;
  logic       set_taken;

  assign read_fire = advance && (read_index != 7'd0 || sets_ready != 2'd0);
  assign set_taken = read_fire && read_index == 7'd0;
  assign tap_read = read_fire && read_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      set_stored <= 1'b0;
      sets_ready <= '0;
      read_index <= '0;
    end else begin
      if (take)
        write_index <= write_index + 8'd1;
      set_stored <= (take && write_index == 8'hff) || (set_stored && !tick);
      sets_ready <= sets_ready + 2'(take && write_index == 8'hff) - 2'(set_taken);
      if (read_fire)
        read_index <= read_index + 7'd1;
    end
  end

  // row pair h of tap n reads entries 2h, 2h + 1, 4 + 2h and 5 + 2h,
  // and the row parity picks the halves for each sum.
  // The store spans half the die, so it is read in two steps. Each quarter
  // of the taps first takes its four entries into a register beside it,
  // and the next stage picks the quarter and forms the sums.
  localparam int QUARTERS = 4;

  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] fetch_quarter;
  logic       fetch_odd;
  logic       fetch_clk;
  logic [3:0][31:0] fetch_entry [QUARTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else if (advance) begin
      fetch_valid <= read_fire;
      fetch_last <= read_index == 7'd127;
    end
  end

  kdpd_clock_gate u_fetch_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_fire),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_quarter <= read_index[6:5];
    fetch_odd <= read_index[0];
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    logic [3:0] local_position;

    // a copy of read_index[4:1] beside the quarter, to keep its selects short
    always_ff @(posedge clk) begin
      if (!rst_n)
        local_position <= '0;
      else if (read_fire)
        local_position <= 4'((read_index + 7'd1) >> 1);
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      always_ff @(posedge fetch_clk) begin
        fetch_entry[q][e] <= store[{2'(q), local_position[3:1], 1'(e >> 1), local_position[0], 1'(e & 1)}];
      end
    end
  end

  // sums
  logic               read_valid;
  logic               read_last;
  logic signed [15:0] augend [4];
  logic signed [16:0] addend [4];
  logic               read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else if (advance) begin
      read_valid <= fetch_valid;
      read_last <= fetch_last;
    end
  end

  kdpd_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance && fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [31:0] a;
    logic [31:0] b;

    assign a = fetch_entry[fetch_quarter][c];
    assign b = fetch_entry[fetch_quarter][2 + c];

    always_ff @(posedge read_clk) begin
      augend[2*c] <= fetch_odd ? a[31:16] : a[15:0];
      addend[2*c] <= 17'(signed'(fetch_odd ? b[31:16] : b[15:0]));
      augend[2*c+1] <= fetch_odd ? a[15:0] : b[31:16];
      addend[2*c+1] <= -17'(signed'(fetch_odd ? b[15:0] : a[31:16]));
    end
  end

  // matrix row
  logic        row_valid;
  logic        row_last;
  logic [63:0] row_data;
  logic        row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else if (advance) begin
      row_valid <= read_valid;
      row_last <= read_last;
    end
  end

  kdpd_clock_gate u_row_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance && read_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 4; i++) begin
      row_data[16*i +: 16] <= sat16(17'(augend[i]) + addend[i]);
    end
  end

  // skid and output registers
  // coef_ready acts on these two alone, so the stages above see only the
  // registered skid state.
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        out_valid;
  logic        out_enable;
  logic        moved;

  // port_enable crosses the die, so it is taken into a register at the pins
  always_ff @(posedge clk) begin
    out_enable <= port_enable;
  end

  assign advance = !skid_valid;
  assign moved = out_valid && out_enable && coef_ready;
  assign coef_valid = out_valid && out_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      set_done <= 1'b0;
    end else begin
      if (!out_valid || moved) begin
        out_valid <= skid_valid || row_valid;
        skid_valid <= 1'b0;
      end else if (row_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
      set_done <= (moved && coef_last) || (set_done && !tick);
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || moved) begin
      coef_data <= skid_valid ? skid_data : row_data;
      coef_last <= skid_valid ? skid_last : row_last;
    end
    if (row_valid && !skid_valid) begin
      skid_data <= row_data;
      skid_last <= row_last;
    end
  end

endmodule
