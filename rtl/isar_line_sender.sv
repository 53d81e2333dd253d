// Line link sender with its credit counter and port registers.
module isar_line_sender
  import isar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_write,      // one sample entered the line buffer
  input  logic [10:0] pulse_delay,
  input  logic [31:0] buffer_data,
  output logic        buffer_read,
  output logic        line_complete,
  output logic        sender_idle,

  output logic        line_valid,
  output logic        line_first,
  output logic [31:0] line_data,
  output logic [10:0] line_delay,
  input  logic        line_credit
);

  localparam int INDEX_BITS = $clog2(LINE_POINTS);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int CREDIT_BITS = $clog2(LINE_CREDITS) + 1;

  // CREDIT PORT REGISTER
  logic credit_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= line_credit;
    end
  end

  // LINE COUNTS
  logic [INDEX_BITS-1:0] written;
  logic [COUNT_BITS-1:0] remaining;
  logic                  last_write;

  assign last_write = line_write && written == INDEX_BITS'(LINE_POINTS - 1);

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_available;
  logic                   send;

  assign credits_available = credits + CREDIT_BITS'(credit_in);
  assign send = remaining != '0 && credits_available != '0;
  assign buffer_read = send;
  assign sender_idle = written == '0 && remaining == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      remaining <= '0;
      credits <= CREDIT_BITS'(LINE_CREDITS);
      line_complete <= 1'b0;
    end else begin
      line_complete <= last_write;
      credits <= credits_available - CREDIT_BITS'(send);
      if (last_write) begin
        written <= '0;
        remaining <= COUNT_BITS'(LINE_POINTS);
      end else begin
        if (line_write) begin
          written <= written + 1'b1;
        end
        if (send) begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  // LINE PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_delay <= '0;
    end else begin
      line_valid <= send;
      line_first <= send && remaining == COUNT_BITS'(LINE_POINTS);
      if (last_write) begin
        line_delay <= pulse_delay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      line_data <= buffer_data;
    end
  end

endmodule
