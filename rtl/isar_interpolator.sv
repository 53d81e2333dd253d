// Bilinear interpolator: two row lerps in fx, then one column lerp in fy.
module isar_interpolator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              data_valid,
  input  logic              data_phase,   // 0 row iy, 1 row iy+1
  input  logic              data_swap,
  input  logic [1:0][31:0]  bank_data,
  input  logic [14:0]       fraction_x,
  input  logic [14:0]       fraction_y,

  output logic              sample_valid,
  output logic [31:0]       sample        // {I, Q}
);

  // STAGE VALIDS
  logic row_difference_valid;
  logic row_product_valid;
  logic row_valid;
  logic row_difference_phase;
  logic row_product_phase;
  logic row_phase;
  logic column_difference_valid;
  logic column_product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_difference_valid <= 1'b0;
      row_product_valid <= 1'b0;
      row_valid <= 1'b0;
      column_difference_valid <= 1'b0;
      column_product_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      row_difference_valid <= data_valid;
      row_product_valid <= row_difference_valid;
      row_valid <= row_product_valid;
      column_difference_valid <= row_valid && row_phase;
      column_product_valid <= column_difference_valid;
      sample_valid <= column_product_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_difference_phase <= data_phase;
    row_product_phase <= row_difference_phase;
    row_phase <= row_product_phase;
  end

  // LEFT AND RIGHT SAMPLES
  logic [31:0] left;
  logic [31:0] right;

  assign left = data_swap ? bank_data[1] : bank_data[0];
  assign right = data_swap ? bank_data[0] : bank_data[1];

  // I at [31:16], Q at [15:0]
  for (genvar c = 0; c < 2; c++) begin : g_component
    // Row difference
    logic signed [15:0] left_value;
    logic signed [15:0] right_value;
    logic signed [15:0] row_base;
    logic signed [16:0] row_difference;

    assign left_value = left[16*c +: 16];
    assign right_value = right[16*c +: 16];

    always_ff @(posedge clk) begin
      row_base <= left_value;
      row_difference <= 17'(right_value) - 17'(left_value);
    end

    // Row product
    logic signed [15:0] row_product_base;
    logic signed [31:0] row_product;

    always_ff @(posedge clk) begin
      row_product_base <= row_base;
      row_product <= $signed({1'b0, fraction_x}) * row_difference;
    end

    // Row result
    logic signed [15:0] row_step;
    logic signed [15:0] row_result;
    logic signed [15:0] row_first;    // r0, held for the column step

    // The lerp stays between its end points, so 16 bits hold every sum.
    assign row_step = 16'((33'(row_product) + 33'sd16384) >>> 15);

    always_ff @(posedge clk) begin
      row_result <= row_product_base + row_step;
    end

    always_ff @(posedge clk) begin
      if (row_valid && !row_phase) begin
        row_first <= row_result;
      end
    end

    // Column difference
    logic signed [16:0] column_difference;

    always_ff @(posedge clk) begin
      column_difference <= 17'(row_result) - 17'(row_first);
    end

    // Column product
    logic signed [15:0] column_product_base;
    logic signed [31:0] column_product;

    // row_first still holds r0 of this point in the product cycle.
    always_ff @(posedge clk) begin
      column_product_base <= row_first;
      column_product <= $signed({1'b0, fraction_y}) * column_difference;
    end

    // Column result
    logic signed [15:0] column_step;
    logic signed [15:0] sample_value;

    assign column_step = 16'((33'(column_product) + 33'sd16384) >>> 15);

    always_ff @(posedge clk) begin
      if (column_product_valid) begin
        sample_value <= column_product_base + column_step;
      end
    end

    assign sample[16*c +: 16] = sample_value;
  end

endmodule
