// Sizes shared by the partition and the top.
package isar_pkg;

  localparam int LINE_POINTS = 32;    // line length N, 32 or 64
  localparam int GRID_X = 64;
  localparam int GRID_Y = 32;
  localparam int CFG_CREDITS = 8;     // partition receive buffer depth
  localparam int LINE_CREDITS = 8;    // top line receiver depth
  localparam int WINDOW_SAMPLES = 512;
  localparam int ECHO_LATENCY = 1024; // crossing to first echo sample
  localparam int MARK_DELAY = 2;      // crossing to echo_mark
  localparam int PULSE_SPACING = 512; // least cycles between descriptors

endpackage
