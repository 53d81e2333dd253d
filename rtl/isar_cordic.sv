// Iterative CORDIC giving the three sine and cosine pairs of a pulse.
module isar_cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic        [15:0] aspect_angle,
  input  logic        [15:0] start_angle,
  input  logic        [15:0] step_angle,

  output logic               done,
  output logic signed [15:0] aspect_cos,
  output logic signed [15:0] aspect_sin,
  output logic signed [15:0] phasor_start_re,
  output logic signed [15:0] phasor_start_im,
  output logic signed [15:0] phasor_step_re,
  output logic signed [15:0] phasor_step_im
);

  localparam logic signed [19:0] X_START = 20'sd159183;

  // atan(2^-i) in units of 2 pi / 2^20
  localparam logic [15:0][19:0] ARCTANGENT = {
    20'd5,     20'd10,    20'd20,    20'd41,
    20'd81,    20'd163,   20'd326,   20'd652,
    20'd1304,  20'd2607,  20'd5213,  20'd10417,
    20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  // RUN SEQUENCE
  logic        active;      // iterating
  logic        finished;    // x and y hold a finished run
  logic [15:0] iteration;   // one-hot
  logic [1:0]  run;
  logic        load;
  logic [1:0]  load_run;

  assign load = start || (finished && run != 2'd2);
  assign load_run = start ? 2'd0 : run + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      iteration <= 16'd1;
      run <= '0;
    end else begin
      finished <= active && iteration[15];
      if (load) begin
        active <= 1'b1;
        iteration <= 16'd1;
        run <= load_run;
      end else if (active) begin
        iteration <= {iteration[14:0], 1'b0};
        if (iteration[15]) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ANGLE REDUCTION
  logic [15:0] angle;
  logic [15:0] angle_offset;
  logic [13:0] reduced;

  always_comb begin
    case (load_run)
      2'd0:    angle = aspect_angle;
      2'd1:    angle = start_angle;
      default: angle = step_angle;
    endcase
  end

  assign angle_offset = angle + 16'd8192;
  assign reduced = {~angle_offset[13], angle_offset[12:0]};

  // ITERATION
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic        [1:0]  quadrant;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] arctangent;
  logic        [19:0] x_by [16];
  logic        [19:0] y_by [16];

  for (genvar k = 0; k < 16; k++) begin : g_shift
    assign x_by[k] = x >>> k;
    assign y_by[k] = y >>> k;
  end

  // The iteration is counted one-hot, so the shifts and the arctangent table
  // select without a decoder in the iteration path.
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    arctangent = '0;
    for (int k = 0; k < 16; k++) begin
      x_shifted = x_shifted | ({20{iteration[k]}} & x_by[k]);
      y_shifted = y_shifted | ({20{iteration[k]}} & y_by[k]);
      arctangent = arctangent | ({20{iteration[k]}} & ARCTANGENT[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= X_START;
      y <= '0;
      z <= {{2{reduced[13]}}, reduced, 4'd0};
      quadrant <= angle_offset[15:14];
    end else if (active) begin
      if (!z[19]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  // QUADRANT
  logic               mapped_valid;
  logic [1:0]         mapped_run;
  logic signed [19:0] mapped_cos;
  logic signed [19:0] mapped_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
    end else begin
      mapped_valid <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      mapped_run <= run;
      case (quadrant)
        2'd0: begin
          mapped_cos <= x;
          mapped_sin <= y;
        end
        2'd1: begin
          mapped_cos <= -y;
          mapped_sin <= x;
        end
        2'd2: begin
          mapped_cos <= -x;
          mapped_sin <= -y;
        end
        default: begin
          mapped_cos <= y;
          mapped_sin <= -x;
        end
      endcase
    end
  end

  // ROUND AND CLAMP
  logic signed [17:0] cos_scaled;
  logic signed [17:0] sin_scaled;
  logic signed [15:0] cos_rounded;
  logic signed [15:0] sin_rounded;

  assign cos_scaled = 18'((21'(mapped_cos) + 21'sd4) >>> 3);
  assign sin_scaled = 18'((21'(mapped_sin) + 21'sd4) >>> 3);

  always_comb begin
    cos_rounded = cos_scaled[15:0];
    if (cos_scaled > 18'sd32767) begin
      cos_rounded = 16'sd32767;
    end else if (cos_scaled < -18'sd32767) begin
      cos_rounded = -16'sd32767;
    end
  end

  always_comb begin
    sin_rounded = sin_scaled[15:0];
    if (sin_scaled > 18'sd32767) begin
      sin_rounded = 16'sd32767;
    end else if (sin_scaled < -18'sd32767) begin
      sin_rounded = -16'sd32767;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= mapped_valid && mapped_run == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (mapped_valid && mapped_run == 2'd0) begin
      aspect_cos <= cos_rounded;
      aspect_sin <= sin_rounded;
    end
    if (mapped_valid && mapped_run == 2'd1) begin
      phasor_start_re <= cos_rounded;
      phasor_start_im <= sin_rounded;
    end
    if (mapped_valid && mapped_run == 2'd2) begin
      phasor_step_re <= cos_rounded;
      phasor_step_im <= sin_rounded;
    end
  end

endmodule
