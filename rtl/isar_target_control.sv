// Pulse sequence of one target: CORDIC runs, gather and hold release.
module isar_target_control (
  input  logic clk,
  input  logic rst_n,

  input  logic pulse_request,   // pulse start word applied
  input  logic cordic_done,
  input  logic sender_idle,     // previous line has left the buffer
  input  logic line_complete,

  output logic cordic_start,
  output logic gather_start,
  output logic hold_release
);

  typedef enum logic [1:0] {
    IDLE,
    CORDIC,
    WAIT_SENDER,
    GATHER
  } state_t;

  state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cordic_start <= 1'b0;
      gather_start <= 1'b0;
      hold_release <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      gather_start <= 1'b0;
      hold_release <= 1'b0;
      case (state)
        IDLE: begin
          if (pulse_request) begin
            cordic_start <= 1'b1;
            state <= CORDIC;
          end
        end
        CORDIC: begin
          if (cordic_done) begin
            state <= WAIT_SENDER;
          end
        end
        WAIT_SENDER: begin
          if (sender_idle) begin
            gather_start <= 1'b1;
            state <= GATHER;
          end
        end
        default: begin
          if (line_complete) begin
            hold_release <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
