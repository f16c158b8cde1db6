`timescale 1ns/1ps

module kdpd_slice_tb;

  import kdpd_pkg::*;

  localparam int MAX_BLOCKS = 8;
  localparam int BIN_LINES = FRAME_CYCLES + 1;
  localparam int MAX_ENTRIES = 24;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_WINDOWS = 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int FIRST_FRAME = 400;
  localparam int SPEC_DELAY = FRAME_CYCLES + SPEC_OFFSET;
  localparam int FIELDS = 48;

  // The schedule below counts core cycles, which are two cycles of clk at one lane. The merge keeps every
  // edge of clk, so its round trip of 8 cycles is 4 core cycles there.
  localparam int LANE_SCALE = 2 / LANES;
  localparam int ROUND_TRIP = BIN_LATENCY + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real clk_period_ns = 0.74;

  // ports
  logic [2:0]  slice_id = '0;
  logic        cap_valid = 1'b0;
  logic        cap_buf = 1'b0;
  logic [6:0]  cap_addr = '0;
  logic [63:0] cap_data = '0;
  logic        cap_frame = 1'b0;
  logic        cap_go = 1'b0;
  logic        cap_go_buf = 1'b0;
  logic        spec_valid;
  logic        spec_start;
  logic [31:0] spec_data;
  logic        bin_valid = 1'b0;
  logic        bin_start = 1'b0;
  logic        bin_acc = 1'b0;
  logic        bin_first = 1'b0;
  logic        bin_last = 1'b0;
  logic [2:0]  bin_window_log2 = '0;
  logic [31:0] bin_data = '0;
  logic        tap_valid;
  logic        tap_hold = 1'b1;
  logic [39:0] tap_data;
  logic        cfg_solve = 1'b0;
  logic [8:0]  cfg_read_index = '0;
  logic [31:0] sts_read_data;
  logic        sts_solve_done;
  logic        sts_busy;
  logic [3:0]  scan_out;

  kdpd_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .cap_valid       (cap_valid),
    .cap_buf         (cap_buf),
    .cap_addr        (cap_addr),
    .cap_data        (cap_data),
    .cap_frame       (cap_frame),
    .cap_go          (cap_go),
    .cap_go_buf      (cap_go_buf),
    .spec_valid      (spec_valid),
    .spec_start      (spec_start),
    .spec_data       (spec_data),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .bin_acc         (bin_acc),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_window_log2 (bin_window_log2),
    .bin_data        (bin_data),
    .tap_valid       (tap_valid),
    .tap_hold        (tap_hold),
    .tap_data        (tap_data),
    .cfg_solve       (cfg_solve),
    .cfg_threshold   (16'h0),
    .cfg_read_index  (cfg_read_index),
    .sts_read_data   (sts_read_data),
    .sts_solve_done  (sts_solve_done),
    .sts_busy        (sts_busy),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

  // run state
  string test_name = "slice_s0";
  string case_root = "tests/cases";
  int unsigned random_state = 32'h1234_5679;
  int errors = 0;
  longint cycle = 0;
  longint core = 0;
  bit core_first = 1'b1;
  longint release_cycle = 0;
  bit checks_on = 1'b0;
  int bin_delay = SPEC_DELAY + ROUND_TRIP / LANE_SCALE - 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic string stamp();
    if (LANES == 2)
      return $sformatf("cycle %0d", cycle);
    return $sformatf("cycle %0d, core %0d", cycle, core);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %s: %s", stamp(), what);
  endfunction

  function automatic void note(string what);
    $display("note %s: %s", stamp(), what);
  endfunction

  // case data
  logic [31:0]   param_mem [0:2];
  logic [63:0]   cap_mem [0:MAX_BLOCKS*BLOCK_BEATS-1];
  logic [31:0]   spec_mem [0:MAX_BLOCKS*FRAME_CYCLES-1];
  logic [35:0]   bin_mem [0:MAX_BLOCKS*BIN_LINES-1];
  logic [1279:0] acc_mem [0:PAIRS-1];
  logic [39:0]   tap_mem [0:TAP_VALUES-1];
  int case_slice = 0;
  int case_log2 = 0;
  int case_blocks = 1;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    param_mem[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "/params.hex"}, param_mem);
    $readmemh({folder, "/cap.hex"}, cap_mem);
    $readmemh({folder, "/spec.hex"}, spec_mem);
    $readmemh({folder, "/bin.hex"}, bin_mem);
    $readmemh({folder, "/acc.hex"}, acc_mem);
    $readmemh({folder, "/tap.hex"}, tap_mem);
    case_slice = int'(param_mem[0]);
    case_log2 = int'(param_mem[1]);
    case_blocks = int'(param_mem[2]);
    if (case_slice < 0 || case_slice >= SLICES || case_log2 > 7 || case_blocks < 1 || case_blocks > MAX_BLOCKS
        || case_blocks != (1 << case_log2)) begin
      fail($sformatf("case %s: slice %0d, WINDOW_LOG2 %0d, %0d blocks", name, case_slice, case_log2, case_blocks));
      case_blocks = 1;
    end
    note($sformatf("case %s: slice %0d, WINDOW_LOG2 %0d, %0d blocks", name, case_slice, case_log2, case_blocks));
  endtask

  // arithmetic of the specification, for the indexed read fields
  function automatic longint rnd(longint x, int n);
    if (n == 0)
      return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (x > high)
      return high;
    if (x < -high - 1)
      return -high - 1;
    return x;
  endfunction

  function automatic longint field_of(logic [1279:0] word, int n);
    return longint'(signed'(word[24*n +: 24]));
  endfunction

  int saturations_expected = 0;
  int singular_expected = 0;

  // accumulation over the window's blocks from the returned bins, checked against acc.hex
  function automatic void accumulate_window();
    longint fields [PAIRS][FIELDS];
    longint own_re [4], own_im [4], mir_re [4], mir_im [4];
    longint z_re [4], z_im [4], w_re [4], w_im [4];
    longint terms [FIELDS];
    longint total;
    int base;
    int line;
    int n;
    int skew;
    logic [35:0] value;
    logic [1279:0] word;
    int mismatched;

    skew = (case_slice < 4) ? 1 : 0;
    saturations_expected = 0;
    for (int block = 0; block < case_blocks; block++) begin
      for (int k = 0; k < PAIRS; k++) begin
        base = 8 * k + skew;
        for (int c = 0; c < 4; c++) begin
          line = block * BIN_LINES + base + ((k == 0) ? 2 * c : c);
          value = bin_mem[line];
          if (!value[32])
            fail($sformatf("case bin.hex: no own value of pair %0d channel %0d in block %0d", k, c, block));
          own_re[c] = longint'(signed'(value[15:0]));
          own_im[c] = longint'(signed'(value[31:16]));
          if (case_slice == 0 && k == 0) begin
            mir_re[c] = 0;
            mir_im[c] = 0;
          end else begin
            line = block * BIN_LINES + base + ((k == 0) ? 2 * c + 1 : 4 + c);
            value = bin_mem[line];
            if (!value[32])
              fail($sformatf("case bin.hex: no mirror value of pair %0d channel %0d in block %0d", k, c, block));
            mir_re[c] = longint'(signed'(value[15:0]));
            mir_im[c] = sat(-longint'(signed'(value[31:16])), 16);
          end
        end

        z_re = '{own_re[0], own_re[1], mir_re[0], mir_re[1]};
        z_im = '{own_im[0], own_im[1], mir_im[0], mir_im[1]};
        w_re = '{own_re[2], own_re[3], mir_re[2], mir_re[3]};
        w_im = '{own_im[2], own_im[3], mir_im[2], mir_im[3]};

        n = 0;
        for (int i = 0; i < 4; i++)
          terms[n++] = rnd(z_re[i] * z_re[i] + z_im[i] * z_im[i], 8);
        for (int i = 0; i < 4; i++)
          for (int j = i + 1; j < 4; j++) begin
            terms[n++] = rnd(z_re[i] * z_re[j] + z_im[i] * z_im[j], 8);
            terms[n++] = rnd(z_im[i] * z_re[j] - z_re[i] * z_im[j], 8);
          end
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++) begin
            terms[n++] = rnd(w_re[i] * z_re[j] + w_im[i] * z_im[j], 8);
            terms[n++] = rnd(w_im[i] * z_re[j] - w_re[i] * z_im[j], 8);
          end

        for (int f = 0; f < FIELDS; f++) begin
          total = (block == 0) ? terms[f] : fields[k][f] + terms[f];
          fields[k][f] = sat(total, 24);
          if (fields[k][f] != total)
            saturations_expected++;
        end
      end
    end

    mismatched = 0;
    for (int k = 0; k < PAIRS; k++) begin
      word = '0;
      for (int f = 0; f < FIELDS; f++)
        word[24*f +: 24] = 24'(fields[k][f]);
      if (word !== acc_mem[k]) begin
        mismatched++;
        if (mismatched <= 2)
          fail($sformatf("case acc.hex: pair %0d differs from the accumulation of bin.hex", k));
      end
    end
  endfunction

  // singular pivots of the solve, from the accumulator words
  function automatic int singular_pivots();
    longint a_re [4][4], a_im [4][4];
    longint g_re [4][4], g_im [4][4];
    longint l_re [4][4], l_im [4][4];
    longint c_re [4], c_im [4];
    longint peak;
    longint inverse;
    int shift;
    int u;
    int count;
    count = 0;
    for (int k = 0; k < PAIRS; k++) begin
      peak = field_of(acc_mem[k], 0);
      for (int i = 1; i < 4; i++)
        if (field_of(acc_mem[k], i) > peak)
          peak = field_of(acc_mem[k], i);
      if (peak <= 0)
        continue;
      shift = 22;
      for (int b = 0; b < 24; b++)
        if (peak >= (longint'(1) <<< b))
          shift = 22 - b;

      for (int i = 0; i < 4; i++) begin
        a_re[i][i] = sat(field_of(acc_mem[k], i) <<< shift, 25);
        a_im[i][i] = 0;
      end
      u = 0;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++) begin
          a_re[i][j] = sat(field_of(acc_mem[k], 4 + 2 * u) <<< shift, 25);
          a_im[i][j] = sat(field_of(acc_mem[k], 5 + 2 * u) <<< shift, 25);
          a_re[j][i] = a_re[i][j];
          a_im[j][i] = sat(-(field_of(acc_mem[k], 5 + 2 * u) <<< shift), 25);
          u++;
        end

      for (int j = 0; j < 4; j++) begin
        for (int i = j; i < 4; i++) begin
          c_re[i] = a_re[i][j];
          c_im[i] = a_im[i][j];
          for (int m = 0; m < j; m++) begin
            c_re[i] -= rnd(g_re[i][m] * l_re[j][m] + g_im[i][m] * l_im[j][m], 14);
            c_im[i] -= rnd(g_im[i][m] * l_re[j][m] - g_re[i][m] * l_im[j][m], 14);
          end
          c_re[i] = sat(c_re[i], 25);
          c_im[i] = sat(c_im[i], 25);
        end
        inverse = (c_re[j] < 1024) ? 0 : (longint'(1) <<< 40) / c_re[j];
        if (inverse == 0)
          count++;
        for (int i = j + 1; i < 4; i++) begin
          g_re[i][j] = c_re[i];
          g_im[i][j] = c_im[i];
          l_re[i][j] = sat(rnd(c_re[i] * inverse, 26), 18);
          l_im[i][j] = sat(rnd(c_im[i] * inverse, 26), 18);
        end
      end
    end
    return count;
  endfunction

  // block plan: case block, frame, and flags of every block sent
  int entry_block [MAX_ENTRIES];
  int entry_frame [MAX_ENTRIES];
  bit entry_acc [MAX_ENTRIES];
  bit entry_first [MAX_ENTRIES];
  bit entry_last [MAX_ENTRIES];
  longint entry_cut [MAX_ENTRIES];
  longint entry_write_from [MAX_ENTRIES];
  int entries = 0;
  int frame_entry [MAX_FRAMES];
  int windows = 0;
  int window_last [MAX_WINDOWS];
  bit window_dropped [MAX_WINDOWS];
  longint write_from = 16;
  int write_percent = 75;
  int hold_percent = 30;
  int hold_burst = 0;

  function automatic longint frame_cycle(int frame);
    return FIRST_FRAME + longint'(FRAME_CYCLES) * frame;
  endfunction

  function automatic void plan_block(int block, int frame, bit acc, bit first, bit last);
    entry_block[entries] = block;
    entry_frame[entries] = frame;
    entry_acc[entries] = acc;
    entry_first[entries] = first;
    entry_last[entries] = last;
    entry_cut[entries] = NEVER;
    entry_write_from[entries] = write_from;
    frame_entry[frame] = entries;
    if (acc && last) begin
      window_last[windows] = entries;
      windows++;
    end
    entries++;
  endfunction

  function automatic void plan_window(int first_frame);
    for (int b = 0; b < case_blocks; b++)
      plan_block(b, first_frame + b, 1'b1, b == 0, b == case_blocks - 1);
  endfunction

  // core cycles
  function automatic bit core_edge();
    return LANES == 2 || rst_n !== 1'b1 || (cycle + 1 - release_cycle) % 2 == 0;
  endfunction

  // core edges fall every other cycle from two cycles after rst_n rises, and every cycle in reset counts as one
  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core <= core + core_edge();
    core_first <= core_edge();
  end

  // capture writes: a block goes into buffer (entry % 2) once the entry two before has freed it
  int write_entry = 0;
  int write_word = 0;

  always @(posedge clk) if (core_edge()) begin
    longint start;
    longint deadline;
    bit write;
    write = 1'b0;
    while (write_entry < entries && entry_cut[write_entry] != NEVER) begin
      write_entry++;
      write_word = 0;
    end
    if (rst_n && write_entry < entries) begin
      start = (write_entry < 2) ? 16 : frame_cycle(entry_frame[write_entry - 2]) + FRAME_CYCLES;
      if (start < entry_write_from[write_entry])
        start = entry_write_from[write_entry];
      deadline = frame_cycle(entry_frame[write_entry]) - 1;
      if (core + 1 >= start) begin
        if (core + 1 > deadline)
          fail($sformatf("capture of block entry %0d not written before its frame", write_entry));
        write = (random_range(0, 99) < write_percent)
                || (deadline - core - 1 <= BLOCK_BEATS - write_word + 4);
      end
    end
    if (write) begin
      cap_valid <= 1'b1;
      cap_buf <= 1'(write_entry % 2);
      cap_addr <= 7'(write_word);
      cap_data <= cap_mem[entry_block[write_entry] * BLOCK_BEATS + write_word];
      write_word++;
      if (write_word == BLOCK_BEATS) begin
        write_word = 0;
        write_entry++;
      end
    end else begin
      cap_valid <= 1'b0;
      cap_buf <= 1'(random32());
      cap_addr <= 7'(random32());
      cap_data <= {random32(), random32()};
    end
  end

  // frame timer
  always @(posedge clk) if (core_edge()) begin
    longint next;
    int frame;
    next = core + 1;
    if (rst_n && next >= FIRST_FRAME && (next - FIRST_FRAME) % FRAME_CYCLES == 0) begin
      frame = int'((next - FIRST_FRAME) / FRAME_CYCLES);
      cap_frame <= 1'b1;
      if (frame < MAX_FRAMES && frame_entry[frame] >= 0 && next < entry_cut[frame_entry[frame]]) begin
        cap_go <= 1'b1;
        cap_go_buf <= 1'(frame_entry[frame] % 2);
      end else begin
        cap_go <= 1'b0;
        cap_go_buf <= 1'(random32());
      end
    end else begin
      cap_frame <= 1'b0;
      cap_go <= 1'b0;
      cap_go_buf <= 1'(random32());
    end
  end

  // spectrum check: position j of entry p in cycle F + 512 + SPEC_OFFSET + j
  int spec_errors = 0;
  int spec_checked = 0;

  always @(posedge clk) begin
    longint offset;
    int found;
    int position;
    logic [31:0] expected;
    found = -1;
    for (int p = 0; p < entries; p++) begin
      offset = core - frame_cycle(entry_frame[p]) - SPEC_DELAY;
      if (offset >= 0 && offset < FRAME_CYCLES && core < entry_cut[p]) begin
        found = p;
        position = int'(offset);
      end
    end
    if (checks_on && core_first) begin
      if (found < 0) begin
        if (spec_valid !== 1'b0 || spec_start !== 1'b0)
          fail($sformatf("spec_valid %b, spec_start %b outside a block's merge order", spec_valid, spec_start));
      end else begin
        expected = spec_mem[entry_block[found] * FRAME_CYCLES + position];
        spec_checked++;
        if (spec_valid !== 1'b1 || spec_start !== (position == 0) || spec_data !== expected) begin
          spec_errors++;
          if (spec_errors <= 6)
            fail($sformatf("entry %0d position %0d: spec_valid %b spec_start %b spec_data %08h, expected %08h",
                           found, position, spec_valid, spec_start, spec_data, expected));
        end
      end
    end
  end

  // returned bins: lines 0 to 512 of entry p in core cycles B to B + 512, B = F + 711 (F + 707 at one lane)
  always @(posedge clk) if (core_edge()) begin
    longint next;
    longint line;
    bit valid;
    logic [31:0] data;
    logic [35:0] value;
    int started;
    next = core + 1;
    valid = 1'b0;
    data = random32();
    started = -1;
    for (int p = 0; p < entries; p++) begin
      line = next - frame_cycle(entry_frame[p]) - bin_delay;
      if (line >= 0 && line < BIN_LINES && next < entry_cut[p]) begin
        value = bin_mem[entry_block[p] * BIN_LINES + int'(line)];
        if (line == 0)
          started = p;
        if (value[32]) begin
          if (valid)
            fail("two returned bins in one cycle");
          valid = 1'b1;
          data = value[31:0];
        end
      end
    end
    bin_valid <= valid;
    bin_data <= data;
    if (started >= 0) begin
      bin_start <= 1'b1;
      bin_acc <= entry_acc[started];
      bin_first <= entry_first[started];
      bin_last <= entry_last[started];
      bin_window_log2 <= 3'(case_log2);
    end else begin
      bin_start <= 1'b0;
      bin_acc <= 1'(random32());
      bin_first <= 1'(random32());
      bin_last <= 1'(random32());
      bin_window_log2 <= 3'(random32());
    end
  end

  // solve requests and tap values
  longint solve_cycle [MAX_WINDOWS];
  longint taps_cycle [MAX_WINDOWS];
  int done_count [MAX_WINDOWS];
  int taps_taken [MAX_WINDOWS];
  int solves = 0;
  int tap_window = 0;
  int tap_errors = 0;

  always @(posedge clk) if (core_edge()) begin
    longint next;
    longint last_bin;
    next = core + 1;
    cfg_solve <= 1'b0;
    if (rst_n && solves < windows) begin
      last_bin = frame_cycle(entry_frame[window_last[solves]]) + bin_delay;
      if (next >= last_bin + ACC_DONE && (solves == 0 || taps_taken[solves - 1] == TAP_VALUES
                                                       || window_dropped[solves - 1])) begin
        cfg_solve <= 1'b1;
        solve_cycle[solves] = next;
        solves++;
      end
    end
  end

  always @(posedge clk) begin
    logic [39:0] expected;
    if (checks_on && core_first) begin
      if ($isunknown(tap_valid) || $isunknown(sts_solve_done) || $isunknown(sts_busy) || $isunknown(spec_valid))
        fail("unknown control output");

      if (tap_valid === 1'b1 && (tap_window >= solves || core <= solve_cycle[tap_window] + SOLVE_CYCLES))
        fail("tap_valid before the inverse transform starts");

      // busy until the last tap value of the window has moved, also while tap_hold keeps values waiting
      if (tap_window < solves && core >= solve_cycle[tap_window] + 8 && sts_busy !== 1'b1)
        fail($sformatf("sts_busy low with %0d tap values of window %0d not taken", TAP_VALUES - taps_taken[tap_window],
                       tap_window));

      if (tap_valid === 1'b1 && tap_hold === 1'b0 && tap_window < solves) begin
        expected = tap_mem[taps_taken[tap_window]];
        if (tap_data !== expected) begin
          tap_errors++;
          if (tap_errors <= 6)
            fail($sformatf("window %0d tap value %0d (n %0d, e %0d): got %010h, expected %010h", tap_window,
                           taps_taken[tap_window], taps_taken[tap_window] / TAP_ENTRIES,
                           taps_taken[tap_window] % TAP_ENTRIES, tap_data, expected));
        end
        taps_taken[tap_window]++;
        if (taps_taken[tap_window] == TAP_VALUES) begin
          taps_cycle[tap_window] = core;
          note($sformatf("window %0d: all tap values taken, %0d cycles after cfg_solve", tap_window,
                         core - solve_cycle[tap_window]));
          tap_window++;
        end
      end

      // the last response is written between the read of pair 63 and S + SOLVE_CYCLES
      if (sts_solve_done === 1'b1) begin
        if (solves == 0) begin
          fail("sts_solve_done without cfg_solve");
        end else if (window_dropped[solves - 1]) begin
          fail("sts_solve_done after a reset ended the solve");
        end else begin
          done_count[solves - 1]++;
          if (core <= solve_cycle[solves - 1] + (PAIRS - 1) * SOLVE_PAIR_CYCLES
              || core > solve_cycle[solves - 1] + SOLVE_CYCLES)
            fail($sformatf("sts_solve_done %0d cycles after cfg_solve", core - solve_cycle[solves - 1]));
        end
      end

      // busy through the solve and the inverse transform, idle once the taps are taken; the rise may lag cfg_solve
      if (solves > 0 && !window_dropped[solves - 1] && core >= solve_cycle[solves - 1] + 8
          && core <= solve_cycle[solves - 1] + SOLVE_CYCLES && sts_busy !== 1'b1)
        fail($sformatf("sts_busy low %0d cycles after cfg_solve", core - solve_cycle[solves - 1]));
      if (tap_window == solves && sts_busy !== 1'b0
          && (solves == 0 ? core > 64 : core > taps_cycle[solves - 1] + 8))
        fail("sts_busy high with no solve or tap value left");
    end
  end

  // the checks above sample the first cycle of a core cycle, as the merge does, and the outputs must hold
  // through the second
  logic [108:0] outputs_held;
  int hold_errors = 0;

  always @(posedge clk) begin
    logic [108:0] outputs;
    outputs = {spec_valid, spec_start, spec_data, tap_valid, tap_data, sts_read_data, sts_solve_done, sts_busy};
    if (core_first) begin
      outputs_held = outputs;
    end else if (checks_on && outputs !== outputs_held) begin
      hold_errors++;
      if (hold_errors <= 6)
        fail($sformatf("outputs changed inside a core cycle: %028h, %028h in its first cycle", outputs,
                       outputs_held));
    end
  end

  always @(posedge clk) if (core_edge()) begin
    if (hold_burst > 0) begin
      hold_burst--;
      tap_hold <= 1'b1;
    end else if (hold_percent >= 90 && random_range(0, 999) == 0) begin
      hold_burst = random_range(100, 600);
      tap_hold <= 1'b1;
    end else begin
      tap_hold <= random_range(0, 99) < hold_percent;
    end
  end

  // indexed reads
  task automatic expect_field(input int field, input int pair, input logic [31:0] expected, input string what);
    @(negedge clk);
    cfg_read_index = {3'(field), 6'(pair)};
    repeat (8 * LANE_SCALE) @(negedge clk);
    if (sts_read_data !== expected)
      fail($sformatf("%s: field %0d pair %0d reads %08h, expected %08h", what, field, pair, sts_read_data, expected));
  endtask

  task automatic check_fields(input string what);
    expect_field(0, 0, {16'h4B44, 8'(LANES), 5'd0, 3'(case_slice)}, what);
    expect_field(0, 63, {16'h4B44, 8'(LANES), 5'd0, 3'(case_slice)}, what);
    expect_field(1, 5, singular_expected, {what, ", singular pivots"});
    expect_field(2, 9, saturations_expected, {what, ", accumulator saturations"});
    for (int field = 3; field < 8; field++)
      expect_field(field, random_range(0, 63), 32'h0, what);
  endtask

  // runs
  task automatic run_windows(input string name, input int count);
    int second;
    load_case(name);
    slice_id = 3'(case_slice);
    accumulate_window();
    singular_expected = singular_pivots();
    note($sformatf("expected: %0d singular pivots, %0d accumulator saturations", singular_expected,
                   saturations_expected));

    plan_window(0);

    // a guard block during the solve, then the same blocks again once the solver has read every pair
    if (count > 1) begin
      plan_block(0, case_blocks + 2, 1'b0, 1'b0, 1'b0);
      second = int'((frame_cycle(entry_frame[window_last[0]]) + bin_delay + ACC_DONE + SOLVE_READ_CYCLES
                      + 2 * FRAME_CYCLES - FIRST_FRAME - bin_delay + FRAME_CYCLES - 1) / FRAME_CYCLES);
      plan_window(second);
    end

    repeat (12) @(negedge clk);
    release_reset();
    repeat (4) @(negedge clk);
    checks_on = 1'b1;
    expect_field(0, 0, {16'h4B44, 8'(LANES), 5'd0, 3'(case_slice)}, "after reset");

    for (int w = 0; w < count; w++) begin
      while (solves <= w || done_count[w] == 0)
        @(negedge clk);
      if (w + 1 < count) begin
        repeat (16 * LANE_SCALE) @(negedge clk);
        check_fields($sformatf("window %0d after its solve", w));
      end
      while (taps_taken[w] < TAP_VALUES)
        @(negedge clk);
    end
    repeat (64 * LANE_SCALE) @(negedge clk);
    if (tap_valid !== 1'b0)
      fail("tap_valid high after all tap values were taken");
    check_fields("after the last window");

    for (int w = 0; w < count; w++)
      if (done_count[w] != 1)
        fail($sformatf("window %0d: sts_solve_done high %0d times", w, done_count[w]));
    if (spec_checked != entries * FRAME_CYCLES)
      fail($sformatf("%0d spectrum values checked of %0d", spec_checked, entries * FRAME_CYCLES));
  endtask

  // short resets at chosen points
  task automatic wait_cycle(input longint target);
    while (core < target)
      @(negedge clk);
  endtask

  function automatic int frame_after(longint at);
    return (at < FIRST_FRAME) ? 0 : int'((at - FIRST_FRAME) / FRAME_CYCLES) + 1;
  endfunction

  // called at a negedge; after the first reset edge everything in flight is dropped, as the top drops it
  // in its own reset
  task automatic pulse_reset(input int length, input string what);
    rst_n = 1'b0;
    note($sformatf("reset for %0d cycles %s", length, what));
    for (int i = 0; i < length + 32; i++) begin
      @(negedge clk);
      if (i == 0) begin
        for (int p = 0; p < entries; p++)
          if (entry_cut[p] > core)
            entry_cut[p] = core;
        for (int w = tap_window; w < windows; w++) begin
          window_dropped[w] = 1'b1;
          taps_cycle[w] = core;
        end
        solves = windows;
        tap_window = windows;
      end
      if (i == length - 1)
        release_reset();
      if (tap_valid !== 1'b0 || sts_busy !== 1'b0 || sts_solve_done !== 1'b0 || spec_valid !== 1'b0
          || spec_start !== 1'b0)
        fail($sformatf("%0d cycles into a reset %s: tap_valid %b, sts_busy %b, sts_solve_done %b, spec_valid %b, spec_start %b",
                       i + 1, what, tap_valid, sts_busy, sts_solve_done, spec_valid, spec_start));
    end
    write_from = core;
    expect_field(0, 17, {16'h4B44, 8'(LANES), 5'd0, 3'(case_slice)}, {"reset ", what});
    expect_field(1, 3, 32'h0, {"singular pivots after the reset ", what});
    expect_field(2, 40, 32'h0, {"accumulator saturations after the reset ", what});
  endtask

  task automatic run_reset_points(input string name);
    int window;
    int spec_expected;
    longint offset;
    load_case(name);
    slice_id = 3'(case_slice);
    accumulate_window();
    singular_expected = singular_pivots();

    plan_block(0, 0, 1'b1, 1'b1, 1'b0);
    repeat (12) @(negedge clk);
    release_reset();
    repeat (4) @(negedge clk);
    checks_on = 1'b1;

    // position 0 is on its way to spec_start
    wait_cycle(frame_cycle(0) + SPEC_DELAY - 3);
    pulse_reset(2, "as the merge order starts");

    // last block of a window in accumulation
    plan_window(frame_after(core) + 1);
    wait_cycle(frame_cycle(entry_frame[entries - 1]) + bin_delay + random_range(100, 500));
    pulse_reset(1, "in the accumulation");

    plan_window(frame_after(core) + 1);
    window = windows - 1;
    while (solves <= window)
      @(negedge clk);
    wait_cycle(solve_cycle[window] + random_range(100, SOLVE_READ_CYCLES));
    pulse_reset(8, "in the solve");

    plan_window(frame_after(core) + 1);
    window = windows - 1;
    offset = random_range(1, TAP_VALUES - 1);
    while (taps_taken[window] < offset)
      @(negedge clk);
    pulse_reset(3, "in the inverse transform");

    // a whole window after the resets
    plan_window(frame_after(core) + 1);
    window = windows - 1;
    while (solves <= window || done_count[window] == 0)
      @(negedge clk);
    while (taps_taken[window] < TAP_VALUES)
      @(negedge clk);
    repeat (64 * LANE_SCALE) @(negedge clk);
    if (tap_valid !== 1'b0)
      fail("tap_valid high after all tap values were taken");
    check_fields("after the resets");
    if (done_count[window] != 1)
      fail($sformatf("window %0d: sts_solve_done high %0d times", window, done_count[window]));

    spec_expected = 0;
    for (int p = 0; p < entries; p++) begin
      offset = entry_cut[p] - frame_cycle(entry_frame[p]) - SPEC_DELAY;
      spec_expected += (offset > FRAME_CYCLES) ? FRAME_CYCLES : (offset < 0) ? 0 : int'(offset);
    end
    if (spec_checked != spec_expected)
      fail($sformatf("%0d spectrum values checked of %0d", spec_checked, spec_expected));
  endtask

  int watchdog_cycles = 40000;

  task automatic finish_run();
    $display("summary: %0d cycles, %0d blocks, %0d solves, %0d spectrum values, %0d tap values", cycle, entries,
             solves, spec_checked, tap_window > 0 ? taps_taken[0] + (tap_window > 1 ? taps_taken[1] : 0) : 0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    foreach (frame_entry[i])
      frame_entry[i] = -1;
    foreach (done_count[i]) begin
      done_count[i] = 0;
      taps_taken[i] = 0;
      solve_cycle[i] = 0;
      taps_cycle[i] = 0;
    end

    case (test_name)
      "tap_hold": watchdog_cycles = 60000;
      "slice_s3": watchdog_cycles = 120000;
      default: watchdog_cycles = 30000;
    endcase
    watchdog_cycles *= LANE_SCALE;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("bin_delay=%d", bin_delay));

    case (test_name)
      "slice_s0", "slice_s5": run_windows(test_name, 1);

      // slice 3 takes short resets at chosen points before its whole window
      "slice_s3": run_reset_points(test_name);

      // made-up returned bins saturate the sums and leave pairs empty
      "tap_hold": begin
        hold_percent = 90;
        write_percent = 40;
        run_windows("slice_s6", 2);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    @(negedge clk);
    while (cycle < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles (%0d solves, %0d windows of taps)",
                   watchdog_cycles, solves, tap_window));
    finish_run();
  end

  always #(clk_period_ns / 2.0) clk = ~clk;

endmodule
