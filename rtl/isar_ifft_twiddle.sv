// Twiddle multiplier between two radix-2^2 stage pairs of the inverse FFT.
module isar_ifft_twiddle
  import isar_pkg::*;
#(
  parameter  int LENGTH = 64,        // block length of the stage pair
  localparam int POSITION_BITS = $clog2(LINE_POINTS)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [POSITION_BITS-1:0] in_pos,
  input  logic [31:0]              in_data,

  output logic                     out_valid,
  output logic [POSITION_BITS-1:0] out_pos,
  output logic [31:0]              out_data
);

  localparam int QUARTER_BITS = $clog2(LENGTH) - 2;
  localparam int STEP_SHIFT = 6 - $clog2(LENGTH);

  // EXPONENT
  // Element q*(LENGTH/4) + r of a block takes W^(r*c(q)) with c = 0, 2, 1, 3,
  // looked up in the 64-step table.
  logic [1:0]              quarter;
  logic [QUARTER_BITS-1:0] remainder;
  logic [QUARTER_BITS+1:0] twice;
  logic [QUARTER_BITS+1:0] once;
  logic [QUARTER_BITS+1:0] exponent;
  logic [5:0]              index;
  logic [15:0]             cosine;
  logic [16:0]             sine_minus_cosine;
  logic [16:0]             sine_plus_cosine;

  assign quarter = in_pos[QUARTER_BITS +: 2];
  assign remainder = in_pos[QUARTER_BITS-1:0];
  assign twice = {1'b0, remainder, 1'b0};
  assign once = {2'b00, remainder};
  assign exponent = (quarter[0] ? twice : '0) + (quarter[1] ? once : '0);
  assign index = 6'(exponent) << STEP_SHIFT;

  isar_ifft_twiddle_rom u_rom (
    .index             (index),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .sine_plus_cosine  (sine_plus_cosine)
  );

  // OPERAND REGISTERS
  // The product takes three multiplications:
  //   re = c*(xr + xi) - xi*(c + s),  im = c*(xr + xi) + xr*(s - c)
  // which give exactly xr*c - xi*s and xr*s + xi*c.
  logic                     operand_valid;
  logic [POSITION_BITS-1:0] operand_pos;
  logic signed [15:0]       x_re;
  logic signed [15:0]       x_im;
  logic signed [16:0]       x_sum;
  logic signed [15:0]       w_cosine;
  logic signed [16:0]       w_difference;
  logic signed [16:0]       w_sum;
  logic signed [15:0]       in_re;
  logic signed [15:0]       in_im;

  assign {in_re, in_im} = in_data;

  always_ff @(posedge clk) begin
    x_re <= in_re;
    x_im <= in_im;
    x_sum <= 17'(in_re) + 17'(in_im);
    w_cosine <= cosine;
    w_difference <= sine_minus_cosine;
    w_sum <= sine_plus_cosine;
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 8 of the table operand, so that one cycle
  // holds a 17 by 9 multiplication.
  logic                     product_valid;
  logic [POSITION_BITS-1:0] product_pos;
  logic signed [24:0]       common_high;
  logic signed [24:0]       common_low;
  logic signed [24:0]       real_high;
  logic signed [24:0]       real_low;
  logic signed [24:0]       imag_high;
  logic signed [24:0]       imag_low;

  always_ff @(posedge clk) begin
    common_high <= x_sum * signed'(w_cosine[15:8]);
    common_low <= x_sum * signed'({1'b0, w_cosine[7:0]});
    real_high <= x_im * signed'(w_sum[16:8]);
    real_low <= x_im * signed'({1'b0, w_sum[7:0]});
    imag_high <= x_re * signed'(w_difference[16:8]);
    imag_low <= x_re * signed'({1'b0, w_difference[7:0]});
  end

  // ROUNDING AND SATURATION
  logic signed [33:0] common;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign common = (34'(common_high) <<< 8) + 34'(common_low) + 34'sd16384;
  assign total_re = common - (34'(real_high) <<< 8) - 34'(real_low);
  assign total_im = common + (34'(imag_high) <<< 8) + 34'(imag_low);
  assign scaled_re = 18'(total_re >>> 15);
  assign scaled_im = 18'(total_im >>> 15);
  assign result_re = (scaled_re > 18'sd32767) ? 16'sd32767 : (scaled_re < -18'sd32768) ? -16'sd32768 : scaled_re[15:0];
  assign result_im = (scaled_im > 18'sd32767) ? 16'sd32767 : (scaled_im < -18'sd32768) ? -16'sd32768 : scaled_im[15:0];

  always_ff @(posedge clk) begin
    out_data <= {result_re, result_im};
  end

  // POSITION TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_pos <= '0;
      product_valid <= 1'b0;
      product_pos <= '0;
      out_valid <= 1'b0;
      out_pos <= '0;
    end else begin
      operand_valid <= in_valid;
      operand_pos <= in_pos;
      product_valid <= operand_valid;
      product_pos <= operand_pos;
      out_valid <= product_valid;
      out_pos <= product_pos;
    end
  end

endmodule
