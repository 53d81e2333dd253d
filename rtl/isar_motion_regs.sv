// Target motion registers, their per-pulse advance and the pulse snapshot.
module isar_motion_regs
  import isar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_start,
  input  logic        word_motion,     // address bit 11
  input  logic [2:0]  word_register,
  input  logic [31:0] word_data,

  output logic        pulse_enable,
  output logic [15:0] pulse_aspect,        // aspect angle a
  output logic [15:0] pulse_start_angle,   // phi + 128 f
  output logic [15:0] pulse_step_angle,    // -(256/N) f
  output logic [10:0] pulse_delay          // coarse delay, clamped
);

  localparam int STEP_SHIFT = $clog2(256 / LINE_POINTS);

  // WRITE DECODE
  logic motion_write;
  logic write_control;
  logic write_aspect;
  logic write_range;
  logic write_range_rate;
  logic write_phase;
  logic advance;

  assign motion_write = word_valid && !word_start && word_motion;
  assign write_control = motion_write && word_register == 3'd0;
  assign write_aspect = motion_write && word_register == 3'd1;
  assign write_range = motion_write && word_register == 3'd2;
  assign write_range_rate = motion_write && word_register == 3'd3;
  assign write_phase = motion_write && word_register == 3'd4;
  assign advance = word_valid && word_start;

  // CONTROL
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= word_data[0];
    end
  end

  // ASPECT, PHASE, RANGE, RANGE_RATE
  logic        aspect_clk;
  logic        phase_clk;
  logic        range_clk;
  logic        range_rate_clk;
  logic        pulse_clk;
  logic [31:0] aspect;
  logic [31:0] phase;
  logic [31:0] range;
  logic [31:0] range_rate;

  isar_clock_gate u_aspect_gate (
    .clk         (clk),
    .enable      (write_aspect || advance),
    .test_enable (scan_en),
    .gated_clk   (aspect_clk)
  );

  isar_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (write_phase || advance),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  isar_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (write_range || advance),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  isar_clock_gate u_range_rate_gate (
    .clk         (clk),
    .enable      (write_range_rate),
    .test_enable (scan_en),
    .gated_clk   (range_rate_clk)
  );

  isar_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  // Per-pulse advance
  logic [15:0] aspect_next;
  logic [15:0] phase_next;
  logic [32:0] range_sum;
  logic [31:0] range_next;

  assign aspect_next = aspect[15:0] + aspect[31:16];
  assign phase_next = phase[15:0] + phase[31:16];
  assign range_sum = {range[31], range} + {range_rate[31], range_rate};

  always_comb begin
    range_next = range_sum[31:0];
    if (range_sum[32] != range_sum[31]) begin
      range_next = range_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  always_ff @(posedge aspect_clk or negedge rst_n) begin
    if (!rst_n) begin
      aspect <= '0;
    end else if (write_aspect) begin
      aspect <= word_data;
    end else begin
      aspect[15:0] <= aspect_next;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (write_phase) begin
      phase <= word_data;
    end else begin
      phase[15:0] <= phase_next;
    end
  end

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range <= '0;
    end else if (write_range) begin
      range <= word_data;
    end else begin
      range <= range_next;
    end
  end

  always_ff @(posedge range_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_rate <= '0;
    end else begin
      range_rate <= word_data;
    end
  end

  // PULSE SNAPSHOT
  logic [15-STEP_SHIFT:0] step_angle_high;   // the bits below STEP_SHIFT are zero
  logic        delay_fits;
  logic [10:0] delay_clamped;

  assign delay_fits = range[31:18] == '0 || range[31:18] == '1;

  always_comb begin
    delay_clamped = range[18:8];
    if (!delay_fits) begin
      delay_clamped = range[31] ? 11'h400 : 11'h3FF;
    end
  end

  always_ff @(posedge pulse_clk) begin
    pulse_enable <= enable;
    pulse_aspect <= aspect[15:0];
    pulse_start_angle <= phase[15:0] + {1'b0, range[7:0], 7'd0};
    step_angle_high <= (16 - STEP_SHIFT)'(0) - (16 - STEP_SHIFT)'(range[7:0]);
    pulse_delay <= delay_clamped;
  end

  assign pulse_step_angle = {step_angle_high, STEP_SHIFT'(0)};

endmodule
