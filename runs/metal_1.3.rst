Release 1.3 metal-only change of the top
========================================

Release 1.3 stops ``LATE_COUNT`` at 0xFFFF (doc/change_1.3.rst). ``make
metal`` applies the release 1.1 and 1.3 patches to a copy of the sources
(build/eco13/src), synthesizes the 1.3 RTL with the settings of the 1.0
top, and runs the metal-only stage (flow/common/metal_eco.tcl) on the routed
1.2 top with the edits of flow/isar_echo/late_count_hold.tcl: 38 pins of ten
spares of cluster c04 and of the counter's two start gates move, and the
changed nets are routed again. Figures come from the trial of e7f928f's
stage on the 1.2 layouts of 078dced, whose layouts are those of the sign-off
run below, unless a line names another run.

Tests
-----

The 1.3 patches of the model and the cases turn the wrap test of
``link_reset`` into a hold test: reads of 0xFFFE, 0xFFFF after one more held
descriptor, 0xFFFF after a link reset alone, after 20 more held descriptors
and right behind a briefly held descriptor, then 0 after a core reset and 1
after the next held descriptor. Every other run's cases are byte-equal to
those of 1.1, so every other read of ``LATE_COUNT`` keeps its value. No
testbench change was needed, and no run was added.

=========================================  ======================================================
check                                      result
=========================================  ======================================================
1.3 bench on the 1.3 RTL                   12 of 12 runs pass
1.1 bench on the 1.3 RTL                   11 of 12 pass; ``link_reset`` fails at reply word 21
                                           (0x0000 expected, 0xFFFF read), its wrap read
1.3 bench on the 1.1 RTL                   ``link_reset`` fails at reply word 23 (0xFFFF
                                           expected, 0x0013 read)
mutants of the step line                   19 of 21 killed; ``&`` for ``&&`` and ``<`` for
                                           ``!=`` survive and are proved equal to the patch
model self-test (1.3)                      12 of 12 pass; the 1.1 model fails two of them
=========================================  ======================================================

``make eco13-cross`` runs the second and third rows and was seen to fail
with the 1.0 intake in place of 1.3's. ``make eco13-mutants`` runs the
fourth and proves the survivors equal with Yosys (``equiv_induct``). It
was seen to fail with the bench cut to ``workload`` alone, where the 0xFFFE
mutant survives and is not proved equal. A read in the same cycle as a count
cannot be made at the ports, because a read is answered from its word 1,
when the intake is in a packet; the hold test reads right behind a
descriptor held for about four cycles (the model's estimate, not measured).

The change
----------

=======================================  ========
figure                                   count
=======================================  ========
pins moved                               38
nets routed whole (new, lost a pin)      16
nets that gained a load                  16
nets with changed wires (DEF)            32
cells added, removed, moved, resized     0
=======================================  ========

The router's incremental session removed the wires of every net whose pins
changed (GRT-1278), so the 16 count nets were routed whole too, and with
them the Metal4 and Metal5 wires that eleven of them had. A first version of
the stage held the new wires to Metal2 and Metal3 with the router's layer
range, and the router then routed again every net of the block with wire
above Metal3 (7,302 nets, 21,790 violations after its first rounds): the
stage keeps the flow's range. The second version routed clean (0
violations, 0 antenna violations).

``make metal-masks`` compares the 1.2 and 1.3 GDS cell by cell and layer by
layer, with the routing's via arrays counted as the layers that they hold:

========================  =================================================
layers                    1.2 against 1.3
========================  =================================================
cells below the top       0 differ
placed cells of the top   1,335,804 in both, 0 differ
Metal2                    61 shapes removed, 84 added
Metal3                    41 removed, 60 added
Metal4                    4 removed, 35 added
Metal5                    0 removed, 5 added
via arrays                Metal1 and Via1 28, Via2 85, Via3 34, Via4 10
                          placed or removed
========================  =================================================

The change needs nine masks: Metal1 to Metal5 and Via1 to Via4. Every base
layer and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. The same
comparison fails on the 1.1 against 1.2 layouts, where cells were added
(``make metal-masks-fails``).

