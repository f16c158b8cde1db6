`timescale 1ns/1ps

module kdpd_top_tb;

  import kdpd_pkg::*;

  // register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_BLOCK_COUNT     = 12'h014;
  localparam logic [11:0] REG_MALFORMED_COUNT = 12'h018;
  localparam logic [11:0] REG_WINDOW_COUNT    = 12'h01C;
  localparam logic [11:0] REG_FIRST_BLOCK     = 12'h020;
  localparam logic [11:0] REG_THRESHOLD       = 12'h024;
  localparam logic [11:0] REG_READ_INDEX      = 12'h028;
  localparam logic [11:0] REG_READ_DATA       = 12'h02C;
  localparam logic [11:0] REG_GUARD_BLOCKS    = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4B44_5044;
  localparam int IRQ_SET_DONE = 0;
  localparam int IRQ_MALFORMED = 1;
  localparam int IRQ_WINDOW_DONE = 2;

  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_SOLVING = 1;

  localparam int MAX_BLOCKS = 64;
  localparam int CORE_READ_WAITS = 12;
  localparam int APB_TIMEOUT = 64;

  // the package gives the schedule at two lanes; one lane doubles each of its figures in cycles
  localparam int LANE_SCALE = 2 / LANES;
  localparam int BLOCK_CYCLES = 1024 / LANES;
  localparam int SOLVE_SPAN = LANE_SCALE * SOLVE_CYCLES;

  // blocks between windows in a sustained stream, from the window rules
  localparam int GUARD_SUSTAINED = (LANE_SCALE * (ACC_DONE + SOLVE_READ_CYCLES) + BLOCK_CYCLES - 1) / BLOCK_CYCLES - 1;

  // windows start TAPS_DONE apart once the taps bind: 31 or 32 blocks
  localparam int TAPS_DONE = LANE_SCALE * 16345;
  localparam int GUARD_TAPS_PERIOD = TAPS_DONE / BLOCK_CYCLES;

  // round trip from a slice's output register to its input register
  localparam int ROUND_TRIP_MAX = 8;

  // source items
  localparam int ITEM_BLOCK   = 0;
  localparam int ITEM_PARTIAL = 1;
  localparam int ITEM_EARLY   = 2;
  localparam int ITEM_MISSING = 3;
  localparam int ITEM_TAIL    = 4;
  localparam int ITEM_PAUSE   = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  real clk_period_ns = 0.74;

  // ports
  logic         cap_valid = 1'b0;
  logic         cap_ready;
  logic [511:0] cap_data = '0;
  logic         cap_last = 1'b0;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [63:0]  coef_data;
  logic         coef_last;
  logic         irq;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [36:0]  scan_out;

  kdpd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_data    (cap_data),
    .cap_last    (cap_last),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .coef_last   (coef_last),
    .irq         (irq),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // run state
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned random_state = 32'h2545_F491;
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.2f ns): %s", cycle, $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("note cycle %0d: %s", cycle, what);
  endfunction

  // case data
  logic [511:0] block_mem [0:MAX_BLOCKS*BLOCK_BEATS-1];
  logic [63:0]  coef_mem [0:MAX_BLOCKS*COEF_BEATS-1];
  logic [31:0]  param_mem [0:1];
  logic [15:0]  pivot_mem [0:MAX_BLOCKS*SLICES-1];
  logic [31:0]  saturation_mem [0:MAX_BLOCKS*SLICES-1];
  bit counts_loaded = 1'b0;
  int case_log2 = 0;
  int case_blocks = 1;

  task automatic load_case(input string name);
    string folder;
    int file;
    folder = {case_root, "/", name};
    param_mem[0] = 32'hFFFF_FFFF;
    param_mem[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "/params.hex"}, param_mem);
    $readmemh({folder, "/blocks.hex"}, block_mem);
    $readmemh({folder, "/coef.hex"}, coef_mem);
    $readmemh({folder, "/pivots.hex"}, pivot_mem);

    // saturation counts, carried only by cases whose windows are long enough to saturate. A line the
    // file lacks keeps a value that no count can take, so a short file fails the check.
    counts_loaded = 1'b0;
    file = $fopen({folder, "/saturations.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      foreach (saturation_mem[i])
        saturation_mem[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "/saturations.hex"}, saturation_mem);
      counts_loaded = 1'b1;
    end

    case_log2 = int'(param_mem[0]);
    case_blocks = int'(param_mem[1]);
    if (case_log2 < 0 || case_log2 > 7 || case_blocks < 1 || case_blocks > MAX_BLOCKS) begin
      fail($sformatf("case %s has WINDOW_LOG2 %0d and %0d blocks", name, case_log2, case_blocks));
      case_log2 = 0;
      case_blocks = 1;
    end
    note($sformatf("case %s: WINDOW_LOG2 %0d, %0d blocks", name, case_log2, case_blocks));
  endtask

  // made signal: uniform DAC codes through a known four-tap response, circular within each block
  localparam int RESPONSE_TAPS = 4;
  localparam int RESPONSE_SCALE = 1000;
  localparam int unsigned SIGNAL_SEED = 32'h1D87_2B41;

  // response in thousandths, tap, output (wI_X, wQ_X, wI_Y, wQ_Y), input (zI_X, zQ_X, zI_Y, zQ_Y)
  int response [RESPONSE_TAPS][4][4] = '{
    '{'{800, -60, 120, 40}, '{50, 800, -30, 110}, '{-100, 20, 800, 60}, '{30, -90, -50, 800}},
    '{'{150, 40, -30, 20}, '{-20, 140, 10, -40}, '{30, -10, 160, 50}, '{10, 30, -60, 150}},
    '{'{-60, 10, 20, -10}, '{20, -50, -10, 30}, '{-10, 20, -70, -20}, '{10, -30, 20, -60}},
    '{'{20, -5, -5, 10}, '{10, 25, 5, -5}, '{5, 10, 15, 5}, '{-5, 5, 10, 20}}
  };

  bit signal_on = 1'b0;
  int unsigned signal_state = SIGNAL_SEED;
  int signal_limit = 60;
  int signal_blocks = 0;
  int slot_sequence [MAX_BLOCKS];
  int slot_limit [MAX_BLOCKS];

  function automatic int unsigned signal_random();
    signal_state ^= signal_state << 13;
    signal_state ^= signal_state >> 17;
    signal_state ^= signal_state << 5;
    return signal_state;
  endfunction

  function automatic int floor_divide(int value, int divisor);
    int quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient--;
    return quotient;
  endfunction

  // the next block of the signal into a slot of the case memory, DAC codes drawn in sample order
  function automatic void make_block(int slot);
    int dac [1024][4];
    int span;
    int sum;
    int value;
    int t;
    logic [511:0] beat;
    span = 2 * signal_limit + 1;
    for (int sample = 0; sample < 1024; sample++)
      for (int v = 0; v < 4; v++)
        dac[sample][v] = int'(signal_random() % span) - signal_limit;
    for (int m = 0; m < BLOCK_BEATS; m++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        t = 8 * m + lane;
        for (int v = 0; v < 4; v++)
          beat[64 * lane + 8 * v +: 8] = 8'(dac[t][v]);
        for (int o = 0; o < 4; o++) begin
          sum = 0;
          for (int k = 0; k < RESPONSE_TAPS; k++)
            for (int i = 0; i < 4; i++)
              sum += response[k][o][i] * dac[(t - k + 1024) % 1024][i];
          value = floor_divide(sum + RESPONSE_SCALE / 2, RESPONSE_SCALE);
          if (value < -128 || value > 127)
            fail($sformatf("made monitor code %0d out of range", value));
          beat[64 * lane + 32 + 8 * o +: 8] = 8'(value);
        end
      end
      block_mem[slot * BLOCK_BEATS + m] = beat;
    end
    slot_sequence[slot] = signal_blocks;
    slot_limit[slot] = signal_limit;
    signal_blocks++;
  endfunction

  // bin 512 is not estimated, so its share of the response is taken out of the true taps
  function automatic real true_tap(int n, int row, int column);
    real nyquist;
    real value;
    nyquist = 0.0;
    for (int k = 0; k < RESPONSE_TAPS; k++)
      nyquist += (k % 2 == 0 ? 1.0 : -1.0) * real'(response[k][row][column]);
    value = n < RESPONSE_TAPS ? real'(response[n][row][column]) : 0.0;
    value -= (n % 2 == 0 ? 1.0 : -1.0) * nyquist / 1024.0;
    return value / RESPONSE_SCALE;
  endfunction

  // clocks
  always #(clk_period_ns / 2.0) clk = ~clk;
  always #2.0 pclk = ~pclk;

  always @(posedge clk) cycle <= cycle + 1;

  // core reset bookkeeping and port checks in the clk domain
  int core_epoch = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_took = 1'b0;
  int steady_breaks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_edges == 0) begin
        core_epoch++;
        steady_breaks++;
      end
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3)
        reset_took = 1'b1;
    end else begin
      if (low_edges > 0 && low_edges < 3)
        reset_took = 1'b0;
      low_edges = 0;
      high_edges++;
    end

    if (checks_on) begin
      if ($isunknown(cap_ready) || $isunknown(coef_valid))
        fail("cap_ready or coef_valid unknown");
      if (coef_valid === 1'b1 && ($isunknown(coef_last) || $isunknown(coef_data)))
        fail("coef_last or coef_data unknown while coef_valid");

      // ports closed from the third edge after the fall until the slices leave reset; test mode has its own
      if (!test_mode && (low_edges >= 4 || (reset_took && high_edges >= 1 && high_edges <= 5))) begin
        if (cap_ready !== 1'b0)
          fail($sformatf("cap_ready high in core reset (low %0d, high %0d edges)", low_edges, high_edges));
        if (coef_valid !== 1'b0)
          fail($sformatf("coef_valid high in core reset (low %0d, high %0d edges)", low_edges, high_edges));
      end
    end
  end

  // cap_ready spacing, at one lane one beat in every core cycle
  int cap_ready_gap = LANE_SCALE;
  longint cap_ready_last = -1;
  longint cap_ready_closest = 0;
  int cap_ready_highs = 0;
  int cap_ready_breaks = 0;

  // the plusarg can only widen the gap
  initial begin
    int gap;
    if ($value$plusargs("cap_ready_gap=%d", gap) && gap > cap_ready_gap)
      cap_ready_gap = gap;
  end

  // a break repeats in every beat, so only the first is reported and the rest are counted
  always @(posedge clk) begin
    longint spacing;
    if (checks_on && cap_ready_gap > 1 && cap_ready === 1'b1) begin
      if (cap_ready_last >= 0) begin
        spacing = cycle - cap_ready_last;
        if (cap_ready_highs == 1 || spacing < cap_ready_closest)
          cap_ready_closest = spacing;
        if (spacing < cap_ready_gap) begin
          if (cap_ready_breaks == 0)
            fail($sformatf("cap_ready high in cycle %0d and again in cycle %0d, at most once in any %0d cycles",
                           cap_ready_last, cycle, cap_ready_gap));
          cap_ready_breaks++;
        end
      end
      cap_ready_last = cycle;
      cap_ready_highs++;
    end
  end

  function automatic void finish_cap_ready();
    if (cap_ready_gap <= 1)
      return;
    if (cap_ready_highs < 2) begin
      fail($sformatf("cap_ready high in %0d cycles, its spacing went unchecked", cap_ready_highs));
      return;
    end
    if (cap_ready_breaks > 0)
      note($sformatf("cap_ready closer than %0d cycles %0d times in %0d highs", cap_ready_gap, cap_ready_breaks,
                     cap_ready_highs));
    $display("FIGURE cap_ready_spacing %0d", cap_ready_closest);
  endfunction

  bit required_trips = 1'b1;

`ifdef KDPD_SLICE_PROBES
  // round trip at the slice ports, from spec_start to the first bin_start after it, counted to the input register
  logic [SLICES-1:0] probe_spec_valid;
  logic [SLICES-1:0] probe_spec_start;
  logic [SLICES-1:0] probe_bin_start;

  assign probe_spec_valid = {dut.u_slice_7.spec_valid, dut.u_slice_6.spec_valid, dut.u_slice_5.spec_valid,
                             dut.u_slice_4.spec_valid, dut.u_slice_3.spec_valid, dut.u_slice_2.spec_valid,
                             dut.u_slice_1.spec_valid, dut.u_slice_0.spec_valid};
  assign probe_spec_start = {dut.u_slice_7.spec_start, dut.u_slice_6.spec_start, dut.u_slice_5.spec_start,
                             dut.u_slice_4.spec_start, dut.u_slice_3.spec_start, dut.u_slice_2.spec_start,
                             dut.u_slice_1.spec_start, dut.u_slice_0.spec_start};
  assign probe_bin_start = {dut.u_slice_7.bin_start, dut.u_slice_6.bin_start, dut.u_slice_5.bin_start,
                            dut.u_slice_4.bin_start, dut.u_slice_3.bin_start, dut.u_slice_2.bin_start,
                            dut.u_slice_1.bin_start, dut.u_slice_0.bin_start};

  int round_trip_max = ROUND_TRIP_MAX;
  longint trip_start [SLICES] = '{default: -1};
  bit [SLICES-1:0] trip_spec_before = '0;
  bit [SLICES-1:0] trip_bin_before = '0;
  longint trip_reset_cycle = -1000;
  int trips = 0;
  int trip_shortest = 0;
  int trip_longest = 0;

  initial void'($value$plusargs("round_trip_max=%d", round_trip_max));

  // a trip that a core reset may have cut is not owed
  function automatic bit trip_excused(longint started);
    return trip_reset_cycle + ROUND_TRIP_MAX >= started;
  endfunction

  always @(posedge clk) begin
    bit spec_now;
    bit bin_now;
    int length;
    if (!rst_n)
      trip_reset_cycle = cycle;
    for (int p = 0; p < SLICES; p++) begin
      spec_now = (probe_spec_valid[p] === 1'b1 && probe_spec_start[p] === 1'b1);
      bin_now = (probe_bin_start[p] === 1'b1);
      if (checks_on && bin_now && !trip_bin_before[p]) begin
        if (trip_start[p] < 0) begin
          if (!trip_excused(cycle))
            fail($sformatf("bin_start at slice %0d with no spec_start before it", p));
        end else begin
          length = int'(cycle - trip_start[p]) + 1;
          if (trips == 0 || length < trip_shortest)
            trip_shortest = length;
          if (length > trip_longest)
            trip_longest = length;
          trips++;
          if (length > round_trip_max)
            fail($sformatf("round trip of %0d cycles at slice %0d: bin_start %0d cycles after spec_start, at most %0d",
                           length, p, length - 1, round_trip_max));
          trip_start[p] = -1;
        end
      end
      if (checks_on && spec_now && !trip_spec_before[p]) begin
        if (trip_start[p] >= 0 && !trip_excused(trip_start[p]))
          fail($sformatf("spec_start at slice %0d, and no bin_start since the one %0d cycles before", p,
                         cycle - trip_start[p]));
        trip_start[p] = cycle;
      end
      trip_spec_before[p] = spec_now;
      trip_bin_before[p] = bin_now;
    end
  end

  function automatic void finish_trips();
    foreach (trip_start[p])
      if (trip_start[p] >= 0 && cycle - trip_start[p] >= round_trip_max && !trip_excused(trip_start[p]))
        fail($sformatf("no bin_start at slice %0d since the spec_start %0d cycles before", p, cycle - trip_start[p]));
    if (trips > 0) begin
      if (trip_shortest != trip_longest)
        note($sformatf("round trips of %0d to %0d cycles over %0d", trip_shortest, trip_longest, trips));
      $display("FIGURE round_trip_cycles %0d", trip_longest);
    end else if (required_trips) begin
      fail("no round trip seen at the slice ports");
    end
  endfunction
`else
  function automatic void finish_trips();
    note("round trip not checked: built without slice probes");
  endfunction
`endif

  // capture source
  int item_kind[$];
  int item_arg[$];
  bit source_on = 1'b0;
  bit stream_on = 1'b0;
  bit source_idle;
  int valid_percent = 100;
  int next_source_block = 0;
  bit item_live = 1'b0;
  int current_kind = 0;
  int current_id = -1;
  int current_beat = 0;
  int current_end = 0;
  int tag_id = -1;
  int tag_beat = 0;

  // alignment tracker: the interface rules applied to every accepted beat
  bit aligned = 1'b0;
  int track_beat = 0;
  int track_id = -1;
  bit track_whole = 1'b0;
  int block_source[$];
  longint block_cycle[$];
  int block_sequence[$];
  int block_limit[$];
  int malformed_seen = 0;
  bit rate_check = 1'b0;
  int rate_skip = 0;
  longint longest_gap = 0;

  function automatic void tracker_reset();
    aligned = 1'b0;
    track_beat = 0;
    block_source.delete();
    block_cycle.delete();
    block_sequence.delete();
    block_limit.delete();
    malformed_seen = 0;
  endfunction

  function automatic void block_done(int source_id);
    longint gap;
    if (block_cycle.size() > 0) begin
      gap = cycle - block_cycle[block_cycle.size() - 1];
      if (rate_check && block_cycle.size() > rate_skip) begin
        if (gap > longest_gap)
          longest_gap = gap;
        if (gap > BLOCK_CYCLES + BLOCK_CYCLES / 8)
          fail($sformatf("block %0d accepted %0d cycles after the previous one", block_cycle.size(), gap));
        if (gap < BLOCK_CYCLES - BLOCK_CYCLES / 8)
          fail($sformatf("block %0d accepted %0d cycles after the previous one, a block takes %0d", block_cycle.size(),
                         gap, BLOCK_CYCLES));
      end
    end
    block_source.push_back(source_id);
    block_cycle.push_back(cycle);
    block_sequence.push_back(signal_on && source_id >= 0 ? slot_sequence[source_id] : -1);
    block_limit.push_back(signal_on && source_id >= 0 ? slot_limit[source_id] : 0);
  endfunction

  function automatic void track(bit last, int id, int beat);
    if (!aligned) begin
      if (last) begin
        aligned = 1'b1;
        track_beat = 0;
      end
      return;
    end
    if (track_beat == 0) begin
      track_id = id;
      track_whole = (id >= 0 && beat == 0);
    end else if (id != track_id || beat != track_beat) begin
      track_whole = 1'b0;
    end
    if (last) begin
      if (track_beat == BLOCK_BEATS - 1)
        block_done(track_whole ? track_id : -1);
      else
        malformed_seen++;
      track_beat = 0;
    end else if (track_beat == BLOCK_BEATS - 1) begin
      malformed_seen++;
      aligned = 1'b0;
      track_beat = 0;
    end else begin
      track_beat++;
    end
  endfunction

  function automatic void push_item(int kind, int argument);
    item_kind.push_back(kind);
    item_arg.push_back(argument);
  endfunction

  function automatic void load_item();
    int kind;
    int argument;
    item_live = 1'b0;
    while (!item_live && (item_kind.size() > 0 || stream_on)) begin
      if (item_kind.size() > 0) begin
        kind = item_kind.pop_front();
        argument = item_arg.pop_front();
      end else begin
        kind = ITEM_BLOCK;
        argument = next_source_block;
        next_source_block = (next_source_block + 1) % case_blocks;
        if (signal_on)
          make_block(argument);
      end
      current_kind = kind;
      current_id = -1;
      current_beat = 0;
      current_end = BLOCK_BEATS;
      case (kind)
        ITEM_BLOCK: current_id = argument;
        ITEM_PARTIAL: begin
          current_id = argument;
          current_beat = BLOCK_BEATS - 5;
        end
        ITEM_EARLY, ITEM_TAIL: current_end = argument;
        ITEM_PAUSE: source_on = 1'b0;
        default: ;
      endcase
      item_live = (kind != ITEM_PAUSE);
      if (kind == ITEM_PAUSE)
        break;
    end
  endfunction

  function automatic logic [511:0] garbage_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  always @(posedge clk) begin
    bit moved;
    moved = (cap_valid === 1'b1 && cap_ready === 1'b1);

    if (moved && rst_n)
      track(cap_last, tag_id, tag_beat);
    if (!rst_n)
      tracker_reset();

    if (moved) begin
      current_beat++;
      if (current_beat == current_end)
        item_live = 1'b0;
    end
    if (!item_live && source_on)
      load_item();

    source_idle = !item_live;
    if (item_live && source_on && (valid_percent >= 100 || random_range(0, 99) < valid_percent)) begin
      cap_valid <= 1'b1;
      if (current_id >= 0) begin
        cap_data <= block_mem[current_id * BLOCK_BEATS + current_beat];
        tag_id <= current_id;
      end else begin
        cap_data <= garbage_beat();
        tag_id <= -1;
      end
      tag_beat <= current_beat;
      case (current_kind)
        ITEM_MISSING: cap_last <= 1'b0;
        default: cap_last <= (current_beat == current_end - 1);
      endcase
    end else begin
      cap_valid <= 1'b0;
      cap_last <= 1'b0;
    end
  end

  // windows seen at WINDOW_DONE, in order, for the coefficient sink
  int pending_first[$];
  int pending_log2[$];
  int pending_epoch[$];

  // coefficient sink
  int ready_percent = 100;
  bit sink_hold = 1'b0;
  int set_beat = 0;
  logic [63:0] set_data [0:COEF_BEATS-1];
  longint set_start = 0;
  int sets_done = 0;
  int sets_compared = 0;
  int sets_unchecked = 0;
  int sets_failed = 0;
  int sets_abandoned = 0;
  bit last_moved = 1'b0;
  bit last_was_final = 1'b0;
  longint solve_cycles = -1;

  // made-signal windows: worst tap error against the true response, by level and length
  real measured_error[$];
  int measured_limit[$];
  int measured_log2[$];

  function automatic real worst_tap_error();
    real worst;
    real error;
    worst = 0.0;
    for (int n = 0; n < TAPS; n++)
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 4; i++) begin
          error = real'($signed(set_data[4 * n + r][16 * i +: 16])) / 4096.0 - true_tap(n, r, i);
          if (error < 0.0)
            error = -error;
          if (error > worst)
            worst = error;
        end
    return worst;
  endfunction

  function automatic void measure_set(int first, int log2);
    int length;
    int start;
    int limit;
    real worst;
    if (log2 < 0) begin
      fail($sformatf("set %0d: window from block %0d has no definite WINDOW_LOG2", sets_done, first));
      return;
    end
    length = 1 << log2;
    if (first + length > block_sequence.size()) begin
      fail($sformatf("set %0d: window from block %0d ends past the %0d blocks accepted", sets_done, first,
                     block_sequence.size()));
      return;
    end
    start = block_sequence[first];
    limit = block_limit[first];
    for (int j = 0; j < length; j++)
      if (start < 0 || block_sequence[first + j] != start + j || block_limit[first + j] != limit) begin
        fail($sformatf("set %0d: window from block %0d is not %0d made blocks of one level", sets_done, first,
                       length));
        return;
      end
    worst = worst_tap_error();
    sets_compared++;
    measured_error.push_back(worst);
    measured_limit.push_back(limit);
    measured_log2.push_back(log2);
    note($sformatf("set %0d: window from block %0d, made blocks %0d to %0d, codes within +-%0d, WINDOW_LOG2 %0d, worst tap error %0.6f",
                   sets_done, first, start, start + length - 1, limit, log2, worst));
  endfunction

  function automatic void finish_set();
    int first;
    int log2;
    int epoch;
    int start;
    int length;
    int mismatches;
    bit whole;

    sets_done++;
    if (pending_first.size() == 0) begin
      fail("a filter set arrived with no window seen at WINDOW_DONE");
      return;
    end
    first = pending_first.pop_front();
    log2 = pending_log2.pop_front();
    epoch = pending_epoch.pop_front();
    if (epoch != core_epoch) begin
      fail("a filter set arrived for a window of an earlier core reset");
      return;
    end
    if (signal_on) begin
      measure_set(first, log2);
      return;
    end

    length = 1 << case_log2;
    whole = (log2 == case_log2) && (first + length <= block_source.size());
    if (whole) begin
      start = block_source[first];
      for (int j = 0; j < length; j++)
        if (block_source[first + j] != (start + j) % case_blocks || start < 0)
          whole = 1'b0;
    end
    if (!whole) begin
      sets_unchecked++;
      note($sformatf("set %0d (window from block %0d, WINDOW_LOG2 %0d) not compared", sets_done, first, log2));
      return;
    end

    if (solve_cycles < 0)
      solve_cycles = set_start - block_cycle[first + length - 1];

    mismatches = 0;
    for (int beat = 0; beat < COEF_BEATS; beat++) begin
      if (set_data[beat] !== coef_mem[start * COEF_BEATS + beat]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("set %0d (source block %0d) beat %0d: expected %016h, got %016h",
                         sets_done, start, beat, coef_mem[start * COEF_BEATS + beat], set_data[beat]));
      end
    end
    if (mismatches > 0) begin
      sets_failed++;
      fail($sformatf("set %0d: %0d of %0d beats differ", sets_done, mismatches, COEF_BEATS));
    end else begin
      sets_compared++;
      note($sformatf("set %0d matches source block %0d (window from block %0d)", sets_done, start, first));
    end
  endfunction

  always @(posedge clk) begin
    bit moved;
    moved = (coef_valid === 1'b1 && coef_ready === 1'b1);

    if (!rst_n) begin
      if (set_beat > 0)
        sets_abandoned++;
      set_beat = 0;
      pending_first.delete();
      pending_log2.delete();
      pending_epoch.delete();
      last_moved = 1'b0;
    end else begin
      if (checks_on && last_moved && !last_was_final && coef_valid !== 1'b1)
        fail($sformatf("coef_valid fell after beat %0d of a set with coef_ready high", set_beat - 1));
      if (moved) begin
        if (set_beat == 0)
          set_start = cycle;
        set_data[set_beat] = coef_data;
        if (coef_last !== (set_beat == COEF_BEATS - 1))
          fail($sformatf("coef_last is %b on beat %0d of a set", coef_last, set_beat));
        if (set_beat == COEF_BEATS - 1 || coef_last === 1'b1) begin
          finish_set();
          set_beat = 0;
        end else begin
          set_beat++;
        end
      end
      last_moved = moved;
      last_was_final = moved && (coef_last === 1'b1);
    end

    if (sink_hold)
      coef_ready <= 1'b0;
    else
      coef_ready <= (ready_percent >= 100) || (random_range(0, 99) < ready_percent);
  end

  // APB master
  bit apb_lock = 1'b0;
  int apb_completed = 0;
  logic [31:0] apb_sampled_data;
  logic apb_sampled_error;
  bit presetn_took = 1'b0;

  int presetn_low_edges = 0;

  // the port closes from the second synchronizer stage: sampled from the third edge on
  always @(posedge pclk) begin
    if (!presetn)
      presetn_took = 1'b1;
    presetn_low_edges = presetn ? 0 : presetn_low_edges + 1;
    if (checks_on && presetn_took && presetn_low_edges >= 3 && apb_pready !== 1'b0)
      fail("apb_pready high from the second pclk edge after presetn fell");
    if (checks_on && presetn && $isunknown(irq))
      fail("irq unknown");
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_completed++;
      apb_sampled_data = apb_prdata;
      apb_sampled_error = apb_pslverr;
      if (checks_on && ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(apb_prdata))))
        fail($sformatf("unknown apb_prdata or apb_pslverr at address %03h", apb_paddr));
    end
  end

  function automatic bit is_core_register(logic [11:0] address);
    case (address)
      REG_STATUS, REG_BLOCK_COUNT, REG_MALFORMED_COUNT, REG_WINDOW_COUNT, REG_FIRST_BLOCK,
      REG_READ_DATA, REG_GUARD_BLOCKS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // CTRL changes, by clk cycle
  longint ctrl_change_cycle[$];
  int ctrl_change_value[$];
  int ctrl_value = WINDOW_LOG2_RESET;

  function automatic void ctrl_changed(int value);
    ctrl_value = value;
    ctrl_change_cycle.push_back(cycle);
    ctrl_change_value.push_back(value);
  endfunction

  // a transfer starts at the next negedge of pclk, or at once with now set
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input bit now,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    int seen;
    if (!now)
      @(negedge pclk);
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    waits = 0;
    aborted = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : random32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random32());
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    seen = apb_completed;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_completed != seen)
        break;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %03h not served in %0d cycles", write ? "write" : "read", address, waits));
        aborted = 1'b1;
        break;
      end
    end
    rdata = aborted ? 32'h0 : apb_sampled_data;
    error = aborted ? 1'b1 : apb_sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write && !aborted && address == REG_CTRL && strobe[0])
      ctrl_changed(int'(wdata[2:0]));
    if (!write && !aborted && is_core_register(address) && waits > CORE_READ_WAITS)
      fail($sformatf("read of core register %03h took %0d wait cycles", address, waits));
    apb_lock = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 4'h0, 1'b0, data, error, waits, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, 1'b0, unused, error, waits, aborted);
    if (error && !aborted)
      fail($sformatf("write of %08h to %03h ended with apb_pslverr", data, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || data !== expected)
      fail($sformatf("%s: read %03h gave %08h (pslverr %b), expected %08h", what, address, data, error, expected));
  endtask

  function automatic logic [31:0] slice_id_word(int slice);
    return {16'h4B44, 8'(LANES), 5'd0, 3'(slice)};
  endfunction

  // window size the core should use for a window whose first block was accepted at cycle accepted.
  // its bin_start falls 711 to 1,800 cycles later (1,223 to 3,600 at one lane) and a write may take
  // 64 cycles to reach the core, so a change inside that span leaves the value open (-1).
  function automatic int window_log2_at(longint accepted);
    int value;
    value = WINDOW_LOG2_RESET;
    for (int i = 0; i < ctrl_change_cycle.size(); i++) begin
      if (ctrl_change_cycle[i] + 64 < accepted + BLOCK_CYCLES + SPEC_OFFSET + BIN_LATENCY)
        value = ctrl_change_value[i];
      else if (ctrl_change_cycle[i] <= accepted + LANE_SCALE * 1800 && ctrl_change_value[i] != value)
        return -1;
    end
    return value;
  endfunction

  // interrupt service
  bit service_on = 1'b0;
  bit service_busy = 1'b0;
  bit steady = 1'b0;
  int set_done_events = 0;
  int malformed_events = 0;
  int window_done_events = 0;
  int windows_epoch = -1;
  int win_first[$];
  int win_log2[$];
  int win_mark[$];
  bit win_steady[$];
  int epoch_mark = 0;
  int guard_checks = 0;
  int length_checks = 0;

  task automatic set_steady(input bit value);
    if (value != steady)
      steady_breaks++;
    steady = value;
  endtask

  longint window_done_cycle = 0;

  task automatic window_done(input int epoch);
    logic [31:0] first;
    logic [31:0] guard;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] blocks;
    bit e0, e1, e2, e3, e4;
    int log2;
    int n;
    int length;
    int guard_low;
    int previous;

    apb_read(REG_FIRST_BLOCK, first, e0);
    apb_read(REG_GUARD_BLOCKS, guard, e1);
    apb_read(REG_WINDOW_COUNT, count, e2);
    apb_read(REG_STATUS, status, e3);
    apb_read(REG_BLOCK_COUNT, blocks, e4);
    if (epoch != core_epoch || e0 || e1 || e2 || e3 || e4) begin
      note("WINDOW_DONE read across a core reset, ignored");
      return;
    end
    window_done_events++;
    window_done_cycle = cycle;

    if (windows_epoch != epoch) begin
      windows_epoch = epoch;
      win_first.delete();
      win_log2.delete();
      win_mark.delete();
      win_steady.delete();
    end

    n = win_first.size();
    if (int'(first) >= block_source.size()) begin
      fail($sformatf("FIRST_BLOCK %0d, but only %0d blocks were accepted", first, block_source.size()));
      log2 = -1;
    end else begin
      log2 = window_log2_at(block_cycle[first]);
    end
    note($sformatf("WINDOW_DONE: FIRST_BLOCK %0d, GUARD_BLOCKS %0d, WINDOW_COUNT %0d, WINDOW_LOG2 %0d",
                   first, guard, count, log2));

    if (log2 >= 0 && int'(blocks) < int'(first) + (1 << log2))
      fail($sformatf("WINDOW_DONE with BLOCK_COUNT %0d, before the %0d blocks from block %0d", blocks, 1 << log2, first));
    if (!status[STATUS_SOLVING])
      fail($sformatf("STATUS %08h without SOLVING right after WINDOW_DONE", status));
    if (steady && !status[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h without ALIGNED in a sustained stream", status));
    if (int'(count) != n && int'(count) != n + 1)
      fail($sformatf("WINDOW_COUNT %0d at the window %0d since core reset", count, n + 1));

    if (n == 0) begin
      if (first != 0 || guard != 0)
        fail($sformatf("first window after core reset starts at block %0d with %0d guard blocks", first, guard));
    end else begin
      previous = win_first[n - 1];
      length = int'(first) - previous - int'(guard);
      length_checks++;
      if (int'(first) <= previous)
        fail($sformatf("FIRST_BLOCK went from %0d to %0d", previous, first));
      else if (win_log2[n - 1] >= 0 && length != (1 << win_log2[n - 1]))
        fail($sformatf("window from block %0d had %0d blocks, expected %0d (WINDOW_LOG2 %0d)",
                       previous, length, 1 << win_log2[n - 1], win_log2[n - 1]));
      if (int'(guard) < GUARD_SUSTAINED && steady)
        fail($sformatf("%0d guard blocks before block %0d, the rules give at least %0d",
                       guard, first, GUARD_SUSTAINED));
      if (steady && win_steady[n - 1] && steady_breaks == (n >= 2 ? win_mark[n - 2] : epoch_mark)) begin
        guard_checks++;
        if (n == 1 || win_log2[n - 1] >= 3) begin
          if (int'(guard) != GUARD_SUSTAINED)
            fail($sformatf("%0d guard blocks before block %0d in a sustained stream, the rules give %0d",
                           guard, first, GUARD_SUSTAINED));
        end else begin
          // the previous window's taps hold the solve back
          guard_low = GUARD_TAPS_PERIOD - (1 << win_log2[n - 1]);
          if (int'(guard) != guard_low && int'(guard) != guard_low + 1)
            fail($sformatf("%0d guard blocks before block %0d in a sustained stream, the tap time gives %0d or %0d",
                           guard, first, guard_low, guard_low + 1));
        end
      end
    end

    win_first.push_back(int'(first));
    win_log2.push_back(log2);
    win_mark.push_back(steady_breaks);
    win_steady.push_back(steady);
    pending_first.push_back(int'(first));
    pending_log2.push_back(log2);
    pending_epoch.push_back(epoch);
  endtask

  task automatic service_interrupt();
    logic [31:0] status;
    bit error;
    int epoch;
    epoch = core_epoch;
    apb_read(REG_IRQ_STATUS, status, error);
    if (error)
      fail("IRQ_STATUS read ended with apb_pslverr");
    if (status[2:0] != 0)
      apb_write(REG_IRQ_STATUS, {29'h0, status[2:0]});
    if (status[IRQ_SET_DONE])
      set_done_events++;
    if (status[IRQ_MALFORMED])
      malformed_events++;
    if (status[IRQ_WINDOW_DONE])
      window_done(epoch);
  endtask

  initial begin
    forever begin
      @(negedge pclk);
      if (service_on && presetn && irq === 1'b1) begin
        service_busy = 1'b1;
        service_interrupt();
        service_busy = 1'b0;
      end
    end
  end

  // reset helpers
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    epoch_mark = steady_breaks;
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    ctrl_changed(WINDOW_LOG2_RESET);
  endtask

  task automatic reset_both();
    fork
      begin
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
      end
      begin
        presetn = 1'b0;
        repeat (6) @(negedge pclk);
      end
    join
    @(negedge pclk);
    presetn = 1'b1;
    ctrl_changed(WINDOW_LOG2_RESET);
    @(negedge clk);
    rst_n = 1'b1;
    epoch_mark = steady_breaks;
    repeat (4) @(negedge pclk);
    checks_on = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sets(input int count);
    while (sets_done < count)
      @(negedge clk);
  endtask

  task automatic wait_windows(input int count);
    while (windows_epoch != core_epoch || win_first.size() < count)
      @(negedge clk);
  endtask

  task automatic wait_blocks(input int count);
    while (block_source.size() < count)
      @(negedge clk);
  endtask

  task automatic wait_service_idle();
    while (service_busy || irq === 1'b1)
      @(negedge pclk);
  endtask

  task automatic wait_source_idle();
    while (!source_idle || cap_valid)
      @(negedge clk);
    wait_cycles(LANE_SCALE * 24);
  endtask

  // streams: a case, its window size, the leading partial block, then blocks cyclically
  task automatic start_stream(input string name);
    load_case(name);
    reset_both();
    apb_write(REG_CTRL, case_log2);
    apb_write(REG_IRQ_ENABLE, 32'h7);
    service_on = 1'b1;
    next_source_block = 0;
    push_item(ITEM_PARTIAL, case_blocks - 1);
    stream_on = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic stop_source();
    source_on = 1'b0;
    stream_on = 1'b0;
    item_kind.delete();
    item_arg.delete();
    item_live = 1'b0;
  endtask

  task automatic restart_source();
    item_kind.delete();
    item_arg.delete();
    item_live = 1'b0;
    push_item(ITEM_PARTIAL, next_source_block);
    stream_on = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic check_counts(input string what);
    logic [31:0] data;
    bit error;
    apb_read(REG_BLOCK_COUNT, data, error);
    if (error || int'(data) != block_source.size())
      fail($sformatf("%s: BLOCK_COUNT %0d (pslverr %b), %0d well-formed blocks sent", what, data, error,
                     block_source.size()));
    apb_read(REG_MALFORMED_COUNT, data, error);
    if (error || int'(data) != malformed_seen)
      fail($sformatf("%s: MALFORMED_COUNT %0d (pslverr %b), %0d malformed blocks sent", what, data, error,
                     malformed_seen));
  endtask

  // a count read while blocks flow lies between the tracker's counts before and after the read
  task automatic check_count_range(input string what);
    logic [31:0] data;
    bit error;
    int low;
    low = block_source.size();
    apb_read(REG_BLOCK_COUNT, data, error);
    if (error || int'(data) + 1 < low || int'(data) > block_source.size())
      fail($sformatf("%s: BLOCK_COUNT %0d, tracker counted %0d to %0d", what, data, low, block_source.size()));
  endtask

  // core reset of the minimum length, with an APB read of a core register in the first cycle after it.
  // the caller stops the interrupt service, and events from before the reset are cleared once it is over.
  task automatic core_reset_with_access(input string what);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    epoch_mark = steady_breaks;
    apb_transfer(1'b0, REG_BLOCK_COUNT, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
    if (aborted || data !== 32'h0)
      fail($sformatf("%s: BLOCK_COUNT read in the first cycle after core reset gave %08h (pslverr %b)",
                     what, data, error));
    note($sformatf("%s: read in the first cycle after core reset, pslverr %b after %0d waits", what, error, waits));
    repeat (16) @(negedge pclk);
    apb_write(REG_IRQ_STATUS, 32'h7);
    service_on = 1'b1;
  endtask

  task automatic print_figures();
    logic [31:0] data;
    bit error;
    int n;
    n = block_cycle.size();
    if (n >= 2)
      $display("FIGURE block_cycles %0.1f", real'(block_cycle[n - 1] - block_cycle[0]) / real'(n - 1));
    apb_write(REG_READ_INDEX, 32'h0);
    wait_cycles(LANE_SCALE * 60);
    apb_read(REG_READ_DATA, data, error);
    if (error || data !== slice_id_word(0))
      fail($sformatf("READ_DATA field 0 of slice 0 is %08h", data));
    $display("FIGURE lanes %0d", data[15:8]);
    if (solve_cycles >= 0)
      $display("FIGURE solve_cycles %0d", solve_cycles);
  endtask

  // runs
  task automatic test_workload();
    set_steady(1'b1);
    rate_check = 1'b1;
    rate_skip = 3;
    start_stream("workload");
    wait_blocks(4);
    check_count_range("sustained stream");
    wait_sets(2);
    wait_windows(3);
    check_count_range("after two sets");
    if (guard_checks < 2)
      fail($sformatf("only %0d guard checks in the sustained stream", guard_checks));
    print_figures();
  endtask

  task automatic test_random_streams();
    valid_percent = 60;
    ready_percent = 50;
    start_stream("workload_w1");

    // frames without cap_go right after the first block of a window, while its transform drains
    wait_blocks(1);
    source_on = 1'b0;
    wait_cycles(3 * BLOCK_CYCLES);
    source_on = 1'b1;

    fork
      begin
        while (sets_done < 2) begin
          wait_cycles(LANE_SCALE * random_range(500, 2500));
          if (random_range(0, 2) == 0) begin
            source_on = 1'b0;
            wait_cycles(LANE_SCALE * random_range(100, 1200));
            source_on = 1'b1;
          end
        end
      end
      begin
        while (sets_done < 2) begin
          wait_cycles(LANE_SCALE * random_range(100, 400));
          if (random_range(0, 3) == 0) begin
            sink_hold = 1'b1;
            wait_cycles(LANE_SCALE * random_range(50, 900));
            sink_hold = 1'b0;
          end
        end
      end
    join
    wait_windows(3);
    check_count_range("random streams");
  endtask

  task automatic test_coef_stall();
    sink_hold = 1'b1;
    rate_check = 1'b1;
    rate_skip = 3;
    start_stream("sequence");

    // one extra block in the guard puts other source blocks into the second window, so its set differs
    wait_windows(1);
    push_item(ITEM_BLOCK, 0);

    // hold the sink from the first offered beat until the second window's taps wait behind the stored set
    while (coef_valid !== 1'b1)
      @(negedge clk);
    note("first set offered, sink held");
    wait_windows(2);
    wait_cycles(SOLVE_SPAN + 2 * BLOCK_CYCLES);
    note($sformatf("sink released, longest gap between blocks %0d cycles", longest_gap));
    if (sets_done != 0)
      fail("a set moved while coef_ready was low");
    sink_hold = 1'b0;
    wait_sets(2);
    wait_windows(3);
    check_count_range("after the held sink");
  endtask

  task automatic test_core_reset();
    start_stream("workload_w1");

    // in the middle of the first set
    wait_windows(1);
    wait_service_idle();
    service_on = 1'b0;
    begin
      int beat;
      beat = random_range(10, 100);
      while (set_beat < beat)
        @(negedge clk);
    end
    core_reset_with_access("mid-set");
    if (sets_abandoned != 1)
      fail($sformatf("%0d sets abandoned, expected 1", sets_abandoned));
    wait_cycles(LANE_SCALE * 40);
    check_counts("after core reset");
    expect_read(REG_CTRL, case_log2, "CTRL kept through core reset");
    expect_read(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE kept through core reset");
    expect_read(REG_WINDOW_COUNT, 32'h0, "WINDOW_COUNT after core reset");
    expect_read(REG_FIRST_BLOCK, 32'h0, "FIRST_BLOCK after core reset");

    // in the middle of the first window, its second block on the port
    wait_blocks(1);
    wait_cycles(LANE_SCALE * 40);
    if (win_first.size() != 0 && windows_epoch == core_epoch)
      fail("window done before its second block");
    wait_service_idle();
    service_on = 1'b0;
    core_reset_with_access("mid-window");
    if (sets_done != 0)
      fail("a set was completed after the mid-set reset");
    wait_sets(1);
    wait_windows(2);
    check_count_range("after two core resets");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    start_stream("workload_w3");

    // a CTRL change inside the first window, which the APB reset replaces with the reset value
    wait_blocks(6);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_READ_INDEX, 32'h0003_0000);
    wait_windows(1);
    wait_cycles(LANE_SCALE * 2000);
    wait_service_idle();
    service_on = 1'b0;
    apb_write(REG_IRQ_STATUS, 32'h7);

    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    ctrl_changed(WINDOW_LOG2_RESET);
    apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn gave %08h (pslverr %b)", data, error));
    expect_read(REG_CTRL, WINDOW_LOG2_RESET, "CTRL after APB reset");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after APB reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after APB reset");
    expect_read(REG_READ_INDEX, 32'h0, "READ_INDEX after APB reset");
    wait_cycles(LANE_SCALE * 120);
    expect_read(REG_READ_DATA, slice_id_word(0), "READ_DATA after APB reset");
    check_count_range("block flow through APB reset");
    apb_write(REG_IRQ_ENABLE, 32'h7);
    service_on = 1'b1;

    wait_sets(2);
    wait_windows(2);
    repeat (LANE_SCALE * 40) @(negedge pclk);
    if (set_done_events != sets_done)
      fail($sformatf("%0d SET_DONE events for %0d sets", set_done_events, sets_done));
  endtask

  task automatic test_both_resets();
    int sets_before;
    start_stream("fullscale");
    wait_cycles(LANE_SCALE * random_range(2000, 9000));

    // both resets together, each at least its minimum length
    wait_service_idle();
    service_on = 1'b0;
    source_on = 1'b0;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (random_range(8, 30)) @(negedge clk);
        rst_n = 1'b1;
        epoch_mark = steady_breaks;
      end
      begin
        repeat (random_range(0, 3)) @(negedge clk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (random_range(4, 8)) @(negedge pclk);
        presetn = 1'b1;
        ctrl_changed(WINDOW_LOG2_RESET);
      end
    join
    note("both resets released");
    expect_read(REG_ID, ID_VALUE, "ID after both resets");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    apb_write(REG_CTRL, case_log2);
    apb_write(REG_IRQ_ENABLE, 32'h7);
    wait_cycles(LANE_SCALE * 40);
    check_counts("after both resets");
    sets_before = sets_done;
    service_on = 1'b1;
    restart_source();
    wait_sets(sets_before + 1);
    wait_windows(2);
  endtask

  // core reset at an offset from the start of a write's access phase
  task automatic write_under_core_reset(input logic [11:0] address, input logic [31:0] value, input int offset);
    fork
      apb_write(address, value);
      begin
        while (!(apb_psel && apb_penable))
          @(negedge clk);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        epoch_mark = steady_breaks;
      end
    join
    wait_cycles(LANE_SCALE * 120);
  endtask

  int sweep_offsets[8] = '{0, 2, 4, 6, 9, 12, 16, 21};

  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] index;
    logic [31:0] unused;
    bit error;
    int slice;
    int value;
    int waits;
    bit aborted;
    load_case("workload");
    reset_both();

    // READ_INDEX write across a core reset
    for (int offset = 0; offset < 32; offset++) begin
      slice = 1 + offset % 7;
      index = {13'h0, 3'(slice), 7'h0, 3'h0, 6'(offset)};
      write_under_core_reset(REG_READ_INDEX, index, offset);
      expect_read(REG_READ_INDEX, index, $sformatf("READ_INDEX, core reset at %0d", offset));
      expect_read(REG_READ_DATA, slice_id_word(slice), $sformatf("READ_DATA, core reset at %0d", offset));
    end

    // core read across a core reset
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          apb_read(REG_BLOCK_COUNT, data, error);
          if (data !== 32'h0)
            fail($sformatf("BLOCK_COUNT %08h (pslverr %b) with core reset at %0d", data, error, offset));
        end
        begin
          while (!(apb_psel && apb_penable))
            @(negedge clk);
          repeat (offset) @(negedge clk);
          core_reset(8);
        end
      join
      wait_cycles(LANE_SCALE * 40);
    end
    expect_read(REG_READ_DATA, slice_id_word(slice), "READ_DATA after the read sweep");

    // READ_INDEX write across an APB reset: the reset value reaches the core
    for (int offset = 0; offset < 32; offset += 2) begin
      slice = 1 + offset % 7;
      index = {13'h0, 3'(slice), 16'h0};
      apb_write(REG_READ_INDEX, 32'h0005_0000);
      wait_cycles(LANE_SCALE * 40);
      fork
        apb_transfer(1'b1, REG_READ_INDEX, index, 4'hF, 1'b0, unused, error, waits, aborted);
        begin
          while (!(apb_psel && apb_penable))
            @(negedge clk);
          repeat (offset) @(negedge clk);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          ctrl_changed(WINDOW_LOG2_RESET);
          apb_transfer(1'b0, REG_READ_DATA, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
          if (error || (data !== slice_id_word(0) && data !== slice_id_word(5) && data !== slice_id_word(slice)))
            fail($sformatf("READ_DATA in the first cycle after APB reset at %0d: %08h (pslverr %b)",
                           offset, data, error));
        end
      join
      expect_read(REG_READ_INDEX, 32'h0, $sformatf("READ_INDEX after APB reset at %0d", offset));
      wait_cycles(LANE_SCALE * 120);
      expect_read(REG_READ_DATA, slice_id_word(0), $sformatf("READ_DATA after APB reset at %0d", offset));
    end

    // core read across an APB reset: the next read, in the first cycle after it, is served afresh
    for (int offset = 0; offset < 12; offset++) begin
      apb_write(REG_READ_INDEX, {13'h0, 3'd4, 16'h0});
      wait_cycles(LANE_SCALE * 60);
      expect_read(REG_READ_DATA, slice_id_word(4), $sformatf("READ_DATA before APB reset at %0d", offset));
      fork
        apb_transfer(1'b0, REG_READ_DATA, 32'h0, 4'h0, 1'b0, data, error, waits, aborted);
        begin
          while (!(apb_psel && apb_penable))
            @(negedge pclk);
          repeat (offset) @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          ctrl_changed(WINDOW_LOG2_RESET);
          apb_transfer(1'b0, REG_BLOCK_COUNT, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
          if (error || aborted || data !== 32'h0)
            fail($sformatf("BLOCK_COUNT in the first cycle after APB reset at %0d into a core read: %08h (pslverr %b)",
                           offset, data, error));
        end
      join
    end

    // CTRL write across a core reset, seen in the length of the first window after it
    for (int i = 0; i < 8; i++) begin
      value = i % 2;
      wait_source_idle();
      write_under_core_reset(REG_CTRL, value, sweep_offsets[i]);
      apb_write(REG_IRQ_STATUS, 32'h7);
      expect_read(REG_CTRL, value, "CTRL after core reset");
      push_item(ITEM_PARTIAL, 0);
      push_item(ITEM_BLOCK, 0);
      push_item(ITEM_PAUSE, 0);
      source_on = 1'b1;
      wait_blocks(1);
      wait_cycles(LANE_SCALE * (2 * FRAME_CYCLES + SPEC_OFFSET + FRAME_CYCLES + BIN_LATENCY + ACC_DONE + 200));
      apb_read(REG_IRQ_STATUS, data, error);
      if (data[IRQ_WINDOW_DONE] != (value == 0))
        fail($sformatf("CTRL %0d with core reset at %0d: WINDOW_DONE %b after one block",
                       value, sweep_offsets[i], data[IRQ_WINDOW_DONE]));
    end
  endtask

  task automatic test_window_change();
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    start_stream("window4");

    // inside the first window, past its first block's bin_start: the change waits for the next window
    wait_blocks(1);
    wait_cycles(LANE_SCALE * 1900);
    apb_write(REG_CTRL, case_log2 == 0 ? 1 : 0);
    note($sformatf("CTRL changed to %0d inside the first window", ctrl_value));

    // two writes, back to back, between the second and third windows: the later one stands
    wait_windows(2);
    wait_service_idle();
    apb_write(REG_CTRL, 32'h5);
    apb_transfer(1'b1, REG_CTRL, case_log2, 4'hF, 1'b1, unused, error, waits, aborted);
    note($sformatf("second CTRL write waited %0d cycles", waits));
    expect_read(REG_CTRL, case_log2, "CTRL after two writes");
    wait_windows(3);
    // the first of the two writes would have made the third window 32 blocks long
    check_count_range("third window");
    if (block_source.size() - win_first[2] >= 32)
      fail($sformatf("third window from block %0d done after block %0d", win_first[2], block_source.size()));
    if (length_checks < 2)
      fail("window lengths not checked");
  endtask

  task automatic test_malformed();
    logic [31:0] data;
    bit error;
    start_stream("sequence");

    // early cap_last, on beats 36, 0 and 126
    wait_blocks(1);
    push_item(ITEM_EARLY, 37);
    push_item(ITEM_EARLY, 1);
    push_item(ITEM_EARLY, 127);
    wait_blocks(3);

    // missing cap_last, then garbage up to the next cap_last
    push_item(ITEM_MISSING, 0);
    push_item(ITEM_PAUSE, 0);
    wait_source_idle();
    apb_read(REG_STATUS, data, error);
    if (error || data[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h after a block without cap_last", data));
    check_counts("after malformed blocks");
    if (malformed_seen != 4)
      fail($sformatf("tracker counted %0d malformed blocks", malformed_seen));
    push_item(ITEM_TAIL, 20);
    push_item(ITEM_PAUSE, 0);
    source_on = 1'b1;
    wait_source_idle();
    apb_read(REG_STATUS, data, error);
    if (error || !data[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h after realignment", data));
    check_counts("after realignment");
    if (malformed_events == 0)
      fail("no MALFORMED interrupt");
    source_on = 1'b1;

    // missing cap_last followed by a real block, which realignment discards
    wait_windows(1);
    wait_cycles(LANE_SCALE * 1000);
    push_item(ITEM_MISSING, 0);
    wait_blocks(block_source.size() + 2);
    push_item(ITEM_PAUSE, 0);
    wait_source_idle();
    check_counts("after a discarded block");
    source_on = 1'b1;
    wait_sets(2);
    wait_windows(3);
  endtask

  string special_cases[3] = '{"special_pairs", "singular", "saturation"};

  // indexed counts of every slice for the first window, read once WINDOW_COUNT has counted its solve and
  // before the next solve, which waits for the window's taps. A block adds less than 2**22 to a sum, so
  // a window of one or two blocks cannot saturate one and field 2 reads zero. Longer windows of full-scale
  // input can, so their cases carry the model's counts.
  task automatic check_slice_counts(input string what);
    int source;
    logic [31:0] count;
    logic [31:0] saturations;
    bit error;
    wait_windows(1);
    source = block_source[win_first[0]];
    if (case_log2 > 1 && !counts_loaded)
      fail($sformatf("%s: WINDOW_LOG2 %0d and no saturation counts in the case", what, case_log2));

    count = 0;
    while (count == 0 && cycle < window_done_cycle + 2 * SOLVE_SPAN) begin
      wait_cycles(LANE_SCALE * 200);
      apb_read(REG_WINDOW_COUNT, count, error);
      if (error)
        count = 0;
    end
    if (count != 1)
      fail($sformatf("%s: WINDOW_COUNT %0d, %0d cycles after WINDOW_DONE", what, count, cycle - window_done_cycle));

    for (int slice = 0; slice < SLICES; slice++) begin
      apb_write(REG_READ_INDEX, {13'h0, 3'(slice), 7'h0, 3'd1, 6'(3 * slice)});
      wait_cycles(LANE_SCALE * 60);
      expect_read(REG_READ_DATA, pivot_mem[SLICES * source + slice],
                  $sformatf("%s: singular pivots of slice %0d", what, slice));
      saturations = counts_loaded ? saturation_mem[SLICES * source + slice] : 32'h0;
      apb_write(REG_READ_INDEX, {13'h0, 3'(slice), 7'h0, 3'd2, 6'(5 * slice)});
      wait_cycles(LANE_SCALE * 60);
      expect_read(REG_READ_DATA, saturations, $sformatf("%s: accumulator saturations of slice %0d", what, slice));
    end
    if (cycle > window_done_cycle + TAPS_DONE - BLOCK_CYCLES)
      fail($sformatf("%s: indexed reads ended %0d cycles after WINDOW_DONE, too close to the next solve", what,
                     cycle - window_done_cycle));
    note($sformatf("%s: counts of %0d slices read, %0d cycles after WINDOW_DONE", what, SLICES,
                   cycle - window_done_cycle));
  endtask

  task automatic test_cases();
    int sets_before;
    foreach (special_cases[i]) begin
      wait_service_idle();
      service_on = 1'b0;
      stop_source();
      wait_cycles(2);
      sets_before = sets_done;
      start_stream(special_cases[i]);
      check_slice_counts(special_cases[i]);
      wait_sets(sets_before + 1);
    end
  endtask

  // Worst tap error of a made-signal window. The bound and margin come from the model over eight signal
  // seeds: its worst error was 2.7 to 3.7 LSB of Q4.12 at 8 blocks and 1.0 to 1.4 LSB at 64 (codes within
  // +-60), and 5.3 to 7.8 and 1.7 to 2.0 LSB (within +-34). A longer window of WINDOW_LOG2 3 to 7 never
  // came out more than 0.46 LSB worse than a shorter one.
  localparam real TAP_ERROR_BOUND = 0.003;
  localparam real TAP_ERROR_MARGIN = 1.0 / 4096.0;
  localparam int SHORT_LOG2 = 3;
  localparam int LONG_LOG2 = 6;

  int signal_limits[2] = '{60, 34};

  function automatic real measured(int limit, int log2);
    foreach (measured_error[i])
      if (measured_limit[i] == limit && measured_log2[i] == log2)
        return measured_error[i];
    return -1.0;
  endfunction

  task automatic test_window_length();
    real short_error;
    real long_error;
    set_steady(1'b1);
    rate_check = 1'b1;
    rate_skip = 3;
    case_log2 = SHORT_LOG2;
    case_blocks = MAX_BLOCKS;
    signal_limit = signal_limits[0];
    signal_on = 1'b1;
    reset_both();
    apb_write(REG_CTRL, SHORT_LOG2);
    apb_write(REG_IRQ_ENABLE, 32'h7);
    service_on = 1'b1;
    next_source_block = 0;
    push_item(ITEM_PARTIAL, MAX_BLOCKS - 1);
    stream_on = 1'b1;
    source_on = 1'b1;

    // short then long window at each level. Each change is made at the previous window's WINDOW_DONE,
    // 25 guard blocks before the next window samples WINDOW_LOG2, so no window straddles one.
    foreach (signal_limits[level]) begin
      wait_windows(2 * level + 1);
      apb_write(REG_CTRL, LONG_LOG2);
      wait_windows(2 * level + 2);
      if (level + 1 < $size(signal_limits)) begin
        signal_limit = signal_limits[level + 1];
        apb_write(REG_CTRL, SHORT_LOG2);
      end
    end
    wait_sets(2 * $size(signal_limits));

    foreach (signal_limits[level]) begin
      short_error = measured(signal_limits[level], SHORT_LOG2);
      long_error = measured(signal_limits[level], LONG_LOG2);
      $display("FIGURE tap_error_%0d_log2_%0d %0.6f", signal_limits[level], SHORT_LOG2, short_error);
      $display("FIGURE tap_error_%0d_log2_%0d %0.6f", signal_limits[level], LONG_LOG2, long_error);
      if (short_error < 0.0 || long_error < 0.0) begin
        fail($sformatf("codes within +-%0d: windows of WINDOW_LOG2 %0d and %0d not both measured",
                       signal_limits[level], SHORT_LOG2, LONG_LOG2));
        continue;
      end
      if (short_error > TAP_ERROR_BOUND || long_error > TAP_ERROR_BOUND)
        fail($sformatf("codes within +-%0d: worst tap error %0.6f (WINDOW_LOG2 %0d) and %0.6f (%0d), bound %0.6f",
                       signal_limits[level], short_error, SHORT_LOG2, long_error, LONG_LOG2, TAP_ERROR_BOUND));
      if (long_error > short_error + TAP_ERROR_MARGIN)
        fail($sformatf("codes within +-%0d: WINDOW_LOG2 %0d gives worst tap error %0.6f, %0d gives %0.6f, margin %0.6f",
                       signal_limits[level], LONG_LOG2, long_error, SHORT_LOG2, short_error, TAP_ERROR_MARGIN));
    end
  endtask

  // a W1C write against an event must leave the bit set or follow an irq pulse, never lose the event
  bit irq_seen = 1'b0;
  always @(posedge pclk)
    if (irq === 1'b1)
      irq_seen = 1'b1;

  logic [11:0] unmapped[6] = '{12'h034, 12'h038, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
  logic [11:0] read_only[9] = '{REG_ID, REG_STATUS, REG_BLOCK_COUNT, REG_MALFORMED_COUNT, REG_WINDOW_COUNT,
                                REG_FIRST_BLOCK, REG_THRESHOLD, REG_READ_DATA, REG_GUARD_BLOCKS};

  // the capture port raises cap_ready at most every other cycle at one lane
  task automatic expect_cap_ready(input string what);
    bit seen;
    seen = (cap_ready === 1'b1);
    for (int i = 1; i < LANE_SCALE && !seen; i++) begin
      @(negedge clk);
      seen = (cap_ready === 1'b1);
    end
    if (!seen)
      fail(what);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    int kept;
    int cleared;

    load_case("workload");
    reset_both();

    // reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h3, "CTRL reset");
    expect_read(REG_STATUS, 32'h0, "STATUS reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_read(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT reset");
    expect_read(REG_MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT reset");
    expect_read(REG_WINDOW_COUNT, 32'h0, "WINDOW_COUNT reset");
    expect_read(REG_FIRST_BLOCK, 32'h0, "FIRST_BLOCK reset");
    expect_read(REG_THRESHOLD, 32'h0, "THRESHOLD reset");
    expect_read(REG_READ_INDEX, 32'h0, "READ_INDEX reset");
    expect_read(REG_READ_DATA, slice_id_word(0), "READ_DATA reset");
    expect_read(REG_GUARD_BLOCKS, 32'h0, "GUARD_BLOCKS reset");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("unmapped read of %03h gave %08h (pslverr %b)", unmapped[i], data, error));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, unused, error, waits, aborted);
      if (!error)
        fail($sformatf("unmapped write of %03h without apb_pslverr", unmapped[i]));
    end
    expect_read(REG_CTRL, 32'h3, "CTRL after unmapped writes");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    expect_read(REG_READ_INDEX, 32'h0, "READ_INDEX after unmapped writes");

    // read-write fields and strobes
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, 32'h7, "CTRL all ones");
    apb_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL zero");
    apb_write(REG_CTRL, 32'h5, 4'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL without strobes");
    apb_write(REG_CTRL, 32'h5, 4'hE);
    expect_read(REG_CTRL, 32'h0, "CTRL with upper strobes");
    apb_write(REG_CTRL, 32'hFFFF_FF05, 4'h1);
    expect_read(REG_CTRL, 32'h5, "CTRL with byte 0 strobe");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    apb_write(REG_IRQ_ENABLE, 32'h0, 4'hE);
    expect_read(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE with upper strobes");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_READ_INDEX, 32'hFFFF_FFFF);
    expect_read(REG_READ_INDEX, 32'h0007_01FF, "READ_INDEX all ones");
    apb_write(REG_READ_INDEX, 32'h0002_0000, 4'h4);
    expect_read(REG_READ_INDEX, 32'h0002_01FF, "READ_INDEX with byte 2 strobe");
    apb_write(REG_READ_INDEX, 32'h0000_0000, 4'h3);
    expect_read(REG_READ_INDEX, 32'h0002_0000, "READ_INDEX with bytes 0 and 1");

    // read-only registers ignore writes
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, "ID after write");
    expect_read(REG_THRESHOLD, 32'h0, "THRESHOLD after write");
    expect_read(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after write");
    expect_read(REG_MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT after write");
    expect_read(REG_WINDOW_COUNT, 32'h0, "WINDOW_COUNT after write");
    expect_read(REG_FIRST_BLOCK, 32'h0, "FIRST_BLOCK after write");
    expect_read(REG_GUARD_BLOCKS, 32'h0, "GUARD_BLOCKS after write");
    expect_read(REG_STATUS, 32'h0, "STATUS after write");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after write");

    // indexed reads of every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      apb_write(REG_READ_INDEX, {13'h0, 3'(slice), 7'h0, 3'h0, 6'(7 * slice)});
      expect_read(REG_READ_DATA, slice_id_word(slice), $sformatf("READ_DATA field 0 of slice %0d", slice));
      for (int field = 3; field < 8; field++) begin
        apb_write(REG_READ_INDEX, {13'h0, 3'(slice), 7'h0, 3'(field), 6'(9 * field + slice)});
        expect_read(REG_READ_DATA, 32'h0, $sformatf("READ_DATA field %0d of slice %0d", field, slice));
      end
    end

    // a new index and an immediate read: data of the old or the new index
    apb_write(REG_READ_INDEX, {13'h0, 3'd2, 16'h0});
    wait_cycles(LANE_SCALE * 40);
    apb_transfer(1'b1, REG_READ_INDEX, {13'h0, 3'd6, 16'h0}, 4'hF, 1'b0, unused, error, waits, aborted);
    apb_transfer(1'b0, REG_READ_DATA, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
    if (error || (data !== slice_id_word(2) && data !== slice_id_word(6)))
      fail($sformatf("READ_DATA right after a READ_INDEX write: %08h", data));
    expect_read(REG_READ_DATA, slice_id_word(6), "READ_DATA after READ_INDEX write");

    // core registers during a long core reset
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (400) @(negedge clk);
        rst_n = 1'b1;
        epoch_mark = steady_breaks;
      end
      begin
        repeat (10) @(negedge pclk);
        apb_read(REG_BLOCK_COUNT, data, error);
        if (!error || data !== 32'h0)
          fail($sformatf("BLOCK_COUNT in core reset: %08h (pslverr %b)", data, error));
        apb_read(REG_READ_DATA, data, error);
        if (!error || data !== 32'h0)
          fail($sformatf("READ_DATA in core reset: %08h (pslverr %b)", data, error));
        expect_read(REG_ID, ID_VALUE, "ID in core reset");
        apb_write(REG_CTRL, 32'h2);
      end
    join
    wait_cycles(LANE_SCALE * 120);
    expect_read(REG_CTRL, 32'h2, "CTRL written in core reset");
    expect_read(REG_READ_DATA, slice_id_word(6), "READ_INDEX sent again after core reset");

    // test mode hands the core reset to the pin: the ports close one edge after it falls, and open once the
    // slices have left reset, two edges after it rises
    test_mode = 1'b1;
    wait_cycles(4);
    expect_cap_ready("cap_ready low before a core reset in test mode");
    rst_n = 1'b0;
    @(negedge clk);
    if (cap_ready !== 1'b0 || coef_valid !== 1'b0)
      fail($sformatf("cap_ready %b, coef_valid %b one edge into a core reset in test mode", cap_ready, coef_valid));
    apb_read(REG_BLOCK_COUNT, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("BLOCK_COUNT in a core reset in test mode: %08h (pslverr %b)", data, error));
    wait_cycles(8);
    rst_n = 1'b1;
    epoch_mark = steady_breaks;
    repeat (2) begin
      @(negedge clk);
      if (cap_ready !== 1'b0)
        fail("cap_ready high before the slices left a core reset in test mode");
    end
    wait_cycles(16);
    expect_cap_ready("cap_ready low after a core reset in test mode");
    test_mode = 1'b0;
    wait_cycles(LANE_SCALE * 120);
    expect_read(REG_CTRL, 32'h2, "CTRL after a core reset in test mode");
    expect_read(REG_READ_DATA, slice_id_word(6), "READ_INDEX sent again after a core reset in test mode");

    // alignment, then a malformed block and the interrupt
    push_item(ITEM_PARTIAL, 0);
    push_item(ITEM_PAUSE, 0);
    source_on = 1'b1;
    wait_source_idle();
    expect_read(REG_STATUS, 32'h1, "STATUS after alignment");
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_MALFORMED);
    push_item(ITEM_EARLY, 5);
    push_item(ITEM_PAUSE, 0);
    source_on = 1'b1;
    wait_source_idle();
    repeat (LANE_SCALE * 12) @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq low after a malformed block with MALFORMED enabled");
    expect_read(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a malformed block");
    expect_read(REG_MALFORMED_COUNT, 32'h1, "MALFORMED_COUNT after a malformed block");
    apb_write(REG_IRQ_ENABLE, 32'h5);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq high with MALFORMED disabled");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq low with MALFORMED enabled again");
    apb_write(REG_IRQ_STATUS, 32'h5);
    expect_read(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing other bits");
    apb_write(REG_IRQ_STATUS, 32'h2, 4'hE);
    expect_read(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a clear without byte 0");
    apb_write(REG_IRQ_STATUS, 32'h2);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq high after clear");

    // an event while presetn is low is lost, the count is not
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    push_item(ITEM_EARLY, 3);
    push_item(ITEM_PAUSE, 0);
    source_on = 1'b1;
    wait_source_idle();
    repeat (LANE_SCALE * 30) @(negedge pclk);
    presetn = 1'b1;
    ctrl_changed(WINDOW_LOG2_RESET);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after an event in APB reset");
    expect_read(REG_MALFORMED_COUNT, 32'h2, "MALFORMED_COUNT after an event in APB reset");

    // W1C write swept across a malformed event
    apb_write(REG_IRQ_ENABLE, 32'h2);
    kept = 0;
    cleared = 0;
    for (int offset = 0; offset < 80; offset++) begin
      wait_cycles(1);
      push_item(ITEM_EARLY, 1);
      push_item(ITEM_PAUSE, 0);
      irq_seen = 1'b0;
      source_on = 1'b1;
      repeat (offset) @(negedge clk);
      apb_write(REG_IRQ_STATUS, 32'h2);
      repeat (LANE_SCALE * 20) @(negedge pclk);
      apb_read(REG_IRQ_STATUS, data, error);
      if (data[IRQ_MALFORMED]) begin
        kept++;
        apb_write(REG_IRQ_STATUS, 32'h2);
      end else begin
        cleared++;
        if (!irq_seen)
          fail($sformatf("W1C at offset %0d: MALFORMED event lost", offset));
      end
      repeat (3) @(negedge pclk);
      if (irq !== 1'b0)
        fail("irq stays high after clear");
    end
    note($sformatf("W1C sweep: event kept %0d times, cleared after irq %0d times", kept, cleared));
    if (kept == 0 || cleared == 0)
      fail("W1C sweep did not cross the event");
    expect_read(REG_MALFORMED_COUNT, 32'd82, "MALFORMED_COUNT after the sweep");
  endtask

  task automatic select_slice(input int slice, input string what);
    apb_write(REG_READ_INDEX, {13'h0, 3'(slice), 16'h0});
    wait_cycles(LANE_SCALE * 60);
    expect_read(REG_READ_DATA, slice_id_word(slice), what);
  endtask

  // a core reset that falls at the next negedge of clk and is released length cycles later. It starts
  // one cycle later when the release would meet a rising edge of pclk, so that the edges after the
  // release are counted without a race.
  task automatic core_reset_clear_of_pclk(input int length);
    longint release_ps;
    @(negedge clk);
    release_ps = longint'($realtime * 1000.0 + 0.5) + longint'(length * clk_period_ns * 1000.0 + 0.5);
    if (release_ps % 4000 == 2000)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    epoch_mark = steady_breaks;
  endtask

  // setup phase sampled at the rising edge of pclk offset + 1 after now
  task automatic read_at_edge(input logic [11:0] address, input int offset, output logic [31:0] data,
                              output bit error, output int waits, output bit aborted);
    if (offset > 0) begin
      repeat (offset) @(posedge pclk);
      @(negedge pclk);
    end
    apb_transfer(1'b0, address, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
  endtask

  task automatic test_read_after_reset();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int slice;
    int served;
    int refused;
    reset_both();

    // core reset of the minimum length: the selected slice's word, or an error while the index is resent
    served = 0;
    refused = 0;
    for (int offset = 0; offset <= 5; offset++) begin
      for (slice = 1; slice < SLICES; slice++) begin
        select_slice(slice, $sformatf("READ_DATA of slice %0d before core reset", slice));
        wait_cycles(random_range(0, 11));
        core_reset_clear_of_pclk(8);
        read_at_edge(REG_READ_DATA, offset, data, error, waits, aborted);
        if (aborted || (error && data !== 32'h0) || (!error && data !== slice_id_word(slice)))
          fail($sformatf("READ_DATA set up %0d pclk edges after core reset, slice %0d selected: %08h (pslverr %b)",
                         offset, slice, data, error));
        else if (error)
          refused++;
        else
          served++;
        expect_read(REG_READ_DATA, slice_id_word(slice), $sformatf("READ_DATA of slice %0d after core reset", slice));
      end
    end
    note($sformatf("READ_DATA after core reset: %0d served, %0d ended with apb_pslverr", served, refused));

    // APB reset: READ_INDEX is back at slice 0, and so is every read of READ_DATA
    for (int offset = 0; offset <= 9; offset++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        slice = 1 + (offset + 3 * attempt) % (SLICES - 1);
        select_slice(slice, $sformatf("READ_DATA of slice %0d before APB reset", slice));
        wait_cycles(random_range(0, 5));
        @(negedge pclk);
        presetn = 1'b0;
        repeat (4 + attempt) @(negedge pclk);
        presetn = 1'b1;
        ctrl_changed(WINDOW_LOG2_RESET);
        if (offset > 0)
          repeat (offset) @(negedge pclk);
        apb_transfer(1'b0, REG_READ_DATA, 32'h0, 4'h0, 1'b1, data, error, waits, aborted);
        if (aborted || error || data !== slice_id_word(0))
          fail($sformatf("READ_DATA set up %0d pclk edges after APB reset, slice %0d selected before: %08h (pslverr %b)",
                         offset, slice, data, error));
        expect_read(REG_READ_INDEX, 32'h0, $sformatf("READ_INDEX after APB reset, read at %0d", offset));
      end
    end

    // reads that fall inside a longer core reset end with an error within the core read's wait
    for (int offset = 0; offset <= 5; offset++) begin
      slice = 1 + offset;
      select_slice(slice, $sformatf("READ_DATA of slice %0d before a long core reset", slice));
      fork
        core_reset(160);
        begin
          repeat (5) @(negedge clk);
          read_at_edge(offset % 2 == 0 ? REG_READ_DATA : REG_BLOCK_COUNT, offset, data, error, waits, aborted);
          if (aborted || !error || data !== 32'h0)
            fail($sformatf("read set up %0d pclk edges into a core reset: %08h (pslverr %b)", offset, data, error));
          if (rst_n)
            fail($sformatf("read set up %0d pclk edges into a core reset ended after it", offset));
        end
      join
      wait_cycles(LANE_SCALE * 60);
      expect_read(REG_READ_DATA, slice_id_word(slice), "READ_DATA after a long core reset");
    end
  endtask

  // run selection
  int watchdog_cycles = 60000;
  int required_sets = 0;

  task automatic finish_run();
    if (sets_compared < required_sets)
      fail($sformatf("%0d sets compared, the run needs %0d", sets_compared, required_sets));
    finish_trips();
    finish_cap_ready();
    $display("summary: %0d cycles, %0d blocks, %0d windows, %0d sets (%0d compared, %0d not compared, %0d failed, %0d abandoned)",
             cycle, block_source.size(), window_done_events, sets_done, sets_compared, sets_unchecked,
             sets_failed, sets_abandoned);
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
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload":       begin watchdog_cycles = 40000; required_sets = 2; end
      "random_streams": begin watchdog_cycles = 60000; required_sets = 2; end
      "coef_stall":     begin watchdog_cycles = 50000; required_sets = 2; end
      "core_reset":     begin watchdog_cycles = 50000; required_sets = 1; end
      "apb_reset":      begin watchdog_cycles = 50000; required_sets = 2; end
      "both_resets":    begin watchdog_cycles = 50000; required_sets = 1; end
      "reset_sweep":    begin watchdog_cycles = 60000; required_sets = 0; end
      "window_change":  begin watchdog_cycles = 50000; required_sets = 1; end
      "malformed":      begin watchdog_cycles = 60000; required_sets = 2; end
      "cases":          begin watchdog_cycles = 90000; required_sets = 3; end
      "registers":      begin watchdog_cycles = 40000; required_sets = 0; required_trips = 1'b0; end
      "window_length":  begin watchdog_cycles = 150000; required_sets = 4; end
      "read_after_reset": begin watchdog_cycles = 40000; required_sets = 0; required_trips = 1'b0; end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    watchdog_cycles *= LANE_SCALE;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (LANES < 1 || LANES > 2 || LANE_SCALE * FRAME_CYCLES != BLOCK_CYCLES)
      fail($sformatf("LANES %0d, FRAME_CYCLES %0d: the bench scales the two-lane schedule to %0d cycles a block",
                     LANES, FRAME_CYCLES, BLOCK_CYCLES));

    case (test_name)
      "workload":       test_workload();
      "random_streams": test_random_streams();
      "coef_stall":     test_coef_stall();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "both_resets":    test_both_resets();
      "reset_sweep":    test_reset_sweep();
      "window_change":  test_window_change();
      "malformed":      test_malformed();
      "cases":          test_cases();
      "registers":      test_registers();
      "window_length":  test_window_length();
      "read_after_reset": test_read_after_reset();
      default: ;
    endcase
    finish_run();
  end

  initial begin
    @(negedge clk);
    while (cycle < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles (%0d sets, %0d windows)",
                   watchdog_cycles, sets_done, window_done_events));
    finish_run();
  end

endmodule
