// Line coordinate stepper issuing one footprint every two cycles.
module isar_stepper
  import isar_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               gather_start,
  input  logic signed [15:0] aspect_cos,
  input  logic signed [15:0] aspect_sin,

  output logic               read_valid,
  output logic               read_phase,    // 0 reads row iy, 1 reads row iy+1
  output logic signed [7:0]  point_x,       // ix
  output logic signed [7:0]  point_y,       // iy
  output logic        [14:0] fraction_x,    // fx, for the row products
  output logic        [14:0] fraction_y     // fy, for the column products
);

  localparam int COUNT_BITS = $clog2(LINE_POINTS);
  localparam int HALF_SHIFT = $clog2(LINE_POINTS / 2);

  // POINT SEQUENCE
  logic                  active;
  logic                  phase;
  logic [COUNT_BITS-1:0] point;
  logic                  last_point;

  assign last_point = point == COUNT_BITS'(LINE_POINTS - 1);

  // The phase keeps toggling after the gather so that the fraction delay
  // registers below stay aligned with the pipeline while it drains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      point <= '0;
    end else begin
      phase <= !gather_start && !phase;
      if (gather_start) begin
        active <= 1'b1;
        point <= '0;
      end else if (active && phase) begin
        point <= point + 1'b1;
        if (last_point) begin
          active <= 1'b0;
        end
      end
    end
  end

  // LINE COORDINATES
  logic signed [22:0] line_x;   // xt
  logic signed [22:0] line_y;   // yt

  always_ff @(posedge clk) begin
    if (gather_start) begin
      line_x <= 23'sd1048576 - (23'(aspect_cos) <<< HALF_SHIFT);
      line_y <= 23'sd524288 - (23'(aspect_sin) <<< HALF_SHIFT);
    end else if (active && phase) begin
      line_x <= line_x + 23'(aspect_cos);
      line_y <= line_y + 23'(aspect_sin);
    end
  end

  assign read_valid = active;
  assign read_phase = phase;
  assign point_x = line_x[22:15];
  assign point_y = line_y[22:15];

  // FRACTION DELAYS
  // Each register holds a point for two cycles, so fx reaches the row
  // products four cycles and fy the column products eight cycles after
  // the point's first read.
  logic [14:0] fraction_x_delay [2];
  logic [14:0] fraction_y_delay [4];

  always_ff @(posedge clk) begin
    if (phase) begin
      fraction_x_delay[0] <= line_x[14:0];
      fraction_x_delay[1] <= fraction_x_delay[0];
      fraction_y_delay[0] <= line_y[14:0];
      fraction_y_delay[1] <= fraction_y_delay[0];
      fraction_y_delay[2] <= fraction_y_delay[1];
      fraction_y_delay[3] <= fraction_y_delay[2];
    end
  end

  assign fraction_x = fraction_x_delay[1];
  assign fraction_y = fraction_y_delay[3];

endmodule
