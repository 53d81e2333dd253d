Release 1.4 compact top
=======================

Release 1.4 places the 1.3 top in an outline of 4,840.8 x 1,587.6 um
(doc/change_1.4.rst). ``make compact`` builds it from the synthesized 1.3
RTL and the 1.2 partition: the stages of a level into
build/isar_echo_compact, the hold ECO on the parasitics of a sign-off
timing run into build/isar_echo_compact_eco, and the 1.2 spare stage into
build/isar_echo_compact_spares, whose layout the sign-off judges. Figures
come from the build of 13792d7 in the working tree and its sign-off run,
unless a line names another run. The final DEF files of that build are
sha256 f55618eb... (before the ECO) and 8dec7e08... (with spares), and
every clean checkout since (13792d7, 0081214, 2dbb239) rebuilt them
byte-equal, so the figures are those of ``make signoff-compact`` on
2dbb239 too.

Outline attempts
----------------

Each attempt ran from the netlist through global route on eight threads in
under a minute. Overflow counts gcell edges over the capacity that the
global-route adjustments leave (0.65 on Metal2, 0.5 on Metal3, 0.15
above); every one of them had free tracks. WNS is the global route's own
setup figure at the slow corner.

=======  ===========  ===============  ==========  =========  =====================================
attempt  strip (um)   die (um2)        overflow    WNS (ns)   what limited it
=======  ===========  ===============  ==========  =========  =====================================
1        400.68       7,685,254        7 edges     +0.381     SRAM row 20 um above the core's edge;
                                                              the band over windows 0 to 2, routed
                                                              with no violation
2        400.68       7,685,254        3 edges     +0.363     SRAM row lowered by 10 um; the same
                                                              band, above window 1 (3,470 um)
3        381.78       7,593,763        24 edges    +0.300     the band over the row, about 20 um
                                                              narrower
4        362.88       7,502,273        227 edges   +0.228     the same band, at 98% of what the
                                                              router can fill
=======  ===========  ===============  ==========  =========  =====================================

Attempt 2 is the design. Attempts 3 and 4 were trials with the outline
set on the make command line (``DIE_AREA``, ``CORE_AREA``) in scratch work
folders; they were not routed. Every attempt's tightest area lies in the
band between the SRAM row's keep-out and the partitions' keep-out, where
the IFFT, the window manager and the through buses to partitions 2 and 3
meet, so the band sets the strip's height, as the plan's track budget
said. From 416 to 411 rows the overflow grew eightfold, so 416 rows is the
smallest strip of this arrangement that routes without detours.

Before and after
----------------

Figures from the sign-off of ``isar_echo-metal`` (1.3, ``make signoff`` of
5230a38) and of ``isar_echo_compact`` (1.4). Slack is at 5% OCV with the
uncertainty of the limits, setup at the slow corner and hold at the fast
corner unless named.

=========================================  ==================  ==================
figure                                     1.3 top             1.4 compact
=========================================  ==================  ==================
die (um)                                   4,840.8 x 2,419.2   4,840.8 x 1,587.6
die area (um2)                             11,710,863          7,685,254
core area (um2)                            11,591,512          7,581,869
strip utilization, cells and SRAMs         18%                 56%
placed cells                               32,595              31,489
cell area (um2)                            547,615             538,777
spare clusters, cells                      34, 1,118 (1.2)     28, 980
wire length (um)                           1,997,701           1,970,921
vias                                       239,728             232,728
TopMetal1 wire (um)                        56,351              8,207
setup, func, slow (ns)                     +0.554              +0.262
setup, func, typical (ns)                  +3.611              +2.891
setup, func, fast (ns)                     +3.999              +3.511
setup, shift, slow (ns)                    +14.986             +13.851
hold, func, slow (ns)                      +0.146              +0.191
hold, func, fast (ns)                      +0.068              +0.064
hold, shift, fast (ns)                     +0.061              +0.062
core_clk mean arrival, slow (ns)           3.004               2.811
link_clk mean arrival, slow (ns)           3.075               2.599
clock skew, slow (ns)                      0.178               0.331
port skew, slow (ns)                       0.080               0.193
clock slew (ps)                            84                  62
power at the workload (mW)                 70.28               69.91
clock network power (mW)                   7.44                7.07
static IR drop                             0.085%              0.040%
wire capacitance, slow (pF)                298.5               334.6
=========================================  ==================  ==================

The strip utilization counts the top's cells and SRAMs over the strip
under the partitions (1,095,837 um2 over 5.94 mm2 in 1.3; 1,086,999 um2 over
1.93 mm2 in 1.4). Power and IR rest on the typical corner and the bench's
workload and are estimates. The sign-off's IR figure holds the TopMetal2
straps ideal (integration.rst, Supplies and power); the hand estimate of
the drop along the strip's straps, about 0.15%, comes on top and is not a
run. The wire capacitance rose by 12% with fewer vias and shorter wire, while
the wire moved to Metal3 and Metal5 (Metal5 +29%, Metal3 +9%, TopMetal1
-85%); closer neighbours in the denser strip are the likely cause, which
was not analysed further.

Worst paths
-----------

