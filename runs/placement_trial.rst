Placement trial of both levels
==============================

The partition and the top were placed on their designed floorplans from the
N = 64 netlists (RTL of commit 498ca25, flow of commit 92d598b), with scan
flip-flops swapped in and chains stitched, and timed at the slow corner with
ideal clocks and placement parasitics, before any timing repair.

Partition: the interpolator across the macro stack
--------------------------------------------------

The first partition run on that netlist missed setup by 3.15 ns. The layout
picture showed the interpolator spread in a zig-zag across the lowest macro,
so its multiplier stages ran over the stack. Fencing each bank's logic into
its 80 um channel was tried next and was worse (8 to 22% of the die over
100% global-route usage, WNS -1.5 to -2.9 ns), because the channels then
held cells that only pass through them. The run that decided the floorplan
keeps the channels open and places ``u_stepper`` and ``u_interpolator`` in a
region in the column east of the stack, where the plan puts them.

Top: exceptions lost in the scan swap
-------------------------------------

The first top run showed -4.9 ns on the link-to-core crossings. The scan
swap rebuilds each flip-flop as a new instance, which dropped 7 of the 8
``set_max_delay`` exceptions that named the FIFO registers. The floorplan
hook now reads the SDC again after the swap, and all 8 reach the placed SDC.

Results
-------

========================  =============  =============
figure                    isar_target    isar_echo
========================  =============  =============
die (um)                  1239.36 x      5096.16 x
                          1236.06        2547.72
utilization               51.4%          (strip)
WNS setup, slow (ns)      -0.202         +0.644
TNS setup (ns)            -0.691         0
global-route usage        16.2%          5.8%
overflow tracks           2,191          13
========================  =============  =============

The partition's worst paths end in ``u_interpolator`` row products, driven by
weak cells over long wires; repair had not run. The bank reads had 0.65 ns
to spare. Its congestion is worst at the west end of bank 1 (135%), because
no wire below Metal5 crosses the macro stack and the channels empty through
their east mouths. All 256 max-capacitance flags were on SRAM ``A_DOUT``
pins, whose Liberty limit is written in farads where the library uses pF.

Both levels are within 5% of the period (-0.43 ns) at placement. What was not
run: timing repair, the clock tree, routing and hold.
