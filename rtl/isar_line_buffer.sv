// Line buffer: a clock-gated shift register, filled and emptied in line order.
module isar_line_buffer
  import isar_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        read,
  output logic [31:0] read_data      // oldest sample
);

  // Writes and reads never meet: a gather starts only once the previous line
  // has left, and the line is sent only once complete. Both shift the whole
  // buffer, so it needs no address decode and no read mux.
  logic        buffer_clk;
  logic [31:0] stage [LINE_POINTS];

  isar_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || read),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    stage[0] <= write_data;
    for (int i = 1; i < LINE_POINTS; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign read_data = stage[LINE_POINTS-1];

endmodule