Worst setup slack by path group, functional mode, slow corner, from the
sign-off's timing report of the compact top, against the plan's estimates:

=============================================  ==========  ============  ==========
group                                          1.3         plan          1.4
=============================================  ==========  ============  ==========
reset synchronizer to partition 3's reset pin  +2.874      not named     +0.262
window 0 read data to ``window_data``          +0.656      +0.45 to      +0.349
                                                           +0.5
IFFT twiddle (inside the IFFT)                 above       not named     +0.364
                                               +0.55
intake reply entry from the link FIFO          +0.554      +0.55         above
                                                                         +0.36
window manager to the windows' pins            +2.798      +2.4 to 2.6   +2.209
windows to the echo port                       +3.120      +2.6          +1.790
reset synchronizer to partition 0's reset pin  +0.881      not named     +1.658
=============================================  ==========  ============  ==========

The estimate named the window read as the path that would set the slack.
It came out at +0.349 ns, 0.1 ns under the estimate, and one path was
missed: the synchronized core reset to partition 3. The synchronizer
stands under the middle of the partition row (flow/isar_echo/floorplan.tcl),
and its net reaches every register of the top and the four partitions'
reset pins through a tree of buffers. To partition 3 that tree runs about
25 stages (4.0 ns) through the band over the SRAM row, against about 17
stages (2.6 ns) to partition 0, and the partition's reset pin needs 2.17 ns
of setup from its view. The path meets timing with +0.262 ns, and no fix
was made. The readout to the echo port lost 1.3 ns, more than the 0.5 ns
estimated. Its worst path starts at the ``echo_mark`` register of the echo
output; why that register lies further from the east pins than in 1.3 was
not analysed.

