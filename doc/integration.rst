ISAR echo generator integration notes
=====================================

The ISAR echo generator goes into the chip as one hard block, ``isar_echo``.
The host sends pulse descriptors and configuration packets on a 32-bit link
at its west edge and takes replies from a second link there. For every pulse
the block sends a 512-sample echo toward the DAC interface from its east
edge. Four placements of the hardened partition ``isar_target`` hold one
target each, and the top's own logic runs along a strip below them. The
block contains 20 SRAMs of the kit and about 90,000 cells at a line length
of 32 points, and it has one supply and two asynchronous clocks. The
function, clocks and floorplan are specified in plan.rst, and the ports,
packets and registers in interface.rst.

Hand-off views
--------------

Make builds the views at run time under ``build/``, and they are never
committed. The committed constraints (``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``) are the sources of the SDC views.

===============================  =========  ==========================  ==============================
view                             level      make target                 files under ``build/``
===============================  =========  ==========================  ==============================
synthesized netlist              both       ``synth``                   ``synth/LEVEL/synth.v``
GDS, DEF, netlist, SPEF, SDC     partition  ``final-isar_target``       ``isar_target/final.*``
LEF, Liberty and SDC per corner  partition  ``abstract-isar_target``    ``isar_target/abstract/``
GDS, DEF, netlist, SPEF, SDC     top        ``final-isar_echo``         ``isar_echo/final.*``
LEF, Liberty and SDC per corner  top        ``abstract-isar_echo``      ``isar_echo/abstract/``
all of the above, collected      both       ``views``                   ``views/LEVEL/``
===============================  =========  ==========================  ==============================

``make layout-final`` runs both final targets. A top target builds the
partition through routing first, because the top's layout reads the
partition's abstract, written from the routed partition, and the top's GDS
takes in the partition's GDS and the SRAM layouts. The top's final views
come from the database after its hold ECO (``make eco-top``), which
``make signoff`` runs before the sign-off. Each Liberty view is written at
the slow (1.08 V, 125 C), typical (1.20 V, 25 C) or fast (1.32 V, -40 C for
the cells) corner in a session of its own, with propagated clocks and the
routed parasitics, from the functional SDC without its ``set_driving_cell``
lines. The timing model leaves out exceptions given with ``-through`` or
``-to``, which in the top are the ``set_max_delay`` limits of the clock
crossings, so the top's model is tighter than the block on those arcs. The SDC
files take the clock reference of their port budgets from a procedure of
the sign-off command (``/opt/signoff/sdc.tcl``), so they are read where that
command is installed. ``make check-512x64`` searches every netlist, DEF and
GDS that the flow writes for the withdrawn 512x64 SRAM.

Outline and pins
----------------

The top's die is 4,840.80 by 2,419.20 um (2:1), with its core from
(9.60, 7.56) to (4,831.20, 2,411.64) um. Its width is four partition dies of
1,175.52 by 1,171.80 um, three channels of 39.84 um and two margins of
9.6 um (plan.rst, RTL freeze and outlines). The partitions stand R0 in one
row along the north edge of the core, and the top's logic and its four SRAMs
fill the strip of 1,232.28 um below them. Signals inside the block use Metal2 to
TopMetal1, and TopMetal2 carries the supply straps across the whole die.

The pins sit in groups on the west, east and south edges, six routing
tracks apart (Metal3 at 2.52 um on west and east, Metal4 at 2.88 um on
south). Each group is centred at the distance below, measured along its
edge from the south-west corner of the die.

