module kdpd_apb_regs
  import kdpd_pkg::WINDOW_LOG2_RESET;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [2:0]  core_window_log2,
  output logic [18:0] core_read_index,
  input  logic        core_aligned,
  input  logic        core_solving,
  input  logic        core_in_window,
  input  logic [31:0] core_block_count,
  input  logic [31:0] core_malformed_count,
  input  logic [31:0] core_window_count,
  input  logic [31:0] core_first_block,
  input  logic [31:0] core_guard_blocks,
  input  logic [31:0] core_read_data,
  input  logic        core_ev_set_done,
  input  logic        core_ev_malformed,
  input  logic        core_ev_window_done
);

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h018;
  localparam logic [11:0] ADDR_WINDOW_COUNT    = 12'h01C;
  localparam logic [11:0] ADDR_FIRST_BLOCK     = 12'h020;
  localparam logic [11:0] ADDR_THRESHOLD       = 12'h024;
  localparam logic [11:0] ADDR_READ_INDEX      = 12'h028;
  localparam logic [11:0] ADDR_READ_DATA       = 12'h02C;
  localparam logic [11:0] ADDR_GUARD_BLOCKS    = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4B44_5044;

  // config word: window_log2, slice, field, pair
  localparam int                      CONFIG_WIDTH = 15;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {3'(WINDOW_LOG2_RESET), 12'd0};

  // apb reset
  logic apb_port_enable;
  logic apb_rst_n;

  kdpd_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .port_enable (apb_port_enable),
    .sync_rst_n  (apb_rst_n)
  );

  // registers
  logic [2:0]  window_log2;
  logic [5:0]  read_pair;
  logic [2:0]  read_field;
  logic [2:0]  read_slice;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] read_index;

  assign read_index = {13'd0, read_slice, 7'd0, read_field, read_pair};

  // decode
  logic [31:0] local_data;
  logic        mapped;
  logic        core_register;

  always_comb begin
    local_data = '0;
    mapped = 1'b1;
    core_register = 1'b0;
    case (apb_paddr)
      ADDR_ID:
        local_data = ID_VALUE;
      ADDR_CTRL:
        local_data = {29'd0, window_log2};
      ADDR_IRQ_STATUS:
        local_data = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:
        local_data = {29'd0, irq_enable};
      ADDR_READ_INDEX:
        local_data = read_index;
      // threshold reads zero
      ADDR_THRESHOLD: ;
      ADDR_STATUS,
      ADDR_BLOCK_COUNT,
      ADDR_MALFORMED_COUNT,
      ADDR_WINDOW_COUNT,
      ADDR_FIRST_BLOCK,
      ADDR_READ_DATA,
      ADDR_GUARD_BLOCKS:
        core_register = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  logic write_ctrl;
  logic write_read_index;
  logic write_config;
  logic read_core;

  assign write_ctrl = apb_pwrite && apb_paddr == ADDR_CTRL;
  assign write_read_index = apb_pwrite && apb_paddr == ADDR_READ_INDEX;
  assign write_config = write_ctrl || write_read_index;
  assign read_core = !apb_pwrite && core_register;

  // transfer control: decided in setup or a wait cycle, answered next cycle
  logic        ready;
  logic        error;
  logic [31:0] rdata;
  logic        reading;
  logic        serve;
  logic        finish;
  logic        write_done;
  logic        read_start;
  logic        read_busy;
  logic [31:0] read_response;
  logic        read_error;
  logic        config_busy;
  logic        config_pending;
  logic        config_quiet;
  logic        core_up;

  assign serve = apb_psel && !(apb_penable && ready) && apb_port_enable;

  always_comb begin
    if (read_core)
      finish = serve && reading && !read_busy;
    else if (write_config)
      finish = serve && !config_busy;
    else
      finish = serve;
  end

  assign write_done = finish && apb_pwrite;

  // a core read waits for a config transfer, so that READ_DATA follows a
  // READ_INDEX write
  assign config_quiet = !config_busy && !(config_pending && core_up);
  assign read_start = serve && read_core && !reading && !read_busy && config_quiet;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
      error <= 1'b0;
      reading <= 1'b0;
    end else begin
      ready <= finish;
      error <= finish && (read_core ? read_error : !mapped);
      if (read_start)
        reading <= 1'b1;
      else if (finish)
        reading <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (finish && !apb_pwrite)
      rdata <= read_core ? read_response : local_data;
  end

  assign apb_prdata = rdata;
  assign apb_pready = ready;
  assign apb_pslverr = error;

  // writes
  logic [2:0] window_log2_next;
  logic [5:0] read_pair_next;
  logic [2:0] read_field_next;
  logic [2:0] read_slice_next;
  logic [2:0] irq_clear;
  logic [2:0] irq_event;

  always_comb begin
    window_log2_next = window_log2;
    read_pair_next = read_pair;
    read_field_next = read_field;
    read_slice_next = read_slice;
    if (write_done && write_ctrl && apb_pstrb[0])
      window_log2_next = apb_pwdata[2:0];
    if (write_done && write_read_index) begin
      if (apb_pstrb[0]) begin
        read_pair_next = apb_pwdata[5:0];
        read_field_next[1:0] = apb_pwdata[7:6];
      end
      if (apb_pstrb[1])
        read_field_next[2] = apb_pwdata[8];
      if (apb_pstrb[2])
        read_slice_next = apb_pwdata[18:16];
    end
  end

  logic write_irq_status;
  logic write_irq_enable;

  assign write_irq_status = write_done && apb_paddr == ADDR_IRQ_STATUS && apb_pstrb[0];
  assign write_irq_enable = write_done && apb_paddr == ADDR_IRQ_ENABLE && apb_pstrb[0];
  assign irq_clear = write_irq_status ? apb_pwdata[2:0] : 3'd0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      window_log2 <= 3'(WINDOW_LOG2_RESET);
      read_pair <= '0;
      read_field <= '0;
      read_slice <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      window_log2 <= window_log2_next;
      read_pair <= read_pair_next;
      read_field <= read_field_next;
      read_slice <= read_slice_next;
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_irq_enable)
        irq_enable <= apb_pwdata[2:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // core reset seen from the apb side, for the resend. Not cleared by the apb
  // reset: the core keeps running through it, and a read after presetn must
  // wait for the resend of the reset register values.
  kdpd_sync_bit u_core_up_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // config to the core: sent with a write, and again after either reset
  logic config_written;
  logic config_send;

  assign config_written = write_done && write_config;
  assign config_send = !config_busy && core_up && (config_pending || config_written);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      config_pending <= 1'b1;
    else
      config_pending <= !core_up || ((config_pending || config_written) && !config_send);
  end

  logic [5:0] core_read_pair;
  logic [2:0] core_read_field;
  logic [2:0] core_read_slice;
  logic       core_configured;

  kdpd_cdc_word #(
    .WIDTH (CONFIG_WIDTH),
    .RESET (CONFIG_RESET)
  ) u_config (
    .source_clk        (pclk),
    .source_rst_n      (apb_rst_n),
    .source_send       (config_send),
    .source_data       ({window_log2_next, read_slice_next, read_field_next, read_pair_next}),
    .source_busy       (config_busy),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .destination_data  ({core_window_log2, core_read_slice, core_read_field, core_read_pair}),
    .destination_loaded (core_configured)
  );

  assign core_read_index = {core_read_slice, 7'd0, core_read_field, core_read_pair};

  // core register reads
  logic [3:0]  core_select;
  logic [31:0] core_value;

  always_comb begin
    case (core_select)
      ADDR_STATUS[5:2]:
        core_value = {29'd0, core_in_window, core_solving, core_aligned};
      ADDR_BLOCK_COUNT[5:2]:
        core_value = core_block_count;
      ADDR_MALFORMED_COUNT[5:2]:
        core_value = core_malformed_count;
      ADDR_WINDOW_COUNT[5:2]:
        core_value = core_window_count;
      ADDR_FIRST_BLOCK[5:2]:
        core_value = core_first_block;
      ADDR_READ_DATA[5:2]:
        core_value = core_read_data;
      ADDR_GUARD_BLOCKS[5:2]:
        core_value = core_guard_blocks;
      default:
        core_value = '0;
    endcase
  end

  kdpd_cdc_read #(
    .SELECT (4),
    .WIDTH  (32)
  ) u_core_read (
    .source_clk         (pclk),
    .source_rst_n       (apb_rst_n),
    .source_start       (read_start),
    .source_select      (apb_paddr[5:2]),
    .source_busy        (read_busy),
    .source_data        (read_response),
    .source_error       (read_error),
    .destination_clk    (clk),
    .destination_up     (core_rst_n && core_configured),
    .destination_select (core_select),
    .destination_data   (core_value)
  );

  // core events
  kdpd_cdc_pulse u_set_done (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .source_pulse      (core_ev_set_done),
    .destination_clk   (pclk),
    .destination_pulse (irq_event[0])
  );

  kdpd_cdc_pulse u_malformed (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .source_pulse      (core_ev_malformed),
    .destination_clk   (pclk),
    .destination_pulse (irq_event[1])
  );

  kdpd_cdc_pulse u_window_done (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .source_pulse      (core_ev_window_done),
    .destination_clk   (pclk),
    .destination_pulse (irq_event[2])
  );

endmodule