Hold before the ECO was -0.007 ns at worst (the ECO's own timing on the
sign-off's parasitics); the ECO added 27 cells and routed 54 nets again,
and the sign-off found +0.062 ns.

The link tree received 19 buffers at its root and stayed 0.18 ns behind
the core tree at the slow corner after its four rounds, so the port skew
rose to 0.193 ns. Both skews are within the sign-off's bars.

Spare cells
-----------

The plan script of release 1.2 placed 28 clusters (952 spare cells; with
the clock buffers and ties 980 cells added, 388 nets routed again). The
farthest register lies 286.3 um from its cluster and the farthest control
register 139.6 um, under the reach of 300 and 150 um. The floorplan check
holds every register and every spare to the plan.

Sign-off
--------

``signoff run signoff/isar_echo_compact.toml`` on the working build of
13792d7 (12 threads, 20 minutes) passed every check; the record check
failed only because runs/signoff.csv had no row for the configuration yet::

    PASS  slack        48 of 48 items passed, 76 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  lvs          12 of 12 items passed, 569 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL isar_echo_compact (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The goals: die area 7,685,254 um2 (planned outline within 1%, ceiling
8,300,000 um2), 512 cycles a pulse, 1,024 cycles of echo latency. The
kit's extra DRC rules were not run on this layout.

Clean checkout
--------------

``make signoff`` on a clean clone of 13792d7, which then held the compact
top among its configurations, ran from 02:33 with ``SIGNOFF_CORES=14`` and
the compact top first in ``CONFIGS``. It rebuilt the compact layouts
byte-equal to those above (f55618eb..., 8dec7e08...), but
``isar_echo_compact`` failed drc, lvs and levels: the partition's own run
had not yet judged its GDS, so lvs found nothing to show the partition
clean, levels found no run of it, and drc read it flat and reported 16,384
``metal1_pin`` off-grid markers inside it. ``isar_target-spares`` and
``isar_echo-spares`` then passed. The 2:1 top's configurations took about
an hour each, so the whole run was on course for about six hours, and it
was stopped during ``isar_echo-metal`` at 04:36. Two changes followed:
``make signoff-levels`` judges the partition's configurations first
whatever the order given (ee3ad1e), and the compact top has a target of
its own, ``make signoff-compact``, which runs in the checkout of ``make
signoff`` (0081214).

``make signoff-compact`` on a clean clone of 0081214 (14 cores, 24
minutes) gave SIGNOFF PASS for ``isar_target-spares`` and
``isar_echo_compact`` and recorded the compact top's 15 figures, which
2dbb239 commits; of its own checks, flat timing failed because the target
did not link the partition's parasitics (fixed in 9dd9712). On clean clones
of 2dbb239, ``make signoff-compact`` and ``make release-compact`` ran side
by side (7 cores each, 35 minutes each, 20.4 GB of memory in use at most)
and both passed whole: SIGNOFF PASS for both configurations, every figure
of the release run compared with the record (16 and 17 items), the five own
checks and the views::

    PASS  lvs          12 of 12 items passed, 644 s
    PASS  drc          3 of 3 items passed, 773 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo_compact: 31 passed; not applicable: frozen, rebuilt, faults
    OWN check-512x64-compact PASS
    OWN check-floorplan-compact PASS
    OWN scan-flush-compact PASS
    OWN fourstate-compact PASS
    OWN flat-timing-compact PASS

(the lvs, drc and levels lines are from the run of 0081214; the others
from the release run of 2dbb239).

One checkout, every configuration
---------------------------------

On 3b2804e, which differs from 2dbb239 in documents and run records only,
two clean clones ran side by side on the 15 cores: ``make signoff
SIGNOFF_CORES=8`` then ``make signoff-compact SIGNOFF_CORES=8`` in one, and
``make release SIGNOFF_CORES=7`` then ``make release-compact
SIGNOFF_CORES=7`` in the other, both started at 06:51. A session script
outside the repository held each run between configurations, so that a
2:1 top's run started only once the other run's 2:1 top had passed its lvs
check (and, for the last one, had ended): one such run holds up to about 27 GB
until its lvs check ends and about 18 GB after, so two in their first part
at once would pass the machine's 48 GB. 45.8 GB was the most in use.

``make signoff`` ended with status 0 at 10:20 (3 h 29 min) and ``make
signoff-compact`` at 10:46 (26 min), so the sign-off of every configuration
but the extra-rules variants took 3 h 55 min in that checkout. The
records it wrote equal runs/signoff.csv in every figure, so the file did
not change. The 2:1 tops' runs took 37 to 42 minutes each (drc 2,244 to
2,494 s). Between the sixth configuration and the compact run, all 26 own
checks of ``make signoff`` printed PASS (those of 1.0 to 1.3, the compact
check's failure on the 2:1 top and the digests of the 1.0 to 1.3 layouts,
whose lines close the list below)::

    SIGNOFF PASS isar_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS isar_target-spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS isar_echo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS isar_echo-eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS isar_echo-spares: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS isar_echo-metal: 31 passed; not applicable: rebuilt, faults, record
    OWN compact-check-fails PASS
    OWN release-layouts PASS
    SIGNOFF PASS isar_target-spares: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  lvs          12 of 12 items passed, 546 s
    PASS  drc          3 of 3 items passed, 684 s
    SIGNOFF PASS isar_echo_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    OWN check-512x64-compact PASS
    OWN check-floorplan-compact PASS
    OWN scan-flush-compact PASS
    OWN fourstate-compact PASS
    OWN flat-timing-compact PASS

(The line ``SIGNOFF PARTIAL isar_echo`` earlier in the log is the
parasitics-only run whose SPEF the 2:1 top's hold ECO reads, as in every
build.) The views of the three levels were written, and the compact final
DEF was again 8dec7e08....

``make release`` ended with status 0 at 10:58 (4 h 07 min, held longer
between configurations by the session script) and ``make release-compact``
at 11:26 (28 min). Every configuration passed under the release bars with
its figures compared with runs/signoff.csv (16 figures for each partition
configuration, 17 for each top), all 31 own checks printed PASS, and the
views were written; the compact final DEF was 8dec7e08... here too::

    SIGNOFF PASS isar_target: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS isar_target-spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS isar_echo: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS isar_echo-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS isar_echo-spares: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS isar_echo-metal: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS isar_target-spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lvs          12 of 12 items passed, 553 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo_compact: 31 passed; not applicable: frozen, rebuilt, faults

The whole sign-off of the seven configurations in one checkout took 3 h
55 min with another run of the same size beside it on the machine, under
the five hours above which the derivative was to be judged by a target of
its own; the projection of about six hours came from the run of 13792d7,
which shared the machine with other runs. In 3b2804e ``make signoff-compact`` is a
target of its own, and the records above say which commands ran. The commit
after the tag ``v1.4`` joins them: ``make signoff`` runs ``make
signoff-2to1`` (the former ``make signoff``) and then ``make
signoff-compact``, the order that ran here, and ``make release`` the same
under the release bars. The joined target has not itself been run whole.

Stricter antenna probe
----------------------

The kit's antenna deck counts a protection diode on a net for every layer
once any metal joins it, so a gate whose diode only a higher metal reaches
passes. A session copy of the deck, changed so that a diode counts only from
the layer that joins it upward and the metal below is held to the limit
without a diode, ran in KLayout on the views'
GDS of the 3b2804e sign-off run: the compact top (13 minutes), the 1.3 top
(28 minutes) and the 1.2 partition (5 minutes). Every rule group ran and
none reported a marker. This was a probe, not a check of the project: the
changed deck is not in the repository and was not seen to fail on a bad
input.

Own checks
----------

On the same build:

=====================================  ===============================================
check                                  result
=====================================  ===============================================
``make check-floorplan-compact``       passed: outline, partition row, channels of
                                       39.84 um, SRAM row MX along the south edge,
                                       keep-outs, 177 pins on their edges, layers,
                                       32 chains, spare reach
``make compact-check-fails``           fails the 2:1 top of 1.3, as it must (die over
                                       the ceiling, SRAMs in a stack)
``make scan-flush-compact``            32 chains flushed, no error
``make fourstate-compact``             passed on the compact netlist with the 1.2
                                       partitions
``make flat-timing-compact``           setup +0.110 ns (slow, inside a partition),
                                       hold +0.050 ns (fast); boundary paths +0.257 ns
                                       setup and +0.184 ns hold
``make release-layouts``               1.0 to 1.3 final DEF files equal to their
                                       releases'; fails on a changed DEF
=====================================  ===============================================
