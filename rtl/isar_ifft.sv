// Streaming radix-2^2 single-path delay-feedback inverse FFT, output in bit-reversed order.
module isar_ifft
  import isar_pkg::*;
#(
  localparam int POSITION_BITS = $clog2(LINE_POINTS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [31:0]              in_data,

  output logic                     out_valid,
  output logic [POSITION_BITS-1:0] out_pos,
  output logic [31:0]              out_data
);

  localparam int PAIRS = POSITION_BITS / 2;
  localparam int TWIDDLES = (POSITION_BITS - 1) / 2;
  localparam int LATENCY = LINE_POINTS - 1 + POSITION_BITS + 3 * TWIDDLES;
  localparam int ACTIVITY_BITS = $clog2(LATENCY + 2);

  if (LINE_POINTS != 32 && LINE_POINTS != 64) begin : g_size_check
    $fatal(1, "LINE_POINTS must be 32 or 64");
  end

  // CLOCK GATE
  // The pipeline runs for LATENCY + 1 cycles after its last input sample, so
  // that every sample leaves and the output valid drops before the clock stops.
  // It also runs during reset, so that the gated registers are cleared even
  // when the reset arrives without an edge of its own.
  logic                     gated_clk;
  logic                     clock_enable;
  logic                     resetting;
  logic [ACTIVITY_BITS-1:0] activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
      activity <= '0;
    end else begin
      resetting <= 1'b0;
      if (in_valid) begin
        activity <= ACTIVITY_BITS'(LATENCY + 1);
      end else if (activity != '0) begin
        activity <= activity - 1'b1;
      end
    end
  end

  assign clock_enable = in_valid || activity != '0 || resetting;

  isar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTER
  logic                     input_valid;
  logic [POSITION_BITS-1:0] input_pos;
  logic [31:0]              input_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pos <= '0;
    end else begin
      input_valid <= in_valid;
      if (input_valid) begin
        input_pos <= input_pos + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    input_data <= in_data;
  end

  logic                     stage_valid [PAIRS + 1];
  logic [POSITION_BITS-1:0] stage_pos [PAIRS + 1];
  logic [31:0]              stage_data [PAIRS + 1];

  assign stage_valid[0] = input_valid;
  assign stage_pos[0] = input_pos;
  assign stage_data[0] = input_data;

  // STAGE PAIRS
  // Pair p works on blocks of LINE_POINTS / 4^p. Only the first delay, the
  // longest, sits in the SRAM.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int LENGTH = LINE_POINTS >> (2 * p);

    logic                     middle_valid;
    logic [POSITION_BITS-1:0] middle_pos;
    logic [31:0]              middle_data;
    logic                     second_valid;
    logic [POSITION_BITS-1:0] second_pos;
    logic [31:0]              second_data;

    isar_ifft_butterfly #(
      .DELAY   (LENGTH / 2),
      .ROTATE  (1'b1),
      .USE_RAM (p == 0)
    ) u_first (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[p]),
      .in_pos    (stage_pos[p]),
      .in_data   (stage_data[p]),
      .out_valid (middle_valid),
      .out_pos   (middle_pos),
      .out_data  (middle_data)
    );

    isar_ifft_butterfly #(
      .DELAY   (LENGTH / 4),
      .ROTATE  (1'b0),
      .USE_RAM (1'b0)
    ) u_second (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (middle_valid),
      .in_pos    (middle_pos),
      .in_data   (middle_data),
      .out_valid (second_valid),
      .out_pos   (second_pos),
      .out_data  (second_data)
    );

    if (LENGTH > 4) begin : g_twiddle
      isar_ifft_twiddle #(
        .LENGTH (LENGTH)
      ) u_twiddle (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .in_valid  (second_valid),
        .in_pos    (second_pos),
        .in_data   (second_data),
        .out_valid (stage_valid[p + 1]),
        .out_pos   (stage_pos[p + 1]),
        .out_data  (stage_data[p + 1])
      );
    end else begin : g_last
      assign stage_valid[p + 1] = second_valid;
      assign stage_pos[p + 1] = second_pos;
      assign stage_data[p + 1] = second_data;
    end
  end

  // FINAL RADIX-2 STAGE
  if (POSITION_BITS % 2 == 1) begin : g_radix2
    isar_ifft_butterfly #(
      .DELAY   (1),
      .ROTATE  (1'b0),
      .USE_RAM (1'b0)
    ) u_final (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[PAIRS]),
      .in_pos    (stage_pos[PAIRS]),
      .in_data   (stage_data[PAIRS]),
      .out_valid (out_valid),
      .out_pos   (out_pos),
      .out_data  (out_data)
    );
  end else begin : g_no_radix2
    assign out_valid = stage_valid[PAIRS];
    assign out_pos = stage_pos[PAIRS];
    assign out_data = stage_data[PAIRS];
  end

endmodule
