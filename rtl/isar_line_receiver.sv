// Credit receiver for one partition's line link.
module isar_line_receiver
  import isar_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LINE_CREDITS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  line_valid,
  input  logic                  line_first,
  input  logic [31:0]           line_data,
  input  logic [10:0]           line_delay,
  output logic                  line_credit,

  input  logic                  pop,
  output logic [31:0]           head_data,
  output logic [COUNT_BITS-1:0] word_count,
  output logic [10:0]           delay
);

  localparam int POINTER_BITS = $clog2(LINE_CREDITS);

  // PORT REGISTERS
  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= line_data;
  end

  // The delay register is loaded only by a first word, so it holds the
  // line's delay until the next line starts. The next first word can only
  // arrive after this line's first word has been popped.
  always_ff @(posedge clk) begin
    if (line_valid && line_first) begin
      delay <= line_delay;
    end
  end

  // BUFFER
  logic [31:0]             buffer [LINE_CREDITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      buffer[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (port_valid && !pop) begin
        word_count <= word_count + 1'b1;
      end else if (!port_valid && pop) begin
        word_count <= word_count - 1'b1;
      end
    end
  end

  assign head_data = buffer[read_pointer];

  // CREDIT RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_credit <= 1'b0;
    end else begin
      line_credit <= pop;
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !port_valid || pop || word_count < COUNT_BITS'(LINE_CREDITS));

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !pop || word_count != '0);

endmodule