=====  ======================================================================  ========
edge   ports                                                                   centre
=====  ======================================================================  ========
west   ``link_valid``, ``link_last``, ``link_data``, ``link_ready``            820 um
west   ``reply_valid``, ``reply_last``, ``reply_data``, ``reply_ready``        520 um
east   ``echo_valid``, ``echo_start``, ``echo_mark``, ``echo_data``            1,150 um
south  ``link_rst_n``, ``link_clk``                                            300 um
south  ``scan_in`` and ``scan_out`` bits 0 to 5 (below partition 0)            900 um
south  ``scan_in`` and ``scan_out`` bits 6 to 11 (below partition 1)           1,900 um
south  ``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``                2,550 um
south  ``scan_in`` and ``scan_out`` bits 24 to 31 (the top's own chains)       2,850 um
south  ``scan_in`` and ``scan_out`` bits 12 to 17 (below partition 2)          3,300 um
south  ``scan_in`` and ``scan_out`` bits 18 to 23 (below partition 3)          3,900 um
=====  ======================================================================  ========

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS``, and the SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside it.

- The top's supply pins are its TopMetal2 straps, 10 um wide at a pitch of
  40 um. They run east and west across the whole die and end at the west
  and east edges, where the chip must feed them at both ends.
- Each partition's supply pins are its TopMetal1 straps, 4 um wide at a
  pitch of 75.6 um and running north and south. The top joins them from its
  TopMetal2 straps, and the partition is fed at these pins only.

The static IR drop is budgeted at 3% a rail, 1.5% in the partition from its
pins and 1.5% in the top from the strap ends, because the drops of the two
levels add. The drop in the chip's grid up to the strap ends is therefore
outside the top's share. The figures of the last sign-off runs are in
README.md.

Clocks and resets
-----------------

========  ======================  ===================  =====  ======================================
clock     port                    period               mode   clocks
========  ======================  ===================  =====  ======================================
core_clk  ``core_clk``            8.51 ns (117.5 MHz)  func   the core, the partitions, the echo port
link_clk  ``link_clk``            16.0 ns (62.5 MHz)   func   link side of the FIFOs and replies
scan_clk  both clock ports        40.0 ns              shift  every register
========  ======================  ===================  =====  ======================================

The functional clocks are asynchronous, and every path between them runs
through the link FIFO or the reply FIFO. The partitions' clock pins are
sinks of the top's clock tree, which is built to the insertion delay that the
partition's Liberty views give. The clock latency of the block's own views
is printed in the log of each view's session
(``build/isar_echo/logs/.../abstract_CORNER.log``).

The chip must provide the resets as follows:

- ``core_rst_n`` and ``link_rst_n`` are active low and can be asserted and
  released asynchronously. Release passes a two-flop synchronizer in its own
  domain, so that clock must run for it to take effect. plan.rst gives no
  minimum assertion width. Either can be asserted alone at any time
  (plan.rst, Link reset alone and Core reset alone).
- Both must be asserted at power-up, because the reply serializer and the
  link framing flag are cleared only by ``link_rst_n`` and the core only by
  ``core_rst_n``.
- The releases need no ordering. Each FIFO side is held in reset by either
  pin, and ``link_ready`` stays low until both sides are out of reset.
- After ``core_rst_n`` is released, the block zeroes its three echo windows
  over 512 core cycles and takes no descriptor meanwhile.
- In functional mode the reset pins have no budget against either clock.
  Inside the block each pin reaches its synchronizers within 8.0 ns.

Port timing budgets
-------------------

The budgets are the chip's share of each period, taken against the mean
arrival of the clock at the block's port registers. An input delay is the
time after that edge at which the chip's data reaches the pin, and an output
delay is the time that the chip's path needs from the pin to the next edge.
Minimum delays are 0 for every port. Every input is assumed to be driven by
an ``sg13g2_buf_4`` and every output to carry 10 fF, in both modes. The
chip's clock to these ports must allow for the block's insertion delay,
which the block's Liberty views contain.

==================================================================  ========  =====  =============
ports                                                               clock     mode   chip budget
==================================================================  ========  =====  =============
``link_valid``, ``link_last``, ``link_data``, ``reply_ready``       link_clk  func   input 6.4 ns
``link_ready``, ``reply_valid``, ``reply_last``, ``reply_data``     link_clk  func   output 8.0 ns
``echo_valid``, ``echo_start``, ``echo_mark``, ``echo_data``        core_clk  func   output 3.8 ns
``scan_in`` and ``scan_out`` bits 0 to 30                           core_clk  func   2.0 ns
``scan_in`` and ``scan_out`` bit 31                                 link_clk  func   2.0 ns
all data, scan and reset ports                                      scan_clk  shift  16.0 ns
==================================================================  ========  =====  =============

Host programming sequence
-------------------------

After power-up and after every core reset the host brings the engine up in
this order:

1. Read ``STATUS`` (0x01) until bit 0, ready, is 1. Reads are answered
   while the windows are being zeroed.
2. Load the grid of every target that is to be enabled with grid writes
   (kind 2). One packet of 2,048 samples from index 0 loads a whole grid.
   Grid contents are undefined after a core reset, so this step is never
   left out.
3. Write the target's ``ASPECT``, ``RANGE``, ``RANGE_RATE`` and ``PHASE``
   (r = 1 to 4) with a motion write (kind 3).
4. Write its ``CONTROL`` (r = 0) with enable = 1. ``TARGET_ENABLE`` (0x04)
   then shows the bit.
5. Send descriptors (kind 1, length 0) at most once every 512 core cycles
   (229.5 kHz).

A descriptor that arrives early is not an error. It waits in the intake
with the packets behind it, ``link_ready`` falls once the link FIFO is full,
and its echo leaves 1,024 cycles after it is taken. Grid and motion writes
can go between descriptors. A write ahead of a descriptor in link order acts
on that pulse, and one behind it first acts on the next. A whole grid is
2,050 link words with its header (about 33 us), and descriptors behind it
wait for it.

Errors are reported by tag:

- Only register reads and malformed packets are answered. Each reply is two
  words that carry the packet's tag, and replies leave in the link order of
  their packets.
- A malformed packet gives one error reply (0xE in word 0 [31:28], the code
  in [7:0], the offending header in word 1) and adds one to ``ERROR_COUNT``
  (0x03). The codes are listed in interface.rst (Malformed packets).
- A malformed or cut grid write leaves its first samples written and drops
  the rest. The host must write that range again before the next descriptor.
- A read after a load confirms it, because any error reply of the load
  leaves first. The reply FIFO holds 4 replies, and the intake takes no
  header while it is full, so a stalled reply link also stops descriptors.

Echo interface
--------------

Cycle 0 is the ``core_clk`` cycle in which the intake takes the descriptor.

===============  =============================================================
cycle            east edge
===============  =============================================================
2 (M)            ``echo_mark`` high for one cycle
1,024            ``echo_start`` high with the first ``echo_valid``
1,024 to 1,535   ``echo_valid`` high, 512 samples in window address order
===============  =============================================================

``echo_data`` carries ``{I, Q}``, I in [31:16] and Q in [15:0], each 16-bit
two's complement. At one descriptor every 512 cycles the echoes follow each
other without a gap, and the ``echo_mark`` of a later pulse can fall inside
an echo. A core reset drops ``echo_valid`` at once, also in mid-echo.

With the engine idle, cycle 0 starts at the 3rd or 4th rising edge of
``core_clk`` after the ``link_clk`` edge that transferred the descriptor.
The 4th occurs when the synchronizer's first stage catches the pointer one
edge late. ``echo_start`` thus comes 1,027 or 1,028 core edges after that
link edge, so the receiving side should time the echo from ``echo_mark``,
which it follows by exactly 1,022 cycles.

The line length is 32, so each line has 32 points centred on grid point
(32, 16). At any aspect angle it stays within x = 16 to 48, and the columns
x < 16 and x > 48 of a grid are never read (plan.rst, Stepper and
footprint). The host keeps each spectrum's support within these central 33
columns.

Scan and test
-------------

The block has full scan in 32 chains, each on its own ``scan_in`` and
``scan_out`` bit.

========  ==================================================  =============
bits      chains                                              clock in func
========  ==================================================  =============
0 to 23   6 in each partition, ``u_target0`` on bits 0 to 5,  core_clk
          ``u_target1`` on 6 to 11 and so on
24 to 30  7 in the top's core logic                           core_clk
31        1 in the top's link side                            link_clk
========  ==================================================  =============

A chain holds at most 800 flops (about 570 in a partition chain by the
plan's estimate), never mixes clock domains and never ends on a
synchronizer's first stage. The partitions' chains run straight to the
top's scan pins. The chip's test controller holds ``scan_en`` and
``test_mode``:

- In functional operation both are 0.
- In shift mode both are 1, and one 40 ns scan clock drives ``core_clk``
  and ``link_clk`` together. ``scan_en`` also opens every clock gate.
- With ``test_mode`` at 1 the reset pins reach the registers directly, and
  the controller drives them as scan clock inputs within 16.0 ns.
- Only shift is constrained as a test mode. A capture cycle has no mode of
  its own in the constraints.

Status
------

README.md (Status) says what is signed off and what is open, and names the
run and commit of every figure. Items not yet met stand in signoff/pending
with their reasons.
