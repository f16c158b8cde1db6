module kdpd_accumulator (
  input  logic          clk,
  input  logic          fast_clk,
  input  logic          tick,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2:0]    slice_id,
  input  logic          bin_valid,
  input  logic          bin_start,
  input  logic          bin_acc,
  input  logic          bin_first,
  input  logic          bin_last,
  input  logic [31:0]   bin_data,
  input  logic          solve_read,
  input  logic [5:0]    solve_addr,
  output logic [1279:0] solve_word,
  output logic [15:0]   saturation_count
);

  // Field of each term, by unit output (real, imaginary per unit) and
  // cycle, following the product schedule in kdpd_mac_array.
  localparam int FIELD [6][8] = '{
    '{22, 30, 38, 46,  8, 12, 14,  3},
    '{23, 31, 39, 47,  9, 13, 15,  2},
    '{20, 28, 36, 44,  6, 10, 16, 24},
    '{21, 29, 37, 45,  7, 11, 17, 25},
    '{18, 26, 34, 42,  4, 32, 40,  1},
    '{19, 27, 35, 43,  5, 33, 41,  0}
  };

  // delivery position
  logic       late;
  logic [1:0] slice_unused;
  logic       start_here;
  logic       running;
  logic [8:0] next_position;
  logic [8:0] position;
  logic       position_valid;
  logic       block_acc;
  logic       block_first;
  logic       block_last;
  logic       take;

  // slices 0 to 3 receive one cycle behind their bin_start
  assign late = !slice_id[2];
  assign slice_unused = slice_id[1:0];
  assign start_here = bin_start && !late;
  assign position = start_here ? 9'd0 : next_position;
  assign position_valid = start_here || running;
  assign take = position_valid && (start_here ? bin_acc : block_acc);

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (bin_start)
      running <= 1'b1;
    else if (position == 9'd511)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (bin_start) begin
      next_position <= late ? 9'd0 : 9'd1;
      block_acc <= bin_acc;
      block_first <= bin_first;
      block_last <= bin_last;
    end else if (running) begin
      next_position <= next_position + 9'd1;
    end
  end

  // capture slots
  logic [2:0]  phase;
  logic        special;
  logic [2:0]  slot;
  logic [31:0] value;
  logic [15:0] mirror_imag;
  logic [31:0] mirror_value;

  // pair 0 alternates own and mirror by channel, the others send own
  // channels 0 to 3 and then the mirrors; slots 4 to 7 hold the mirrors
  assign phase = position[2:0];
  assign special = position[8:3] == 6'd0;
  assign slot = special ? {phase[0], phase[2:1]} : phase;

  // slice 0 has no DC mirror and receives nothing in its cycles
  assign value = bin_valid ? bin_data : 32'd0;
  assign mirror_imag = (value[31:16] == 16'h8000) ? 16'h7fff : 16'(-value[31:16]);
  assign mirror_value = {mirror_imag, value[15:0]};

  logic [6:0][31:0] slot_value;

  for (genvar s = 0; s < 7; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] held;

    kdpd_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (take && (slot == 3'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= (s < 4) ? value : mirror_value;
    end

    assign slot_value[s] = held;
  end

  // pair hold, loaded with the eighth value straight from the input
  logic         pair_load;
  logic         pair_clk;
  logic [255:0] pair_values;

  assign pair_load = take && (phase == 3'd7);

  kdpd_clock_gate u_pair_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_values <= {mirror_value, slot_value};
  end

  // operand stage control
  logic       compute_active;
  logic [2:0] compute_count;
  logic [5:0] compute_pair;
  logic       compute_first;
  logic       compute_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      compute_active <= 1'b0;
    else if (pair_load)
      compute_active <= 1'b1;
    else if (compute_count == 3'd7)
      compute_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      compute_count <= 3'd0;
      compute_pair <= position[8:3];
      compute_first <= block_first;
      compute_last <= block_last;
    end else if (compute_active) begin
      compute_count <= compute_count + 3'd1;
    end
  end

  // stage control pipeline
  logic       product_valid;
  logic [2:0] product_count;
  logic [5:0] product_pair;
  logic       product_first;
  logic       product_last;
  logic       term_valid;
  logic [2:0] term_count;
  logic [5:0] term_pair;
  logic       term_first;
  logic       term_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      product_valid <= compute_active;
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_count <= compute_count;
    product_pair <= compute_pair;
    product_first <= compute_first;
    product_last <= compute_last;
    term_count <= product_count;
    term_pair <= product_pair;
    term_first <= product_first;
    term_last <= product_last;
  end

  // products and rounding
  logic [5:0][24:0] terms;

  kdpd_mac_array u_array (
    .clk            (clk),
    .fast_clk       (fast_clk),
    .tick           (tick),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pair_values    (pair_values),
    .operand_enable (compute_active),
    .count          (compute_count),
    .product_enable (product_valid),
    .term_enable    (term_valid),
    .terms          (terms)
  );

  // sum stage selects, one-hot by cycle; the first block of a window
  // selects no old field, so it writes its terms alone
  logic [7:0] sum_group;
  logic [7:0] old_select;
  logic [5:0] sum_pair;
  logic       sum_last;
  logic       sum_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_group <= 8'd0;
    else
      sum_group <= term_valid ? 8'(1) << term_count : 8'd0;
  end

  always_ff @(posedge clk) begin
    old_select <= term_first ? 8'd0 : 8'(1) << term_count;
    sum_pair <= term_pair;
    sum_last <= term_last;
  end

  assign sum_end = sum_group[7];

  // Macro port: the old word of pair k is read in the second cycle of its
  // operand selection and the new word is written ten cycles later, in the
  // fourth cycle of the next pair. Both recur every 8 cycles, and blocks
  // start a multiple of 512 cycles apart, so the two never meet. Solver
  // reads come only between windows.
  logic       access;
  logic       access_write;
  logic [5:0] access_addr;
  logic       window_done;
  logic       port_enable;
  logic       port_write;
  logic [5:0] port_addr;
  logic       read_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      window_done <= 1'b0;
      read_return <= 1'b0;
    end else begin
      access <= (compute_active && (compute_count == 3'd0) && !compute_first)
             || sum_end;
      window_done <= sum_end && sum_last && (sum_pair == 6'd63);
      read_return <= port_enable && !port_write;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= sum_end;
    access_addr <= sum_end ? sum_pair : compute_pair;
  end

  assign port_enable = access || solve_read;
  assign port_write = access && access_write;
  assign port_addr = access ? access_addr : solve_addr;

  // accumulator macros
  logic [1279:0] macro_rdata;
  logic [1279:0] macro_wdata;
  logic [1151:0] write_word;

  assign macro_wdata = {128'd0, write_word};

  for (genvar m = 0; m < 5; m++) begin : g_macro
    kdpd_sram_64x256 u_sram (
      .clk    (clk),
      .enable (port_enable),
      .write  (port_write),
      .addr   (port_addr),
      .wdata  (macro_wdata[256 * m +: 256]),
      .rdata  (macro_rdata[256 * m +: 256])
    );
  end

  // read word, also the solver's word
  logic          read_clk;
  logic [1151:0] read_word;
  logic [127:0]  spare_unused;

  kdpd_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= macro_rdata[1151:0];
  end

  assign spare_unused = macro_rdata[1279:1152];
  assign solve_word = {128'd0, read_word};

  // sums, one field per unit output and cycle
  logic [5:0][23:0] sum;
  logic [5:0]       overflow;

  for (genvar n = 0; n < 6; n++) begin : g_sum
    logic [23:0]        old;
    logic signed [25:0] total;

    always_comb begin
      old = 24'd0;
      for (int c = 0; c < 8; c++)
        old = old | (old_select[c] ? read_word[24 * FIELD[n][c] +: 24] : 24'd0);
    end

    assign total = 26'(signed'(terms[n])) + 26'(signed'(old));
    assign overflow[n] = (total[25:23] != 3'b000) && (total[25:23] != 3'b111);
    assign sum[n] = overflow[n] ? {total[25], {23{!total[25]}}} : total[23:0];
  end

  // write word, one group of six fields per cycle
  for (genvar c = 0; c < 8; c++) begin : g_group
    logic             group_clk;
    logic [5:0][23:0] field;

    kdpd_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (sum_group[c]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      field <= sum;
    end

    for (genvar n = 0; n < 6; n++) begin : g_field
      assign write_word[24 * FIELD[n][c] +: 24] = field[n];
    end
  end

  // saturation count
  logic [5:0]  saturated;
  logic [2:0]  saturated_count;
  logic [16:0] saturation_total;
  logic [15:0] saturation_next;
  logic [15:0] saturation_running;

  always_ff @(posedge clk) begin
    if (!rst_n)
      saturated <= 6'd0;
    else
      saturated <= (sum_group != 8'd0) ? overflow : 6'd0;
  end

  always_comb begin
    saturated_count = 3'd0;
    for (int n = 0; n < 6; n++)
      saturated_count = saturated_count + 3'(saturated[n]);
  end

  // the count sticks at its maximum
  assign saturation_total = 17'(saturation_running) + 17'(saturated_count);
  assign saturation_next = saturation_total[16] ? 16'hffff : saturation_total[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_running <= 16'd0;
      saturation_count <= 16'd0;
    end else if (window_done) begin
      saturation_running <= 16'd0;
      saturation_count <= saturation_next;
    end else begin
      saturation_running <= saturation_next;
    end
  end

endmodule
