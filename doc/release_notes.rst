Release notes
=============

1.5
---

Release 1.5 mends the resets at the link crossing. Up to 1.4 a reset of
one clock domain alone cleared the other domain's side of the link FIFO
and the reply FIFO between that domain's clock edges. After a core reset a
host that samples ``link_ready`` late could count a word as taken that the
block had not taken and lose its next packet. A link reset could corrupt
configuration, credits or the window order, and a core reset could put out
a reply word mixed from two entries.

What changed
~~~~~~~~~~~~

- Each FIFO side takes its own domain's reset pin at once and the other
  domain's pin through a two-flop synchronizer of its own clock
  (``isar_side_reset``). Every register and the host at each port see a
  reset of the other domain take effect just after an edge of their own
  clock (plan.rst, Reset synchronizers and Ports during reset).
- The four FIFO pointers cross in three flops (``isar_sync3``). A link word
  now reaches the intake at the 4th or 5th ``core_clk`` edge after it
  moves, one edge later than before, and ``echo_start`` comes 1,028 or
  1,029 core edges after the descriptor's link edge. The echo latency from
  the crossing (1,024 cycles) and the pulse rate are unchanged.
- After a core reset alone, a word can still move at the first two
  ``link_clk`` edges (three when the synchronizer is late). It is lost with
  the link FIFO, and the framing flag counts it, so a packet that the host
  started before ``link_ready`` fell is cut (integration.rst, Host
  programming sequence).
- New chip requirement: a reset pin asserted alone must stay low for three
  periods of the other domain's clock, with that clock running (48.0 ns for
  ``core_rst_n`` and 25.53 ns for ``link_rst_n`` at the rated clocks).
- The RTL holds the 1.1 and 1.3 changes in place, and both tops, the 2:1
  block and the compact block of 1.4, are laid out again from it with the
  hold ECO and the spare stage of 1.2. The 2:1 top has 34
  spare clusters, the compact top 26. The partition is the
  1.2 partition, byte-equal.
- The specification also closes eight gaps and one contradiction
  (``STATUS.ready`` after a core reset, clock frequencies, ignored bits,
  withdrawing a link word, unlisted register bits, ``link_ready`` after
  release, cut packets in the host sequence, descriptor spacing at the
  pins, the cycle at which ``LATE_COUNT`` steps).

Sign-off
~~~~~~~~

``make signoff`` judges four configurations: ``isar_target`` and
``isar_target-spares`` (the partition as routed and with its spares),
``isar_echo`` (the 2:1 top with spares) and ``isar_echo_compact``, each
top against its locked limits and the synthesized 1.5 RTL. On a clean
clone of 4d73a35 all four gave SIGNOFF PASS, with all 15 own checks and the views of the
three levels. ``make release`` on a clean clone of df98038 (those records)
passed the same way under the release bars, every figure compared with
the record. Release 1.5 is tagged ``v1.5``.
Figures: 2:1 top setup +0.569 ns, hold +0.055 ns, clock skew 0.345 ns,
port skew 0.136 ns, 70.18 mW at the workload; compact top setup +0.390 ns,
hold +0.051 ns, clock skew 0.318 ns, port skew 0.162 ns, 70.31 mW (power
at the typical corner, an estimate). runs/reset_1.5.rst has the run.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block does not detect a reset shorter than the minimum width, and no
  run uses one. No simulation takes a synchronizer change late.
- The layout figures of integration.rst were measured on the 1.0 to 1.4
  layouts and not again on the 1.5 layouts.
- The kit's extra DRC rules and density rules were not run on the 1.5
  layouts.
- The 1.1 ECO and 1.3 metal-only stages are outside the build and run at
  tag ``v1.4``.

1.4
---

Release 1.4 is a compact derivative of the top: the function of release
1.3 and the partition of release 1.2 in a die of 4,840.8 x 1,587.6 um,
7.69 mm2 against 11.71 mm2 (34% less, under the ceiling of 8.3 mm2). The
2:1 top of 1.0 to 1.3 stays as it was, and its layouts rebuild byte-equal.

What changed
~~~~~~~~~~~~

- The outline: the strip under the partition row is 400.68 um instead of
  1,232.28 um, derived from the top's cells, SRAMs and buses
  (change_1.4.rst). Smaller strips were tried and overflowed in global
  route (runs/compact_1.4.rst).
- The four SRAMs stand in one row along the south edge, MX, pins facing
  north; the pins keep their edges and move into the strip; the TopMetal2
  straps are 40 of ``VSS`` and 39 of ``VDD`` (integration.rst, Release
  1.4).
