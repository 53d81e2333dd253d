Release 1.5: resets at the link crossing
========================================

Cause
-----

Up to release 1.4 both FIFO sides of the link crossing were reset by the
AND of the two reset pins, asserted at once in each domain. A reset of one
domain alone therefore cleared logic of the other domain between that
domain's clock edges:

- A core reset cleared ``link_ready`` between ``link_clk`` edges. A host
  that samples ``link_ready`` inside its 8.0 ns budget took a ``link_last``
  word as moved that the block had not taken, the framing flag stayed set,
  and the host's next packet was dropped as the rest of a cut packet.
- A link reset cleared the intake's packet state and the core side of the
  link FIFO between ``core_clk`` edges, while the configuration senders,
  their credits and the pulse-start flops, reset by the core reset alone,
  sampled them at the next edge.
- A core reset cleared the reply FIFO's link-side pointers between
  ``link_clk`` edges, while the reply serializer, reset by the link reset
  alone, could load a word from them at the next edge.

Zero-delay simulation of the unchanged RTL does not show a host that
samples late, and the sign-off's crossing check does not judge reset
crossings, so no earlier run found it.

Mend
----

- Each FIFO side takes its own domain's pin at once and the other domain's
  pin through a two-flop synchronizer of its own clock
  (``rtl/isar_side_reset.sv``), so the other domain's reset takes effect
  just after the 2nd edge after the pin falls, or the 3rd when the first
  stage takes the fall late. The path from the synchronizer to the clear
  pins is timed by the recovery and removal checks of that clock.
- The four Gray pointers cross in three flops (``rtl/isar_sync3.sv``).
  A pointer that one side's own reset clears is then seen on the other side
  no earlier than the edge at which the reset of that side takes effect,
  whichever way the two synchronizers resolve. The crossing is one edge
  longer (4th or 5th ``core_clk`` edge for a link word).
- A pin asserted alone must stay low for three periods of the other clock
  (integration.rst, Clocks and resets), so that the other side is reset
  before the first side is released.
- The scan stitching and the floorplan check count a flop that samples a
  reset pin as a synchronizer's first stage, so no chain ends on one. On
  a copy of the 1.5 2:1 layout whose link chain ends on a flop moved onto
  ``core_rst_n`` (``make first-stage-check-fails``), the check now reports
  ``FAIL chain scan_in[31] to scan_out[31]: 647 flops on link_clk, ends on
  a synchronizer's first stage``; the check before 1.5 passed that copy.

Both tops are laid out again from the RTL that now holds the 1.1, 1.3 and
1.5 changes. The partition is unchanged: its 1.0 and 1.2 final DEF files
rebuild byte-equal to the released ones (``make release-layouts``).

Tests
-----

The testbench checks that ``link_ready`` and the reply outputs change only
at ``link_clk`` edges and the echo outputs only at ``core_clk`` edges, that
``link_ready`` is low from the 3rd link edge after a core reset alone, and
that the host and the port agree on every transfer. ``core_reset`` gained
two parts: a host that samples ``link_ready`` 5.0 ns after the edge with a
core reset 2 ns before the edge of a ``link_last`` word, and a core reset
just before the edge that takes the last word of a reply on offer.
``make reset-check`` binds six register checkers into four runs. Each new
check was run once on a copy of the RTL from before the mend (6a651b0):

::

  link_ready changed 15.962 ns after a rising link_clk edge, between two edges
  u_link_fifo_link_check: a watched register changed 15.962 ns after the rising edge of its clock, between two edges
  u_intake_check: a watched register changed 0.346 ns after the rising edge of its clock, between two edges
  link edge 37: the host counted word d88c1213 as moved, but link_ready was 0 at the edge
  reply word 3: expected last 1 data 00000001, got last 1 data 00000000
  reply word 4: expected last 0 data 80300000, got last 0 data 80400000

