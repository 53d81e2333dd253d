Release 1.4 change: the compact top
===================================

Release 1.4 is a derivative of the top in a smaller outline, at most
8.3 mm2 of die against the 11.71 mm2 of releases 1.0 to 1.3. It keeps the
function of release 1.3 (the 1.0 RTL with the 1.1 and 1.3 patches), the
partition of release 1.2 (its routed database and views, placed four
times) and every limit of the top but its outline. The 2:1 outline of
the top is replaced, for this derivative only, by a ceiling of 8.3 mm2 of
die (signoff/isar_echo_compact.limits.toml), because at the width of four
partitions a 2:1 die is 11.71 mm2. Only the outline, and with it the
places of the top's macros, pins, cells and wires, changes. The 2:1 top of
1.0 to 1.3 stays as it is, and its layouts are rebuilt byte-equal.

This plan derives the outline from what the top holds, before any layout
script is written. Every figure in it is an estimate from the named
source; the layout runs give the measured ones (runs/compact_1.4.rst).

What the top holds
------------------

Figures from the sign-off of ``isar_echo-metal`` (release 1.3) in the
``make signoff`` run of 5230a38:

========================================  ===========================
item                                      1.3 top
========================================  ===========================
placed standard cells (tree, repair,      32,595 cells, 547,615 um2
scan, spares and diodes included)
three window SRAMs, 2P 512x32             685.49 x 219.77 um each
IFFT delay SRAM, 2P 256x32                702.83 x 136.97 um
SRAM area                                 548,222 um2
partition die (1.2)                       1,175.52 x 1,171.80 um
partition signal pins                     108 each, all on the south
                                          edge, Metal4
top ports                                 link 35 and reply 35 (west),
                                          echo 35 (east), 32 scan in,
                                          32 scan out, 6 clock, reset
                                          and test (south)
========================================  ===========================

In 1.3 the strip under the partitions is 4,821.6 x 1,232.28 um (5.94 mm2),
and the cells and SRAMs take 18% of it. The lower half of the strip holds
almost nothing but the SRAM stack (runs/isar_echo_metal_final.png).

The outline
-----------

Width
~~~~~

The four partitions stand in one row along the north edge, R0, as in 1.3:
four dies of 1,175.52 um, three channels of 39.84 um and two margins of
9.6 um give 4,840.8 um. The channels carry nothing but the grid, since no
partition has a pin on its west, east or north edge, but narrower channels
would save under 2% of the die, and 39.84 um keeps the partition row of
1.3 and its checks.

Two rows of two partitions, the north row mirrored (MX) so that both rows'
pin edges face a strip between them, would be 2,410.1 um wide (two dies,
one channel, two margins) and 2,343.6 um of partitions high. The SRAM row
of 2,819 um (below) no longer fits across it, so the strip would need two
rows of SRAMs, and with the same cells at the same density (below) a
strip of about 760 um: (0.65 + 0.5476 / 0.46) / 2.41 mm. That die is about
2,410 x 3,120 um, 7.5 mm2, within 3% of the single row's, for mirrored
partitions with new views and checks, links that cross between two rows of
pins, and an outline near 1:1.3. The single row stays.

Height of the strip
~~~~~~~~~~~~~~~~~~~

The ceiling of 8.3 mm2 at 4,840.8 um allows a die 1,714.6 um high, which
leaves a strip of at most 527 um. The strip must hold:

1. The four SRAMs. Their pins are all on one long edge, so they lie
   horizontally (R0 or MX only, since their supply pins are upright Metal4
   and must cross the Metal5 stripes of the macro grid). The 2:1 top
   stacked them as two facing pairs, 20 + 219.77 + 60 + 219.77 + 20 +
   219.77 + 60 + 136.97 um high, about 960 um: far too high. Two facing
   pairs side by side need 20 + 219.77 + 60 + 219.77 + 20 = 540 um, over
   the 527 um. One row of four along the south edge, MX so that every pin
   edge faces north to the logic, needs 10 + 219.77 + 10 = 240 um of
   height and 3 x 685.49 + 702.83 + 3 x 20 = 2,819 um of width.
2. The cells: 547,615 um2 in 1.3, a figure that already holds the tree,
   repair, scan, port buffers, partition diodes and 1.2 spares. The
   placement density of the top is 0.55, so the free strip must be well
   above 547,615 / 0.55 = 996,000 um2, and the logic clusters at the west
   end (link and intake) and round the SRAMs (IFFT, windows, echo output).
   A mean of 46% over the free strip leaves about a sixth of headroom
   under the density for the clusters.