- The layout is made by a flow variant of its own (flow/isar_echo_compact)
  from the synthesized 1.3 RTL, with the hold ECO and the spare stage of
  1.2 (28 clusters).
- Views (GDS, LEF, Liberty of three corners, netlist with and without
  supply pins, SPEF, SDC of each mode) are built by ``make views-compact``
  into build/views/isar_echo_compact. The cell is named ``isar_echo`` as in
  1.3, so a chip takes one set whole.

Sign-off
~~~~~~~~

``isar_echo_compact`` judges the derivative with the checks of the top
(signoff/isar_echo.checks.toml) against the locked compact limits and the
synthesized 1.3 RTL, with its own goal on the planned outline. ``make
signoff-compact`` judges the derivative (with the 1.2 partition again) in
the checkout of ``make signoff``. On two clean clones of 3b2804e, ``make
signoff`` then ``make signoff-compact`` gave SIGNOFF PASS for all seven
configurations with all 31 own checks and the views of the three levels,
and ``make release`` then ``make release-compact`` passed the same way
with every figure compared with the record (runs/compact_1.4.rst, One
checkout). Figures of the derivative: die 7,685,254 um2 (ceiling
8,300,000 um2), setup +0.262 ns, hold +0.062 ns, clock skew 0.331 ns, port
skew 0.193 ns, power at the workload 69.91 mW (typical corner, an
estimate), static IR drop 0.040%. Release 1.4 is tagged ``v1.4``; its
design files, scripts and configurations are those of 3b2804e.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules were not asked for and not run on the
  derivative, and density rules were not run (no metal fill).
- Setup slack is +0.262 ns against +0.554 ns in 1.3. The worst path is the
  synchronized core reset into partition 3, whose buffer tree runs along
  the band over the SRAM row; the window read follows at +0.349 ns.
- Port skew rose from 0.080 to 0.193 ns, because the link tree stays
  0.18 ns behind the core tree at the slow corner.
- No capture cycle is simulated at gate level with scan patterns.
- The open items of 1.3 stand.

1.3
---

Release 1.3 stops ``LATE_COUNT`` at 0xFFFF instead of wrapping, by a
metal-only change of the routed 1.2 top that uses ten spare cells of
release 1.2. It is commit a03e5bb, tagged ``v1.3``, together with release
1.2, since one ``make signoff`` builds and judges both.

What changed
~~~~~~~~~~~~

- ``LATE_COUNT`` holds at 0xFFFF until a core reset (interface.rst, Late
  descriptors). Which descriptors count, the cycle of a count, the resets
  and the reads are those of release 1.1. Nothing else changes at any port,
  and ``ID`` is the same as in 1.1 and 1.2.
- The change takes ten spares of cluster c04 (integration.rst, Release
  1.3) and needs nine masks, Metal1 to Metal5 and Via1 to Via4. Every base
  layer and TopVia1 to TopMetal2 are those of 1.2.
- The top's views come from the 1.3 database, the partition's from 1.2.
- eco/1.3/ holds the patches of the intake RTL, the model and the cases,
  which the build applies after release 1.1's under ``build/eco13/``.

Sign-off
~~~~~~~~

``isar_echo-metal`` judges the change with the locked isar_echo limits,
against the synthesized 1.3 RTL, under [frozen] base layers, ports, pins,
pin order, outline, placement and clock tree and the layers TopVia1 to
TopMetal2, with no cell added, removed, moved or resized. ``make signoff`` on a clean
clone of 5230a38 gave SIGNOFF PASS for it (31 checks) and for the five
other configurations, with the figures that a03e5bb records: setup +0.554
ns (1.2: +0.560), hold +0.061 ns, clock skew 0.178 ns and port skew 0.080
ns as in 1.2, 32 nets rerouted (at most 40), power at the workload 70.28
mW (runs/metal_1.3.rst). ``make release`` on a clean clone of a03e5bb
gave SIGNOFF PASS for all six under the release bars, every figure
compared with that record.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A capture cycle through the new gates is not simulated; the sign-off's
  equivalence check judges their function, and capture patterns made for
  1.2 do not hold for the count flops.
- A host cannot tell 1.3 from 1.1 or 1.2 by ``ID``.
- The open items of 1.2 stand.

1.2
---

Release 1.2 adds spare cells to both levels, so that later fixes can be made
in metal only once the base masks are ordered. It changes no function. It is
commit a03e5bb, tagged ``v1.2``.

What changed
~~~~~~~~~~~~

