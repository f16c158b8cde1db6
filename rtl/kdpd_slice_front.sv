module kdpd_slice_front (
  input  logic        clk,
  input  logic        fast_clk,
  input  logic        tick,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        cap_valid,
  input  logic        cap_buf,
  input  logic [6:0]  cap_addr,
  input  logic [63:0] cap_data,
  input  logic        cap_frame,
  input  logic        cap_go,
  input  logic        cap_go_buf,
  output logic        spec_valid,
  output logic        spec_start,
  output logic [31:0] spec_data
);

  // frame state
  logic [8:0] frame_position;
  logic       frame_go;
  logic       previous_go;
  logic       go_buffer;
  logic       active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_position <= '0;
      frame_go <= 1'b0;
      previous_go <= 1'b0;
      go_buffer <= 1'b0;
    end else begin
      if (cap_frame) begin
        frame_position <= '0;
        frame_go <= cap_go;
        previous_go <= frame_go;
      end else begin
        frame_position <= frame_position + 1'b1;
      end
      if (cap_frame && cap_go)
        go_buffer <= cap_go_buf;
    end
  end

  // a block is in the transform for at most two frames
  assign active = frame_go || previous_go;

  // capture
  logic signed [7:0] sample_real;
  logic signed [7:0] sample_imag;

  kdpd_capture_buffer u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_buf      (cap_buf),
    .cap_addr     (cap_addr),
    .cap_data     (cap_data),
    .read         (frame_go),
    .read_buffer  (go_buffer),
    .read_addr    (frame_position[6:0]),
    .read_channel (frame_position[8:7]),
    .sample_real  (sample_real),
    .sample_imag  (sample_imag)
  );

  // transform
  logic signed [15:0] transform_real;
  logic signed [15:0] transform_imag;

  kdpd_fft128 u_fft (
    .clk      (clk),
    .fast_clk (fast_clk),
    .tick     (tick),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .frame    (cap_frame),
    .active   (active),
    .in_real  (sample_real),
    .in_imag  (sample_imag),
    .out_real (transform_real),
    .out_imag (transform_imag)
  );

  logic signed [15:0] twiddled_real;
  logic signed [15:0] twiddled_imag;

  kdpd_polyphase_twiddle u_twiddle (
    .clk      (clk),
    .fast_clk (fast_clk),
    .tick     (tick),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .active   (active),
    .frame    (cap_frame),
    .slice_id (slice_id),
    .in_real  (transform_real),
    .in_imag  (transform_imag),
    .out_real (twiddled_real),
    .out_imag (twiddled_imag)
  );

  // spectrum store and merge order
  kdpd_spectrum_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame       (cap_frame),
    .frame_go    (frame_go),
    .previous_go (previous_go),
    .value_real  (twiddled_real),
    .value_imag  (twiddled_imag),
    .spec_valid  (spec_valid),
    .spec_start  (spec_start),
    .spec_data   (spec_data)
  );

endmodule
