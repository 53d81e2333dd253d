// Adds each range profile into its pulse's echo window at the target's delay.
module isar_accumulator
  import isar_pkg::*;
#(
  localparam int POSITION_BITS = $clog2(LINE_POINTS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [POSITION_BITS-1:0] in_pos,
  input  logic [31:0]              in_data,

  input  logic                     frame_ready,
  input  logic [10:0]              frame_delay,
  input  logic [1:0]               frame_target,
  input  logic [1:0]               frame_window,
  output logic                     frame_taken,

  output logic                     read_enable,
  output logic [1:0]               read_window,
  output logic [8:0]               read_address,
  input  logic [2:0][31:0]         window_data,

  output logic                     write_enable,
  output logic [1:0]               write_window,
  output logic [8:0]               write_address,
  output logic [31:0]              write_data
);

  // CLOCK GATE
  // The clock also runs during reset, so that the gated registers are cleared
  // even when the reset arrives without an edge of its own.
  logic gated_clk;
  logic clock_enable;
  logic resetting;
  logic fetch_valid;
  logic wait_valid;
  logic add_valid;
  logic store_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  assign clock_enable = in_valid || fetch_valid || wait_valid || add_valid || store_valid || resetting;

  isar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FRAME DESCRIPTOR
  // The first sample of a frame takes the queue entry, and later samples
  // use the copy held here.
  logic        first_sample;
  logic [10:0] held_delay;
  logic [1:0]  held_target;
  logic [1:0]  held_window;
  logic [10:0] sample_delay;
  logic [1:0]  sample_window;

  assign first_sample = in_valid && in_pos == '0;
  assign frame_taken = first_sample;
  assign sample_delay = first_sample ? frame_delay : held_delay;
  assign sample_window = first_sample ? frame_window : held_window;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_delay <= '0;
      held_target <= 2'd3;
      held_window <= '0;
    end else if (first_sample) begin
      held_delay <= frame_delay;
      held_target <= frame_target;
      held_window <= frame_window;
    end
  end

  // BIN ADDRESS AND SIGN
  // Output position p carries bin n = bitrev(p). Odd bins are negated
  // because the line is centred on t = 0.
  logic [POSITION_BITS-1:0] bin;
  logic signed [11:0]       address;
  logic                     in_window;
  logic signed [15:0]       sample_re;
  logic signed [15:0]       sample_im;
  logic signed [15:0]       negated_re;
  logic signed [15:0]       negated_im;
  logic                     odd_bin;

  always_comb begin
    for (int i = 0; i < POSITION_BITS; i++) begin
      bin[i] = in_pos[POSITION_BITS - 1 - i];
    end
  end

  assign address = 12'(signed'(sample_delay)) + 12'(bin);
  assign in_window = address[11:9] == 3'b000;
  assign {sample_re, sample_im} = in_data;
  assign negated_re = (sample_re == -16'sd32768) ? 16'sd32767 : -sample_re;
  assign negated_im = (sample_im == -16'sd32768) ? 16'sd32767 : -sample_im;
  assign odd_bin = bin[0];

  // READ REQUEST
  logic [31:0] fetch_profile;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= in_valid && in_window;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= address[8:0];
    read_window <= sample_window;
    fetch_profile <= odd_bin ? {negated_re, negated_im} : in_data;
  end

  assign read_enable = fetch_valid;

  // SRAM ACCESS
  // The window manager registers the macro output one cycle after the read.
  logic [8:0]  wait_address;
  logic [1:0]  wait_window;
  logic [31:0] wait_profile;
  logic [8:0]  add_address;
  logic [1:0]  add_window;
  logic [31:0] add_profile;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      wait_valid <= fetch_valid;
      add_valid <= wait_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wait_address <= read_address;
    wait_window <= read_window;
    wait_profile <= fetch_profile;
    add_address <= wait_address;
    add_window <= wait_window;
    add_profile <= wait_profile;
  end

  // SATURATING ADD
  logic signed [15:0] window_re;
  logic signed [15:0] window_im;
  logic signed [15:0] profile_re;
  logic signed [15:0] profile_im;
  logic signed [16:0] total_re;
  logic signed [16:0] total_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign {window_re, window_im} = window_data[add_window];
  assign {profile_re, profile_im} = add_profile;
  assign total_re = 17'(window_re) + 17'(profile_re);
  assign total_im = 17'(window_im) + 17'(profile_im);
  assign result_re = (total_re[16] != total_re[15]) ? {total_re[16], {15{~total_re[16]}}} : total_re[15:0];
  assign result_im = (total_im[16] != total_im[15]) ? {total_im[16], {15{~total_im[16]}}} : total_im[15:0];

  // WRITE BACK
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= add_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= add_address;
    write_window <= add_window;
    write_data <= {result_re, result_im};
  end

  assign write_enable = store_valid;

  // CHECKS
  // A read must never pass a write to the same address that is still in the
  // pipeline. The sequencer's gap between lines guarantees this.
  a_read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_valid || !(wait_valid && wait_window == read_window && wait_address == read_address)
                 && !(add_valid && add_window == read_window && add_address == read_address)
                 && !(store_valid && write_window == read_window && write_address == read_address));

  a_frame_known: assert property (@(posedge clk) disable iff (!rst_n)
    !first_sample || frame_ready);

  a_target_order: assert property (@(posedge clk) disable iff (!rst_n)
    !first_sample || frame_target == held_target + 2'd1);

endmodule
