module kdpd_cdc_read #(
  parameter int SELECT = 4,
  parameter int WIDTH  = 32
) (
  input  logic              source_clk,
  input  logic              source_rst_n,
  input  logic              source_start,
  input  logic [SELECT-1:0] source_select,
  output logic              source_busy,
  output logic [WIDTH-1:0]  source_data,
  output logic              source_error,
  input  logic              destination_clk,
  input  logic              destination_up,
  output logic [SELECT-1:0] destination_select,
  input  logic [WIDTH-1:0]  destination_data
);

  logic              request;
  logic [SELECT-1:0] held_select;
  logic              request_seen;
  logic              acknowledge;
  logic              acknowledge_seen;
  logic [WIDTH-1:0]  response;
  logic              response_error;

  // requester
  assign source_busy = request ^ acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n)
      request <= 1'b0;
    else if (source_start)
      request <= ~request;
  end

  always_ff @(posedge source_clk) begin
    if (source_start)
      held_select <= source_select;
  end

  assign destination_select = held_select;

  // request into the destination
  kdpd_sync_bit u_request_sync (
    .clk   (destination_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // no reset: a request that meets a destination that is not up (in reset,
  // or not yet configured after it) is answered at once with an error, so
  // the requester never waits on it
  always_ff @(posedge destination_clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge destination_clk) begin
    if (request_seen != acknowledge) begin
      response <= destination_up ? destination_data : '0;
      response_error <= ~destination_up;
    end
  end

  assign source_data = response;
  assign source_error = response_error;

  // acknowledge back, the response stands until the next request
  kdpd_sync_bit u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
