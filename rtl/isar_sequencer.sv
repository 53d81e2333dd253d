// Drains the four line receivers in target order into the IFFT.
module isar_sequencer
  import isar_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LINE_CREDITS + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0][COUNT_BITS-1:0] word_count,
  input  logic [3:0][31:0]           head_data,
  input  logic [3:0][10:0]           delay,
  output logic [3:0]                 pop,

  output logic                       sample_valid,
  output logic [31:0]                sample_data,

  input  logic                       frame_taken,
  output logic                       frame_ready,
  output logic [10:0]                frame_delay,
  output logic [1:0]                 frame_target,
  output logic [1:0]                 frame_window
);

  localparam int POSITION_BITS = $clog2(LINE_POINTS);
  localparam int GAP_CYCLES = 8;
  localparam int START_WORDS = (LINE_CREDITS < LINE_POINTS) ? LINE_CREDITS : LINE_POINTS;

  typedef enum logic [1:0] {
    WAITING,
    DRAINING,
    GAP
  } state_t;

  // DRAIN CONTROL
  state_t                   state;
  logic [1:0]               target;
  logic [1:0]               window;
  logic [POSITION_BITS-1:0] word;
  logic [2:0]               gap_count;
  logic                     target_ready;
  logic                     start;

  assign target_ready = word_count[target] >= COUNT_BITS'(START_WORDS);
  assign start = target_ready && (state == WAITING || (state == GAP && gap_count == 3'(GAP_CYCLES - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      target <= '0;
      window <= '0;
      word <= '0;
      gap_count <= '0;
    end else begin
      case (state)
        WAITING: begin
          if (start) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          word <= word + 1'b1;
          if (word == POSITION_BITS'(LINE_POINTS - 1)) begin
            state <= GAP;
            gap_count <= '0;
            target <= target + 1'b1;
            if (target == 2'd3) begin
              window <= (window == 2'd2) ? 2'd0 : window + 2'd1;
            end
          end
        end
        default: begin
          gap_count <= gap_count + 1'b1;
          if (start) begin
            state <= DRAINING;
          end else if (gap_count == 3'(GAP_CYCLES - 1)) begin
            state <= WAITING;
          end
        end
      endcase
    end
  end

  always_comb begin
    pop = '0;
    pop[target] = state == DRAINING;
  end

  // SAMPLE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= state == DRAINING;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= head_data[target];
  end

  // FRAME QUEUE
  // Two entries are enough because the accumulator takes a frame's entry
  // at its first output sample, well before the frame after next starts.
  logic [1:0][14:0] frame_entry;
  logic             frame_write_pointer;
  logic             frame_read_pointer;
  logic [1:0]       frame_count;

  always_ff @(posedge clk) begin
    if (start) begin
      frame_entry[frame_write_pointer] <= {delay[target], target, window};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write_pointer <= 1'b0;
      frame_read_pointer <= 1'b0;
      frame_count <= '0;
    end else begin
      if (start) begin
        frame_write_pointer <= ~frame_write_pointer;
      end
      if (frame_taken) begin
        frame_read_pointer <= ~frame_read_pointer;
      end
      if (start && !frame_taken) begin
        frame_count <= frame_count + 1'b1;
      end else if (!start && frame_taken) begin
        frame_count <= frame_count - 1'b1;
      end
    end
  end

  assign frame_ready = frame_count != '0;
  assign {frame_delay, frame_target, frame_window} = frame_entry[frame_read_pointer];

  // CHECKS
  a_line_not_dry: assert property (@(posedge clk) disable iff (!rst_n)
    state != DRAINING || word_count[target] != '0);

  a_frame_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !start || frame_taken || frame_count != 2'd2);

  a_frame_taken_known: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_taken || frame_ready);

endmodule