3. Routing: the partition links (4 x 108 pins), the line links to the
   IFFT and the configuration links from the intake run east and west
   along the strip. About 400 nets cross any north-south cut of the strip.
   Metal3 and Metal5 run east and west at a pitch of 0.42 um, 238 tracks
   in 100 um on each. After the global-route adjustments (0.5 on Metal3,
   0.15 on Metal5) a band 100 um high keeps 119 + 202 = 321 tracks, so the
   through nets need about 125 um. West of the SRAM row the strip gives
   390 um. Over the row the band between the SRAM keep-out and the
   partitions' keep-out is about 150 um (450 tracks), and it also holds
   the IFFT, accumulator and window logic and the SRAMs' pin escapes, so
   it is the tightest part of the strip. Metal5 over the SRAMs is shared
   with the macro grid's stripes (2 um at a pitch of 20 um).
4. The partitions' keep-out: 10 um under their south edges.

With the SRAM row (about 2,900 x 250 um with halos, 0.70 mm2), the keep-out
under the partitions (0.05 mm2) and 0.55 mm2 of cells at 46%, the strip is

   (0.70 + 0.05 + 0.5476 / 0.46) / 4.8216 mm = 402 um.

In rows of 3.78 um: the core is 416 rows high (1,572.48 um), of which the
partitions take 1,171.8 um from the north edge, which leaves a strip of
400.68 um. With the margins of 1.3 (9.6 um east and west, 7.56 um north
and south) the die is 4,840.8 x 1,587.6 um, 7,685,254 um2: 34.4% less than
1.3, and 7.4% under the ceiling. The core is (9.6, 7.56) to
(4,831.2, 1,580.04).

The 416 rows give 46.3% of the free strip, against 46% in the formula.
A lower strip is limited by the cells' density and by the band over the
SRAM row:

===========  ==============  ======================
strip (um)   mean density    band over the SRAMs
===========  ==============  ======================
400.7        46.3%           about 150 um
390.7        48.3%           about 140 um
380.7        50.5%           about 130 um
360.0        56%             about 110 um
===========  ==============  ======================

At 360 um the mean is above the placement density of 0.55, and the band is
under the 125 um that the through nets need. If the first outline does not place and route, the next one is
derived from what limited it (congestion map, overflow, worst paths).

The own goal of ``isar_echo_compact`` pins the planned outline:
7,685,254 um2 within 1% (7,608,401 to 7,762,107 um2), under the locked
ceiling of 8,300,000 um2.

Macro placement
---------------

The four SRAMs stand in one row along the south edge of the core, MX, with
their pin edges facing north, one keep-out (10 um) above the core's south
edge and 40 um
from its east edge, 20 um apart (twice the 10 um keep-out). From west to
east: the IFFT delay memory, then windows 0, 1 and 2, so that the three
windows, which the accumulator reads, adds to and writes back, stand side
by side at the east end by the echo pins, and the delay memory lies
nearest the IFFT's line receivers. The row spans about x = 1,972 to
4,791 um and y = 15.1 to 234.9 um (on the row grid). Each SRAM keeps a
hard keep-out of 10 um. The first trial stood the row 20 um above the
core's edge, as the stack of 1.3 did; lowering it by 10 um widened the
band over it (runs/compact_1.4.rst).

The cells then find three areas: the full strip west of the row (about
1,950 x 390 um, link FIFOs, intake, sequencer, line receivers), a band of
about 140 um over the row (IFFT, accumulator, window manager, echo output)
and the space between.

Pins
----

Pin sides stay those of 1.3: descriptors and replies on the west edge,
echo on the east edge, clock, reset, test and scan on the south edge, all
within the strip:

- West: ``link_*`` centred 280 um and ``reply_*`` centred 130 um above the
  die's south edge.
- East: ``echo_*`` centred 330 um, above the SRAM row and its keep-out
  (which ends at 257 um) and below the partitions' keep-out (398 um).
- South: west of the SRAM row only, since a pin under the row would have
  to route round it: ``link_rst_n`` and ``link_clk`` at 300 um, scan 0 to 5
  (partition 0) at 600 um, scan 6 to 11 (partition 1) at 1,000 um,
  ``core_rst_n``, ``core_clk``, ``test_mode`` and ``scan_en`` at 1,300 um,
  the top's chains 24 to 31 at 1,550 um, scan 12 to 17 (partition 2) at
  1,750 um and scan 18 to 23 (partition 3) at 1,900 um.