- 18 clusters in the partition and 34 at the top, each of 24 spares (INV,
  BUF of two drives, NAND2/3, NOR2/3, AOI21, OAI21, XOR2, XNOR2, MUX2,
  delay cells and two scan flops with reset), eight tie cells and two
  antenna diodes (change_1.2.rst, integration.rst, Spare cells). Every
  register lies within 300 um of a cluster, and control registers within
  150 um.
- The spare flops hang on the clock tree and lie in the scan chains, which
  grow by two flops for each cluster (integration.rst, Scan).
- The partition's views come from its 1.2 database; the 1.0 top keeps the
  1.0 partition views, and ``make`` still rebuilds the 1.0 and 1.1 final
  DEF files byte for byte.

Sign-off
~~~~~~~~

``isar_target-spares`` and ``isar_echo-spares`` judge the spares with the
locked limits of each level, under [frozen] ports, pins, pin order, outline
and placement from the 1.0 partition and the 1.1 top. ``make signoff`` on a
clean clone of 5230a38 gave SIGNOFF PASS for both (30 and 31 checks):

- cells added 585 in the partition (at most 666) and 1,118 at the top (at
  most 1,258), none removed or moved; nets rerouted 354 (at most 450) and
  636 (at most 850);
- partition: setup +0.110 ns (1.0: +0.093), hold +0.064 ns, clock skew
  0.189 ns (0.180), power 11.59 mW (11.31);
- top: setup +0.560 ns (1.1: +0.558), hold +0.061 ns, clock skew 0.178 ns
  (0.159), power 70.28 mW with the four partitions (68.51).

``make release`` on a clean clone of a03e5bb passed them under the
release bars, records compared. runs/spares_1.2.rst gives every figure
before and after.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules ran on the 1.2 partition (862 rules, no marker;
  runs/drc_extra_rules.rst). They were not run on the 1.2 top; at the top they stay as recorded for 1.0
  (runs/drc_extra_rules.rst).
- The spares are 2.3% of the partition's logic cells and 2.8% of the top's,
  above the usual 1%, because the reach sets their number.
- A fix larger than one cluster, a hold miss over a whole bus, and a fix
  that needs an SRAM, a clock gate or a synchronizer are not metal-only
  (change_1.2.rst, Limits).
- The open items of 1.1 stand.

1.1
---

Release 1.1 adds one read register to the top, ``LATE_COUNT`` at address
0x05, as a functional ECO on the released 1.0 database of ``isar_echo``. It
is commit e58d2f3, tagged ``v1.1``. The partition, every macro, the
pins, the outline and the power grid are those of 1.0.

What changed
~~~~~~~~~~~~

- ``LATE_COUNT`` [15:0] counts the descriptors held at the head of the link
  FIFO since core reset (interface.rst, Late descriptors). A read of 0x05
  returns read data, and every address above 0x05 still gives code 4.
- One reply changes beyond that: a read of 0x05 without ``link_last`` on
  word 1 now gives code 3 (long), where 1.0 gave code 4 for an undefined
  address.
- The hand-off views of the top (``build/views/isar_echo``) come from the
  ECO database. The partition's views are those of 1.0.
- The new flops are on scan chain 24, which grows from 547 to 565 flops.
  Every other chain keeps its length.

The 1.0 RTL and layout scripts are unchanged, and ``make`` still rebuilds
both 1.0 databases with final DEF files equal to 1.0's byte for byte. The
change lives in eco/ as patches of the intake RTL, the testbench, the model
and the cases, which the build applies to a copy under ``build/eco/``
(change_1.1.rst).

The ECO
~~~~~~~

The ECO changes 35 registers' cones and adds 18 registers. Their cones, 895
gates from the patched netlist with 61 more taken from the 1.0 layout, give
a patch of 913 cells. The ECO stage added 952 cells in all, removed 157
start gates that fed only the old cones, moved and resized no start cell,
and routed 1,748 nets again (runs/eco_1.1.rst). Its sign-off configuration,
``isar_echo-eco``, compares the layout with the 1.0 database under
``[frozen]`` (ports, pins, pin order, outline, placement) and bounds the
cells added, the cells moved and the nets rerouted as goals.

Sign-off
~~~~~~~~

