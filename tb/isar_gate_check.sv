`timescale 1ns / 1ps

// EDGE CHECK
module isar_gate_edge_check (
  input logic clk,
  input logic gated_clk
);

  realtime clock_rise = 0.0;
  realtime clock_fall = 0.0;
  bit      rise_seen = 1'b0;
  bit      fall_seen = 1'b0;
  longint  rises = 0;

  always @(posedge clk) begin
    clock_rise = $realtime;
    rise_seen = 1'b1;
  end

  always @(negedge clk) begin
    clock_fall = $realtime;
    fall_seen = 1'b1;
  end

  // The stamp of an edge of clk in this same time step may not be written yet. A stamp
  // that is not older than the opposite edge's therefore marks an edge of clk in an earlier
  // step, and a gated edge after it lies inside that phase.
  always @(posedge gated_clk) begin
    rises++;
    if (clk !== 1'b1)
      $error("%m: gated clock rose while clk is %b", clk);
    else if (rise_seen && clock_rise != $realtime && (!fall_seen || clock_rise > clock_fall))
      $error("%m: gated clock rose %0.3f ns after the rising edge of clk", $realtime - clock_rise);
  end

  always @(negedge gated_clk) begin
    if (clk !== 1'b0)
      $error("%m: gated clock fell while clk is %b", clk);
    else if (fall_seen && clock_fall != $realtime && (!rise_seen || clock_fall > clock_rise))
      $error("%m: gated clock fell %0.3f ns after the falling edge of clk", $realtime - clock_fall);
  end

  final
    $display("GATE OPENED %m %0d", rises);

endmodule

// IDLE CHECK
// RUN_ON is the number of root edges after the last edge that sampled in_valid high at
// which the gated clock may still rise. Every check runs at the falling edge of clk, when
// the rising edge's stamps and counts are settled.
module isar_gate_idle_check #(
  parameter int RUN_ON = -1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic gated_clk
);

  longint edges = 0;
  longint active_edge = 0;
  longint rises = 0;
  longint rises_checked = 0;
  longint checked = 0;
  longint skipped = 0;
  longint longest = -1;
  bit     disturbed = 1'b0;

  initial begin
    if (RUN_ON < 0)
      $error("%m: no run-on count given");
  end

  always @(posedge clk)
    edges++;

  always @(posedge gated_clk)
    rises++;

  always @(negedge rst_n)
    disturbed = 1'b1;

  always @(posedge scan_en)
    disturbed = 1'b1;

  // A reset or scan enable anywhere in the last cycle restarts the window at the next edge,
  // which allows more rises than the reset term of the enable needs.
  always @(negedge clk) begin
    if (disturbed || rst_n !== 1'b1 || scan_en !== 1'b0) begin
      skipped++;
      active_edge = edges + 1;
    end else begin
      checked++;
      if (rises != rises_checked) begin
        if (edges - active_edge > longest)
          longest = edges - active_edge;
        if (edges - active_edge > RUN_ON)
          $error("%m: gated clock rose at root edge %0d, %0d edges after the last edge that sampled in_valid (at most %0d allowed)",
                 edges, edges - active_edge, RUN_ON);
      end
      if (in_valid !== 1'b0)
        active_edge = edges + 1;
    end
    rises_checked = rises;
    disturbed = 1'b0;
  end

  final
    $display("GATE IDLE %m longest %0d allowed %0d checked %0d skipped %0d", longest, RUN_ON, checked, skipped);

endmodule

// BINDINGS
bind isar_clock_gate isar_gate_edge_check u_edge_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);

// The IFFT keeps its clock for LATENCY + 1 edges after its last input sample.
bind isar_ifft isar_gate_idle_check #(
  .RUN_ON (LATENCY + 1)
) u_idle_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .in_valid  (in_valid),
  .gated_clk (gated_clk)
);

// The accumulator's clock runs while any of its four valid stages (fetch, wait, add, store)
// is set, so four edges after its last input sample.
bind isar_accumulator isar_gate_idle_check #(
  .RUN_ON (4)
) u_idle_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .in_valid  (in_valid),
  .gated_clk (gated_clk)
);
