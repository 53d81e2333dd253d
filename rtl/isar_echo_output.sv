// Port registers of the echo interface.
module isar_echo_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mark,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [31:0] sample_data,

  output logic        echo_mark,
  output logic        echo_valid,
  output logic        echo_start,
  output logic [31:0] echo_data
);

  // Data is forced to zero between echoes so that the port never shows
  // a stale window word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_mark <= 1'b0;
      echo_valid <= 1'b0;
      echo_start <= 1'b0;
      echo_data <= '0;
    end else begin
      echo_mark <= mark;
      echo_valid <= sample_valid;
      echo_start <= sample_start;
      echo_data <= sample_valid ? sample_data : 32'd0;
    end
  end

endmodule
