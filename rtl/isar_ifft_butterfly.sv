// Single-path delay-feedback radix-2 stage of the inverse FFT.
module isar_ifft_butterfly
  import isar_pkg::*;
#(
  parameter  int DELAY = 1,           // butterfly span and delay length
  parameter  bit ROTATE = 1'b0,       // multiply the last quarter of each block by +j
  parameter  bit USE_RAM = 1'b0,      // hold the delay in the two-port SRAM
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

  localparam int HALF_BIT = $clog2(DELAY);

  // POSITION OF THE DELAYED SAMPLE
  logic [DELAY-1:0]         valid_line;
  logic                     delayed_valid;
  logic [POSITION_BITS-1:0] delayed_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      delayed_pos <= '0;
    end else begin
      valid_line[0] <= in_valid;
      for (int i = 1; i < DELAY; i++) begin
        valid_line[i] <= valid_line[i - 1];
      end
      if (delayed_valid) begin
        delayed_pos <= delayed_pos + 1'b1;
      end
    end
  end

  assign delayed_valid = valid_line[DELAY - 1];

  // BUTTERFLY
  logic [31:0]        delay_in;
  logic [31:0]        delay_out;
  logic               second_half;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [17:0] difference_re_wide;
  logic signed [17:0] difference_im_wide;

  assign second_half = in_valid && in_pos[HALF_BIT];
  assign {a_re, a_im} = delay_out;
  assign {b_re, b_im} = in_data;

  // The halved sum always fits 16 bits. The halved difference reaches
  // +32768 in one case (32767 minus -32768), which saturates to 32767.
  assign sum_re = 16'((17'(a_re) + 17'(b_re) + 17'sd1) >>> 1);
  assign sum_im = 16'((17'(a_im) + 17'(b_im) + 17'sd1) >>> 1);
  assign difference_re_wide = (18'(a_re) - 18'(b_re) + 18'sd1) >>> 1;
  assign difference_im_wide = (18'(a_im) - 18'(b_im) + 18'sd1) >>> 1;
  assign difference_re = (difference_re_wide > 18'sd32767) ? 16'sd32767 : difference_re_wide[15:0];
  assign difference_im = (difference_im_wide > 18'sd32767) ? 16'sd32767 : difference_im_wide[15:0];

  assign delay_in = second_half ? {difference_re, difference_im} : in_data;

  // TRIVIAL ROTATION
  logic [31:0] feedback;

  if (ROTATE) begin : g_rotate
    logic               rotate;
    logic signed [15:0] negated_im;

    assign rotate = delayed_pos[HALF_BIT] && delayed_pos[HALF_BIT - 1];
    assign negated_im = (a_im == -16'sd32768) ? 16'sd32767 : -a_im;
    assign feedback = rotate ? {negated_im, a_re} : delay_out;
  end else begin : g_pass
    assign feedback = delay_out;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos <= '0;
    end else begin
      out_valid <= delayed_valid;
      out_pos <= delayed_pos;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= second_half ? {sum_re, sum_im} : feedback;
  end

  // DELAY
  if (USE_RAM) begin : g_ram_delay
    // The SRAM adds an input register and a read-data register, so the read
    // address runs three places ahead of the write address. The two never
    // meet in one cycle.
    localparam int ADDRESS_BITS = $clog2(DELAY);

    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [31:0]             write_data;
    logic [31:0]             read_data;
    logic [31:0]             read_register;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= ADDRESS_BITS'(3);
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      write_data <= delay_in;
      read_register <= read_data;
    end

    isar_sram_2p256x32 u_delay_ram (
      .clk           (clk),
      .read_enable   (1'b1),
      .read_address  (8'(read_address)),
      .read_data     (read_data),
      .write_enable  (1'b1),
      .write_address (8'(write_address)),
      .write_data    (write_data)
    );

    assign delay_out = read_register;

    a_ram_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
      read_address != write_address);
  end else begin : g_flop_delay
    logic [31:0] shift [DELAY];

    always_ff @(posedge clk) begin
      shift[0] <= delay_in;
      for (int i = 1; i < DELAY; i++) begin
        shift[i] <= shift[i - 1];
      end
    end

    assign delay_out = shift[DELAY - 1];
  end

endmodule