Sign-off trial
--------------

``signoff run --only`` on the trial layout, without the decks, power and
mutants: lock, design, bench, structure, equiv, rtl, frozen, antenna,
routing, electrical, slack and clocks passed. frozen found no change of
base layers, ports, pins, pin order, outline, placement or clock tree, and
none on TopVia1 to TopMetal2, and measured 0 cells added, removed, resized
or moved and 32 nets rerouted. The goal on rerouted nets is a quarter over
that trial, 40.

=============================  ===========  ===========
figure (trial)                 1.2 top      1.3 top
=============================  ===========  ===========
setup slack, func, slow        +0.560 ns    +0.554 ns
hold slack, worst              +0.061 ns    +0.061 ns
=============================  ===========  ===========

Flat timing of the 1.3 top with the 1.2 partitions (``FLAT_THROUGH`` on the
count, step and compare nets, with the trial's extracted parasitics) gives
+2.864 ns of setup at the slow corner and +0.187 ns of hold at the fast
corner on every path through the changed nets, so no spare buffer was
needed. The own checks on the trial layout passed: the spare check with the
ten taken spares left out, the scan flush through all 32 chains, the
four-state check of the 1.3 RTL and netlist, and the cross check.

Sign-off
--------

``make signoff`` on a clean clone of 5230a38 (``SIGNOFF_CORES=14``; the
run is described in runs/spares_1.2.rst) rebuilt the 1.3 top from the
checkout. Its final DEF (sha256 4f22342f...) is that of the trial. The
metal stage's configuration took 49 minutes::

    PASS  frozen       11 of 11 items passed, 321 s
    PASS  lvs          12 of 12 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 2927 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_echo-metal: 31 passed; not applicable: rebuilt, faults, record

[frozen] found 0 changes of base layers, ports, pins, pin order, outline,
placement and clock tree, and 0 on TopVia1, TopMetal1, TopVia2 and
TopMetal2. The goals measured 0 cells added, removed, moved and resized and
32 nets rerouted (at most 40). equiv and rtl compared the layout with the
synthesized 1.3 RTL (24,696 cells), and bench, coverage (100% of lines) and
mutants (90%) ran the 1.3 testbench.

``make metal-figures`` sets the figures of the two sign-off reports side
by side:

============================  ================  ===============
figure                        isar_echo-spares  isar_echo-metal
============================  ================  ===============
setup slack, func, slow (ns)  +0.560            +0.554
hold slack, worst (ns)        +0.061            +0.061
hold slack, func, fast (ns)   +0.068            +0.068
clock skew, slow (ns)         0.178             0.178
port skew, slow (ns)          0.080             0.080
clock latency, slow (ns)      3.075             3.075
placed cells                  32,595            32,595
cell area (um2)               547,615           547,615
wire length (um)              1,997,024         1,997,701
power at the workload (mW)    70.282            70.283
clock network power (mW)      7.439             7.439
leakage (uW)                  7.895             7.895
static IR drop (%)            0.085             0.085
============================  ================  ===============

The top's worst setup path is the same in both runs
(``u_link_fifo.read_bin[2]`` to ``u_intake.reply_entry[7]``, the reply
multiplexer of the intake, in which ``LATE_COUNT`` is one input) and lost
6 ps of slack; which of the rerouted wires slowed it was not looked into.
Hold, skew, latency and power are unchanged in the third digit, and the
wire grew by 677 um.

The same run's own checks passed on the 1.3 layout (``OWN eco13-cross``,
``check-floorplan-metal``, ``scan-flush-metal``, ``fourstate-metal``,
``flat-timing-metal``, ``metal-masks`` and ``metal-masks-fails`` PASS).
Flat timing with the sign-off's parasitics of the 1.3 top and the 1.2
partitions gave the trial's figures on the paths through the changed nets
(+2.864 ns setup at the slow corner, +0.187 ns hold at the fast corner),
+0.110 ns setup and +0.051 ns hold over the whole block, and +0.877 ns
setup and +0.179 ns hold on the boundary paths.