Pins are Metal3 on the west and east edges and Metal4 on the south edge at
a pitch of six tracks, as in 1.3.

Power grid and IR drop
----------------------

The grid is that of 1.3 (plan.rst, Power grid): TopMetal2 straps east and
west over the whole die at a pitch of 40 um, fed at both ends, TopMetal1
straps over the strip, the partitions joined from TopMetal2, and a Metal5
macro grid over the four SRAMs. The straps keep their length (4,840.8 um);
there are 1,587.6 / 40 = 39 pairs instead of 60.

The sign-off holds every TopMetal2 strap at the ideal supply along its
whole length (integration.rst, Supplies and power), so its figure (0.085%
in 1.3) is the drop below the straps, which depends on the local current
density and the grid under it and is expected about as in 1.3. The drop
along the straps is a hand estimate on top of it. The top's own cells and
SRAMs draw about 70.3 - 4 x 11.6 = 23.9 mW (19.9 mA at 1.2 V, typical
corner, an estimate), which now lies under about 10 strap pairs over the
strip instead of about 31: about 2.0 mA a strap. A strap of 7.0 ohm fed at
both ends with that current spread along it drops about
2.0 mA x 7.0 ohm / 8 = 1.75 mV, 0.15%. The straps over the partitions carry
about 1.3 mA each, as in 1.3. Both together stay far within the 1.5% of
the top.

Clock
-----

``core_clk`` enters at 1,300 um on the south edge, west of the SRAM row
and under the partition row's west half; ``link_clk`` at 300 um. The tree
is built as in 1.3: clusters of at most 8 sinks, buffers at most 400 um
apart, the partitions' clock pins as sinks with the insertion that their
1.2 views give, a skew bound of 0.1 ns, port budgets moved to the mean
arrival of the registers after the tree, and the link tree delayed at its
root to the core tree's mean arrival. In 1.3 the core tree was 21 levels
and about 3.0 ns deep at the slow corner, set by the partitions' own
latency; the compact top's wires are shorter north to south, so the tree
is expected within 0.2 ns of it. The port registers (link and reply west,
echo east) lie at the two ends of the strip as in 1.3, so their skew is
expected within the tree's bound as in 1.3 (sign-off reports it).

Scan
----

The chains are those of 1.3: 6 in each partition, straight through to
their ports, 7 in the top's core domain (``scan_in[30:24]``) and 1 in its
link domain (``scan_in[31]``), stitched by placement after a first global
placement, at most 800 flops a chain.

Each partition's scan pins lie 1,084 to 1,116 um from its west edge, at
the east end of its south edge. With the top's pin groups west of the SRAM
row, the scan nets run (Manhattan, pin to pin) about 0.9 mm for partition
0, 1.7 mm for partition 1, 2.2 mm for partition 2 and 3.3 mm for partition
3, against 1.4 to 2.1 mm in 1.3. In shift mode the period is 40 ns. In
functional mode the scan pins have 2.0 ns outside the top, and the top's
wire and the partition's own input path share the rest of the cycle; the
partition's scan ports had +4.19 ns (scan_in) and +3.78 ns (scan_out) of
their own in 1.0, so about 1.2 to 1.5 ns of buffered wire for partition 3
fits. Partition 0's nets get about 0.5 mm shorter, which takes roughly
0.1 ns from the hold slack of its scan_in paths at the fast corner
(+0.068 ns inside the partition in 1.3). The hold repair and the hold ECO
time those ports like every other path, and the sign-off's hold in both
modes shows the result.

Spare cells
-----------

By the method of release 1.2 (change_1.2.rst) on the routed compact
layout: clusters of 430 um2 placed so that every register lies within
300 um of one and every control register (``u_intake``,
``u_datapath.u_sequencer``, ``u_datapath.u_window_manager``) within
150 um, with 10 um kept in hand for legalization. The 1.3 fix is already
in the RTL, so no group of registers gets a cluster of its own. The
count follows from distance, not area. The strip keeps its length of
4.8 mm but is a third as high, so most clusters reach the whole height, and
the estimate is about 25 to 35 clusters, against 34 in the 1.2 top. The
window manager's registers are control registers and follow the windows
along the row, about 2.1 mm, so they alone may need 5 to 8 clusters. The
count is not bounded in advance; the plan script derives it from the
routed layout, and the floorplan check holds every register to its
reach.