``make signoff`` on a clean clone of d4899df rebuilt both 1.0 levels (final
DEF files byte-equal to 1.0's), ran the ECO and judged all three
configurations. ``make release`` on a clean clone of e58d2f3, which adds
only the record of ``isar_echo-eco`` that the first run wrote, did the same
under ``--release`` against that record (runs/release_1.1.rst).

==================  ==========================  ================================
configuration       make signoff (d4899df)      make release (e58d2f3)
==================  ==========================  ================================
``isar_target``     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
``isar_echo``       SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
``isar_echo-eco``   SIGNOFF PASS, 31 checks     SIGNOFF PASS, 32 checks
own checks          all twelve pass             all twelve pass
views               11 files a level            11 files a level
==================  ==========================  ================================

The ECO's setup slack at the slow corner is +0.558 ns (1.0: +0.629 ns) and
its hold slack +0.061 ns (1.0: +0.056 ns). Clock skew is 0.159 ns (1.0:
0.161 ns), and power at the workload 68.5 mW (1.0: 68.3 mW, typical
corner, an estimate).

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules at the top: a second run on the rebuilt 1.0 layout finished seven of nine groups (681 of 862 rules) with no marker, and extra 0 and extra 4 had not ended after more than five hours (runs/drc_extra_rules.rst).
- The kit's extra DRC rules were not run on the ECO layout. The ECO
  changes only standard cells and their wiring in the rows around the
  intake, with the same cells, rules and router as 1.0.
- The RTL patch changes no port, and the count's timing is tested only at
  the ports and in zero-delay simulation. Whether a descriptor within two
  core cycles of a cause's end is counted is not specified, a link reset in
  a descriptor's first held cycle is not simulated, and a hold for credit
  alone can't be made at the ports.
- The 1.0 open items stand: density rules not run (no metal fill), five
  mutation survivors a level within the bars, a few hundred compare points
  of the rtl check on random cycles (308 at the ECO), and the top's Liberty
  views without the crossings' exceptions.

1.0
---

Release 1.0 of the ISAR echo generator is commit dfc3ccf, tagged
``v1.0``. It is the first release to chip integration, and the hand-off
level is the top ``isar_echo`` with its four placements of ``isar_target``.

Sign-off
~~~~~~~~

``make release SIGNOFF_CORES=8`` on a clean clone of dfc3ccf rebuilt
both levels from synthesis to GDS, ran the top's hold ECO, and judged each
level with ``signoff run --release``, under which nothing may be open, and
against the figures that the confirming run of dfc3ccf recorded in
runs/signoff.csv. The own checks and the views followed. The run is
recorded in runs/release_1.0.rst.

===============  ==============================================================
level            result
===============  ==============================================================
``isar_target``  SIGNOFF PASS under ``--release``, 30 checks, record compared
``isar_echo``    SIGNOFF PASS under ``--release``, 31 checks, record compared
own checks       all seven pass, flat timing among them
views            all 11 view files of each level written
===============  ==============================================================

The run took 63 minutes on 8 cores. The main figures are in the README's
table and in runs/release_1.0.rst, among them setup slack at the slow
corner of +0.093 ns in the partition and +0.629 ns at the top, hold slack
of +0.064 ns and +0.056 ns, and 68.3 mW at the workload.

Views
~~~~~

``make views`` writes the views of each level under ``build/views/LEVEL/``:
the final database, GDS, abstract LEF, Liberty at the slow, typical and fast
corners, the final netlist with and without supply pins, the SPEF of the
final extraction and the standalone SDC of the functional and shift modes.
integration.rst describes each file and what it was made from.

Changes since the signed-off design of 671f8dd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the layout scripts are unchanged, and the final DEF files of
both levels equal those of 671f8dd byte for byte.

- The sign-off limits carry each level's frozen die area as a goal, within
  1%.
- interface.rst settles two framing points as the RTL behaves: the word
  that shows a short or long packet is written, and on a word with two
  faults the earlier check wins (code 4). The model follows, and the
  framing run tests both.
- A gated-clock check (``make gate-check``) binds a checker into every
  clock gate, and ``make gate-mutants`` shows that it catches the two
  clock-gating survivors of the sign-off mutation run.
- ``make release`` and the full view set, with standalone SDC files.
- The plan states one planned size for each level.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules are not part of the release bars for designs of
  this size. In runs of their own on the release layouts, the partition's
  passed with no marker, and the top's had found no marker in 681 of 862
  rules when this release was made (runs/drc_extra_rules.rst).
- The kit's density rules were not run, because the GDS holds no metal
  fill. The chip's fill and density check must cover the block.
- The top's Liberty views leave out the set_max_delay exceptions of the
  clock crossings, so they are tighter than the block (integration.rst).
- The sign-off mutation check leaves five survivors at each level, within
  its bars. Four are caught by the project's own checks (the gated-clock
  check and the partition testbench), and tests/cases/README.rst gives the
  reasons for the rest.
- The rtl check rests a few hundred compare points of each level on 20,000
  random cycles instead of a proof.
- The SRAMs have no test access but the function, and the BIST ports are
  tied off (memory_map.rst).
