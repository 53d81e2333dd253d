// One target of the echo generator, from its configuration link to its line link.
module isar_target
  import isar_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  input  logic        cfg_valid,
  input  logic        cfg_start,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_credit,

  output logic        line_valid,
  output logic        line_first,
  output logic [31:0] line_data,
  output logic [10:0] line_delay,
  input  logic        line_credit
);

  if (LINE_POINTS != 32 && LINE_POINTS != 64) begin : g_line_points_check
    $fatal(1, "LINE_POINTS must be 32 or 64");
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION LINK
  logic        hold_release;
  logic        word_valid;
  logic        word_start;
  logic [11:0] word_addr;
  logic [31:0] word_data;

  isar_cfg_receiver u_cfg_receiver (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_start    (cfg_start),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_credit   (cfg_credit),
    .hold_release (hold_release),
    .word_valid   (word_valid),
    .word_start   (word_start),
    .word_addr    (word_addr),
    .word_data    (word_data)
  );

  // MOTION
  logic        pulse_enable;
  logic [15:0] pulse_aspect;
  logic [15:0] pulse_start_angle;
  logic [15:0] pulse_step_angle;
  logic [10:0] pulse_delay;

  isar_motion_regs u_motion_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_start        (word_start),
    .word_motion       (word_addr[11]),
    .word_register     (word_addr[2:0]),
    .word_data         (word_data),
    .pulse_enable      (pulse_enable),
    .pulse_aspect      (pulse_aspect),
    .pulse_start_angle (pulse_start_angle),
    .pulse_step_angle  (pulse_step_angle),
    .pulse_delay       (pulse_delay)
  );

  // PULSE CONTROL
  logic cordic_start;
  logic cordic_done;
  logic gather_start;
  logic sender_idle;
  logic line_complete;

  isar_target_control u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pulse_request (word_valid && word_start),
    .cordic_done   (cordic_done),
    .sender_idle   (sender_idle),
    .line_complete (line_complete),
    .cordic_start  (cordic_start),
    .gather_start  (gather_start),
    .hold_release  (hold_release)
  );

  // CORDIC
  logic signed [15:0] aspect_cos;
  logic signed [15:0] aspect_sin;
  logic signed [15:0] phasor_start_re;
  logic signed [15:0] phasor_start_im;
  logic signed [15:0] phasor_step_re;
  logic signed [15:0] phasor_step_im;

  isar_cordic u_cordic (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start           (cordic_start),
    .aspect_angle    (pulse_aspect),
    .start_angle     (pulse_start_angle),
    .step_angle      (pulse_step_angle),
    .done            (cordic_done),
    .aspect_cos      (aspect_cos),
    .aspect_sin      (aspect_sin),
    .phasor_start_re (phasor_start_re),
    .phasor_start_im (phasor_start_im),
    .phasor_step_re  (phasor_step_re),
    .phasor_step_im  (phasor_step_im)
  );

  // GATHER
  logic              read_valid;
  logic              read_phase;
  logic signed [7:0] point_x;
  logic signed [7:0] point_y;
  logic [14:0]       fraction_x;
  logic [14:0]       fraction_y;

  isar_stepper u_stepper (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .gather_start (gather_start),
    .aspect_cos   (aspect_cos),
    .aspect_sin   (aspect_sin),
    .read_valid   (read_valid),
    .read_phase   (read_phase),
    .point_x      (point_x),
    .point_y      (point_y),
    .fraction_x   (fraction_x),
    .fraction_y   (fraction_y)
  );

  logic             data_valid;
  logic             data_phase;
  logic             data_swap;
  logic [1:0][31:0] bank_data;

  isar_bank_read u_bank_read (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .read_valid (read_valid),
    .read_phase (read_phase),
    .point_x    (point_x),
    .point_y    (point_y),
    .grid_write (word_valid && !word_start && !word_addr[11]),
    .grid_index (word_addr[10:0]),
    .grid_data  (word_data),
    .data_valid (data_valid),
    .data_phase (data_phase),
    .data_swap  (data_swap),
    .bank_data  (bank_data)
  );

  // INTERPOLATION AND ROTATION
  logic        sample_valid;
  logic [31:0] sample;
  logic        line_write;
  logic [31:0] line_sample;

  isar_interpolator u_interpolator (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .data_valid   (data_valid),
    .data_phase   (data_phase),
    .data_swap    (data_swap),
    .bank_data    (bank_data),
    .fraction_x   (fraction_x),
    .fraction_y   (fraction_y),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  isar_rotator u_rotator (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .gather_start    (gather_start),
    .target_enable   (pulse_enable),
    .phasor_start_re (phasor_start_re),
    .phasor_start_im (phasor_start_im),
    .phasor_step_re  (phasor_step_re),
    .phasor_step_im  (phasor_step_im),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .line_write      (line_write),
    .line_sample     (line_sample)
  );

  // LINE
  logic        buffer_read;
  logic [31:0] buffer_data;

  isar_line_buffer u_line_buffer (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .write      (line_write),
    .write_data (line_sample),
    .read       (buffer_read),
    .read_data  (buffer_data)
  );

  isar_line_sender u_line_sender (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .line_write    (line_write),
    .pulse_delay   (pulse_delay),
    .buffer_data   (buffer_data),
    .buffer_read   (buffer_read),
    .line_complete (line_complete),
    .sender_idle   (sender_idle),
    .line_valid    (line_valid),
    .line_first    (line_first),
    .line_data     (line_data),
    .line_delay    (line_delay),
    .line_credit   (line_credit)
  );

endmodule