On the mended RTL all twelve bench runs and the four reset-check runs pass,
and the sign-off's mutation run catches every mutant drawn in the new
reset logic and both FIFOs (27 of 30 caught, the same five survivors as
before, tests/cases/README.rst).

Layout
------

A first build of the mended RTL stopped in the 2:1 top's spare plan (no
candidate within 140 um of ``u_window_manager.window_data[41]``). The
register sits in the 60 um channel of the window stack, where no window of
the plan held the four gaps of a flop's width that two spare flops ask for,
and at most three. The 2:1 top's plan therefore asks for one and a half
gaps per spare flop (``SPARE_PLAN_ARGS_isar_echo``). The partition and the
compact top keep two.

Sign-off run
------------

``make signoff`` on a clean clone of 4d73a35, with ``SIGNOFF_CORES=7``,
rebuilt every level from synthesis. Both partition layouts rebuilt
byte-equal to those of 1.2 (``make release-layouts``). The two tops were
judged side by side after the partition:

::

  SIGNOFF PASS isar_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS isar_target-spares: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS isar_echo: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS isar_echo_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off of ``isar_echo`` took 47 minutes, most of it the drc check.
All 15 own checks passed and the views of the three levels were written.
Flat timing of each top with the 1.2 partitions met every path: 2:1 top
+0.110 ns setup (inside the partition) and +0.043 ns hold, boundary paths
+1.134 ns and +0.158 ns; compact top +0.110 ns and +0.030 ns, boundary
+0.507 ns and +0.176 ns. The whole target took 1 h 39 min. Global route
left 1 overflow track on the 2:1 top and 11 on the compact top, which the
router cleared (0 router and DRC violations).

========================  ===========  ===========  ===========  ===========
figure                    2:1, 1.3     2:1, 1.5     compact 1.4  compact 1.5
========================  ===========  ===========  ===========  ===========
setup slack, slow (ns)    +0.554       +0.569       +0.262       +0.390
hold slack, fast (ns)     +0.061       +0.055       +0.062       +0.051
clock skew, slow (ns)     0.178        0.345        0.331        0.318
port skew, slow (ns)      0.080        0.136        0.193        0.162
placed cells              32,595       31,514       31,489       31,663
top's synthesized cells   24,696       24,703       24,696       24,703
spare clusters            34           34           28           26
power at workload (mW)    70.28        70.18        69.91        70.31
static IR drop (%)        0.085        0.038        0.040        0.035
========================  ===========  ===========  ===========  ===========

The 1.3 and 1.4 columns are those of runs/metal_1.3.rst and
runs/compact_1.4.rst. Power is at the typical corner and is an estimate.
The 2:1 top's clock skew doubled against 1.3 and stays within sign-off;
its worst setup path and the compact top's are listed in the reports of
the run (``build/signoff/LEVEL/timing``), which were not read further.


Release run
-----------

``make release`` on a clean clone of df98038, which adds only the records
above, judged the same four configurations under the release bars and
compared every figure with runs/signoff.csv. It took 1 h 36 min:

::

  SIGNOFF PASS isar_target: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS isar_target-spares: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS isar_echo: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS isar_echo_compact: 31 passed; not applicable: frozen, rebuilt, faults

The same 15 own checks passed and the views of the three levels were
written. The own check ``make first-stage-check-fails`` came after that
commit and ran once on the layout of the 4d73a35 run.

Not run or not shown
--------------------

- Zero-delay simulation never takes a synchronizer change late, so the
  later edges are accepted by the checks but never produced. The ordering
  that the three-flop pointer synchronizers give is reasoned, not
  simulated.
- A reset shorter than the minimum width is not run, and nothing in the
  block detects one.
- The configuration-output checker cannot fail in zero-delay simulation,
  even before the mend, and the framing flag's checker cannot show the
  fault. The host-delay part of ``core_reset`` shows it.
- The register checkers run outside the sign-off's bench and mutation run.
