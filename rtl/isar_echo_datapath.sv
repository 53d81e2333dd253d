// Top datapath: line receivers, sequencer, inverse FFT, accumulator and echo windows.
module isar_echo_datapath
  import isar_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pulse_take,
  output logic         windows_ready,
  output logic         pulse_busy,

  input  logic [3:0]   line_valid,
  input  logic [3:0]   line_first,
  input  logic [127:0] line_data,
  input  logic [43:0]  line_delay,
  output logic [3:0]   line_credit,

  output logic         echo_valid,
  output logic         echo_start,
  output logic [31:0]  echo_data,
  output logic         echo_mark
);

  localparam int COUNT_BITS = $clog2(LINE_CREDITS + 1);
  localparam int POSITION_BITS = $clog2(LINE_POINTS);

  // LINE RECEIVERS
  logic [3:0]                 pop;
  logic [3:0][31:0]           head_data;
  logic [3:0][COUNT_BITS-1:0] word_count;
  logic [3:0][10:0]           delay;

  for (genvar t = 0; t < 4; t++) begin : g_receiver
    isar_line_receiver u_receiver (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .line_valid  (line_valid[t]),
      .line_first  (line_first[t]),
      .line_data   (line_data[32*t +: 32]),
      .line_delay  (line_delay[11*t +: 11]),
      .line_credit (line_credit[t]),
      .pop         (pop[t]),
      .head_data   (head_data[t]),
      .word_count  (word_count[t]),
      .delay       (delay[t])
    );
  end

  // SEQUENCER
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        frame_taken;
  logic        frame_ready;
  logic [10:0] frame_delay;
  logic [1:0]  frame_target;
  logic [1:0]  frame_window;

  isar_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .word_count   (word_count),
    .head_data    (head_data),
    .delay        (delay),
    .pop          (pop),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .frame_taken  (frame_taken),
    .frame_ready  (frame_ready),
    .frame_delay  (frame_delay),
    .frame_target (frame_target),
    .frame_window (frame_window)
  );

  // INVERSE FFT
  logic                     bin_valid;
  logic [POSITION_BITS-1:0] bin_pos;
  logic [31:0]              bin_data;

  isar_ifft u_ifft (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_data   (sample_data),
    .out_valid (bin_valid),
    .out_pos   (bin_pos),
    .out_data  (bin_data)
  );

  // ACCUMULATOR
  logic             read_enable;
  logic [1:0]       read_window;
  logic [8:0]       read_address;
  logic [2:0][31:0] window_data;
  logic             write_enable;
  logic [1:0]       write_window;
  logic [8:0]       write_address;
  logic [31:0]      write_data;

  isar_accumulator u_accumulator (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (bin_valid),
    .in_pos        (bin_pos),
    .in_data       (bin_data),
    .frame_ready   (frame_ready),
    .frame_delay   (frame_delay),
    .frame_target  (frame_target),
    .frame_window  (frame_window),
    .frame_taken   (frame_taken),
    .read_enable   (read_enable),
    .read_window   (read_window),
    .read_address  (read_address),
    .window_data   (window_data),
    .write_enable  (write_enable),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ECHO WINDOWS
  logic        mark;
  logic        window_echo_valid;
  logic        window_echo_start;
  logic [31:0] window_echo_data;

  isar_window_manager u_window_manager (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .pulse_take               (pulse_take),
    .windows_ready            (windows_ready),
    .pulse_busy               (pulse_busy),
    .accumulate_read_enable   (read_enable),
    .accumulate_read_window   (read_window),
    .accumulate_read_address  (read_address),
    .window_data              (window_data),
    .accumulate_write_enable  (write_enable),
    .accumulate_write_window  (write_window),
    .accumulate_write_address (write_address),
    .accumulate_write_data    (write_data),
    .mark                     (mark),
    .echo_valid               (window_echo_valid),
    .echo_start               (window_echo_start),
    .echo_data                (window_echo_data)
  );

  // ECHO PORT
  isar_echo_output u_echo_output (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .mark         (mark),
    .sample_valid (window_echo_valid),
    .sample_start (window_echo_start),
    .sample_data  (window_echo_data),
    .echo_mark    (echo_mark),
    .echo_valid   (echo_valid),
    .echo_start   (echo_start),
    .echo_data    (echo_data)
  );

endmodule
