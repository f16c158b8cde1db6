module kdpd_cdc_word #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_loaded
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;

  // sender
  assign source_busy = request ^ acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n)
      request <= 1'b0;
    else if (source_send)
      request <= ~request;
  end

  // the reset value is loaded only while nothing is in flight, so a reset
  // never changes the word under a capture
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      if (!source_busy)
        held <= RESET;
    end else if (source_send) begin
      held <= source_data;
    end
  end

  // request into the destination, which captures the held word
  kdpd_sync_bit u_request_sync (
    .clk   (destination_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // no reset: the acknowledge follows the request through a destination
  // reset, so the destination never captures on leaving reset
  always_ff @(posedge destination_clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n)
      destination_data <= RESET;
    else if (request_seen != acknowledge)
      destination_data <= held;
  end

  // set by the first word captured after a destination reset
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n)
      destination_loaded <= 1'b0;
    else if (request_seen != acknowledge)
      destination_loaded <= 1'b1;
  end

  // acknowledge back to the sender
  kdpd_sync_bit u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
