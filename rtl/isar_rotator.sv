// Phasor recursion and phase rotation on one shared complex multiplier.
module isar_rotator (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               gather_start,
  input  logic               target_enable,
  input  logic signed [15:0] phasor_start_re,
  input  logic signed [15:0] phasor_start_im,
  input  logic signed [15:0] phasor_step_re,
  input  logic signed [15:0] phasor_step_im,

  input  logic               sample_valid,
  input  logic [31:0]        sample,          // {I, Q}, held for two cycles

  output logic               line_write,
  output logic [31:0]        line_sample      // {I, Q}, valid with line_write
);

  // SCHEDULE
  // The multiplier takes P_k * S in the cycle that a sample arrives, so
  // that P_k+1 is ready for the next sample, and v_k * P_k one cycle later.
  logic second_cycle;      // step products ready, sample operands selected
  logic rotate_products;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
      rotate_products <= 1'b0;
    end else begin
      second_cycle <= sample_valid;
      rotate_products <= second_cycle;
    end
  end

  // PRODUCTS
  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [31:0] product_re_re;
  logic signed [31:0] product_im_im;
  logic signed [31:0] product_re_im;
  logic signed [31:0] product_im_re;

  assign operand_re = second_cycle ? sample[31:16] : phasor_step_re;
  assign operand_im = second_cycle ? sample[15:0] : phasor_step_im;

  always_ff @(posedge clk) begin
    product_re_re <= phasor_re * operand_re;
    product_im_im <= phasor_im * operand_im;
    product_re_im <= phasor_re * operand_im;
    product_im_re <= phasor_im * operand_re;
  end

  // SUMS
  logic signed [17:0] real_scaled;
  logic signed [17:0] imaginary_scaled;
  logic signed [15:0] real_result;
  logic signed [15:0] imaginary_result;

  assign real_scaled = 18'((33'(product_re_re) - 33'(product_im_im) + 33'sd16384) >>> 15);
  assign imaginary_scaled = 18'((33'(product_re_im) + 33'(product_im_re) + 33'sd16384) >>> 15);

  always_comb begin
    real_result = real_scaled[15:0];
    if (real_scaled > 18'sd32767) begin
      real_result = 16'sh7FFF;
    end else if (real_scaled < -18'sd32768) begin
      real_result = 16'sh8000;
    end
  end

  always_comb begin
    imaginary_result = imaginary_scaled[15:0];
    if (imaginary_scaled > 18'sd32767) begin
      imaginary_result = 16'sh7FFF;
    end else if (imaginary_scaled < -18'sd32768) begin
      imaginary_result = 16'sh8000;
    end
  end

  // PHASOR
  always_ff @(posedge clk) begin
    if (gather_start) begin
      phasor_re <= phasor_start_re;
      phasor_im <= phasor_start_im;
    end else if (second_cycle) begin
      phasor_re <= real_result;
      phasor_im <= imaginary_result;
    end
  end

  // LINE SAMPLE
  // A disabled target writes zeros, whatever its grid holds.
  assign line_write = rotate_products;
  assign line_sample = target_enable ? {real_result, imaginary_result} : 32'd0;

endmodule
