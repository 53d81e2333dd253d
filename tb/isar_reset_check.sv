`timescale 1ns / 1ps

// DOMAIN CHECK
// The watched registers belong to the domain of clk. They may change in the time step of a
// rising edge of clk, and while this domain's own reset pin is low. A reset of the other
// domain alone must reach them at an edge of clk. Test mode passes the raw pins, so changes
// are not judged while test_mode is high.
module isar_domain_check #(
  parameter int WIDTH = 512
) (
  input logic             clk,
  input logic             own_rst_n,
  input logic             other_rst_n,
  input logic             test_mode,
  input logic [WIDTH-1:0] watched
);

  realtime clock_rise = -1.0;
  realtime clock_fall = -1.0;
  longint  at_edges = 0;
  longint  in_reset = 0;
  longint  skipped = 0;
  longint  other_resets = 0;

  always @(posedge clk)
    clock_rise = $realtime;

  always @(negedge clk)
    clock_fall = $realtime;

  always @(negedge other_rst_n) begin
    if (test_mode === 1'b0 && own_rst_n === 1'b1)
      other_resets++;
  end

  // The stamp of a rising edge in this same time step may not be written yet. A stamp that is
  // not newer than the falling edge's therefore marks an edge of clk now.
  always @(watched) begin
    if (test_mode !== 1'b0)
      skipped++;
    else if (clk === 1'b1 && (clock_rise == $realtime || clock_rise <= clock_fall))
      at_edges++;
    else if (own_rst_n !== 1'b1)
      in_reset++;
    else
      $error("%m: a watched register changed %0.3f ns after the rising edge of its clock, between two edges (clock %b)",
             $realtime - clock_rise, clk);
  end

  final
    $display("RESET CHECK %m at_edges %0d in_reset %0d skipped %0d other_resets %0d",
             at_edges, in_reset, skipped, other_resets);

endmodule

// BINDINGS
// link domain
bind isar_echo isar_domain_check u_link_fifo_link_check (
  .clk         (link_clk),
  .own_rst_n   (link_rst_n),
  .other_rst_n (core_rst_n),
  .test_mode   (test_mode),
  .watched     ({u_link_fifo.link_ready, u_link_fifo.inside_packet, u_link_fifo.packet_open,
                 u_link_fifo.core_side_up, u_link_fifo.write_bin, u_link_fifo.write_gray,
                 u_link_fifo.read_gray_link})
);

bind isar_echo isar_domain_check u_reply_fifo_link_check (
  .clk         (link_clk),
  .own_rst_n   (link_rst_n),
  .other_rst_n (core_rst_n),
  .test_mode   (test_mode),
  .watched     ({u_reply_fifo.read_bin, u_reply_fifo.read_gray, u_reply_fifo.write_gray_link,
                 u_reply_fifo.second_word, u_reply_fifo.reply_valid, u_reply_fifo.reply_last,
                 u_reply_fifo.reply_data})
);

// core domain
bind isar_echo isar_domain_check u_link_fifo_core_check (
  .clk         (core_clk),
  .own_rst_n   (core_rst_n),
  .other_rst_n (link_rst_n),
  .test_mode   (test_mode),
  .watched     ({u_link_fifo.read_bin, u_link_fifo.read_gray, u_link_fifo.write_gray_core,
                 u_link_fifo.core_side_running})
);

bind isar_echo isar_domain_check u_reply_fifo_core_check (
  .clk         (core_clk),
  .own_rst_n   (core_rst_n),
  .other_rst_n (link_rst_n),
  .test_mode   (test_mode),
  .watched     ({u_reply_fifo.write_bin, u_reply_fifo.write_gray, u_reply_fifo.read_gray_core})
);

bind isar_echo isar_domain_check u_intake_check (
  .clk         (core_clk),
  .own_rst_n   (core_rst_n),
  .other_rst_n (link_rst_n),
  .test_mode   (test_mode),
  .watched     ({u_intake.state, u_intake.header, u_intake.remaining, u_intake.index,
                 u_intake.spacing, u_intake.pulse_count, u_intake.error_count, u_intake.error_seen,
                 u_intake.target_enable, u_intake.late_count, u_intake.late_counted,
                 u_intake.late_step, u_intake.pulse_take})
);

bind isar_echo isar_domain_check u_cfg_check (
  .clk         (core_clk),
  .own_rst_n   (core_rst_n),
  .other_rst_n (link_rst_n),
  .test_mode   (test_mode),
  .watched     ({cfg_valid, cfg_start, cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3],
                 cfg_data[0], cfg_data[1], cfg_data[2], cfg_data[3],
                 g_cfg[0].u_cfg_sender.credits, g_cfg[1].u_cfg_sender.credits,
                 g_cfg[2].u_cfg_sender.credits, g_cfg[3].u_cfg_sender.credits})
);