Wire delay of the paths that the outline moves
----------------------------------------------

Estimate: a repeated wire on Metal3 to Metal5 at the slow corner costs
about 0.35 to 0.45 ns a millimetre (the platform's signal wire of
2.07 ohm and 0.173 fF a micron, a buffer of drive 4 to 8 every 400 to
500 um at about 0.12 to 0.2 ns a stage). The 1.3 slacks are from the
sign-off of 5230a38 (slow corner, functional mode).

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - path
     - 1.3 length
     - compact length
     - 1.3 slack
     - compact estimate
   * - link crossing and intake (west end) to partition 3's configuration link
     - about 3.7 mm
     - about 3.5 mm
     - +0.88 ns (boundary, flat)
     - +0.9 ns
   * - four line links to the IFFT's line receivers
     - up to 3.7 mm
     - up to 3.5 mm
     - +3.75 ns (from partitions)
     - same or better
   * - IFFT and accumulator to the three windows (read, add, write back)
     - about +-260 um between the windows' pins
     - about +-705 um
     - +0.66 ns (window read)
     - +0.45 to +0.5 ns
   * - window manager to the windows' address, enable and write-data pins
     - about +-260 um
     - about +-705 um
     - +2.80 ns
     - +2.4 to +2.6 ns
   * - windows to the echo port
     - under 1 mm
     - 0.6 mm from window 2, 2.2 mm from window 0
     - +3.12 ns
     - +2.6 ns

The writes into the windows and the readout to the echo port lengthen as
the read does, since one register drives or collects the same pin of three
macros that now lie 705 um apart; they start from far larger slack. The
links east and west keep their length, since the partitions keep
their places along the row, and lose up to 800 um north to south. The
window read path lengthens: in the stack the same data bit of windows 0
and 2 lay about 520 um apart, and in the row 1,410 um apart, so the read
mux, which the placer puts between them, is about 450 um further from the
farthest window, about 0.15 to 0.2 ns. That path is expected to set the
slack of the compact top, at about +0.45 to +0.5 ns, next to the intake's
reply entry path (+0.55 ns in 1.3), which lies inside the west cluster and
does not move.

How it is made
--------------

- Netlist: the 1.3 RTL synthesized with the settings of the 1.0 top
  (``build/synth/isar_echo_metal/synth.v``, the netlist that
  ``isar_echo-metal`` is judged against).
- Partition: the 1.2 database and views (``build/isar_target_spares``),
  unchanged.
- A flow variant of its own, ``flow/isar_echo_compact``, from the netlist
  through floorplan, macro and pin placement, grid, placement, scan, clock
  tree, routing, the hold ECO on the sign-off's parasitics, and the 1.2
  spare stage to GDS. It takes the 1.3 top's settings and scripts and sets
  its own outline, macro places and pin places.

Views for chip integration
--------------------------

The derivative's views are built like those of the 2:1 top (GDS, LEF,
Liberty of three corners, netlist with and without supply pins, SPEF, SDC
of each mode) from its final database, each corner in a session of its
own, into build/views/isar_echo_compact. Its cell keeps the name
``isar_echo``, because its netlist is the 1.3 synthesis and the sign-off
judges the RTL top by that name. The two outlines are therefore two
releases of one cell: a chip library holds the views of one of them,
taken whole from one folder, never a mix. integration.rst gives the
derivative's outline, pins, macro and partition places, grid and timing.

Checks
------

``isar_echo_compact`` has the checks of ``isar_echo-metal`` against the
compact limits (signoff/isar_echo_compact.limits.toml) and its own outline
goal; the own checks run on the compact layout (floorplan and scan, spare
reach, scan flush of every chain, four-state, flat timing with the four
1.2 partitions, and the 512x64 search). The floorplan check gains a
compact mode (the die ceiling in place of 2:1, the SRAM row along the
south edge, pins facing north), which must fail on the 2:1 layout of 1.3.
Because the compact flow shares scripts with the 2:1 top, ``make
release-layouts`` compares the rebuilt final DEF files of 1.0 to 1.3 with
the digests of their releases. The kit's extra DRC rules are not asked for
at this level and are not run on the derivative; the release notes list
them as not run.
