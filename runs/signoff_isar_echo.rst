Sign-off of the top
===================

Confirming run
--------------

``make signoff SIGNOFF_CORES=8`` on a clean clone of commit dfc3ccf
rebuilt both levels from synthesis to GDS, ran the top's hold ECO on the
parasitics of a sign-off timing run, and judged the partition and the top
whole under the final limits, each with ``--record``. The partition passed
first (29 checks, runs/signoff_isar_target.rst). The top then gave::

    PASS  bench        16 of 16 items passed, 15 s
    PASS  gatesim      24 of 24 items passed, 259 s
    PASS  slack        48 of 48 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  clocks       13 of 13 items passed, 928 s
    PASS  ir           2 of 2 items passed, 1598 s
    PASS  lvs          12 of 12 items passed, 1925 s
    PASS  drc          3 of 3 items passed, 3721 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS isar_echo: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals now include the frozen outline (die area 11,710,863 um2, within
1% of 4,840.80 x 2,419.20 um). The own checks then passed on the same
layouts (512x64 search, floorplan of both levels, scan flush of all 32
chains, four-state on the RTL and the netlists, flat timing), and ``make
views`` wrote the full view set of both levels. The figures that it wrote
to runs/signoff.csv equal the record of the earlier release runs in every
digit, so the file did not change, and the final DEF files of both levels
equal those of 671f8dd byte for byte.

The run took 90 minutes on 8 cores, 62 of them in the top's DRC. It did
not have the machine alone: the top's run with the kit's extra DRC rules
(runs/drc_extra_rules.rst) ran beside it throughout, on four to six
threads and up to 20 GB. The partition's checks and the top's DRC took
longer than in the earlier runs for that reason (DRC 3,721 s against
3,024 s).

The release run, ``make release`` on a clean clone of the same commit, is
recorded in runs/release_1.0.rst.

Earlier release runs
--------------------

``make signoff`` on clean clones of 22b93b5 (74 minutes, alone on the
machine) and 671f8dd (83 minutes) gave SIGNOFF PASS at both levels with the
same recorded figures, before the outline goals were locked.

Before the ECO the worst hold slack was +0.022 ns, and 6 endpoints were
under the repair's hold margin. The ECO added 5 hold buffers and routed 12
nets again.

Figures
-------

=============================  ==========================================
figure                         value
=============================  ==========================================
setup slack, func slow         +0.629 ns (echo window 2's macro output to ``window_data[65]``)
setup slack, func typ / fast   +3.613 / +4.010 ns
hold slack, func fast          +0.067 ns (``scan_in[27]`` to an IFFT delay flop's scan input)
hold slack, shift fast         +0.056 ns (link FIFO read pointer into its synchronizer)
clock arrival, slow            core 3.00 ns, link 3.07 ns, scan 3.01 ns
clock skew / port skew         0.161 / 0.082 ns
clock slew                     58 ps
die / core                     4,840.80 x 2,419.20 / 4,821.60 x 2,404.08 um
utilization                    56.8% (cells 523,692 um2, macros 6,058,114 um2 with the partitions)
placed cells at the top        30,614 (86,652 logic cells over both levels, buffers and ties aside)
power at the workload          68.28 mW (macros with the four partitions 46.91, clock 7.05)
static IR drop                 0.72 mV (0.060%), limit 1.5%
wire length                    1,883,780 um (55,781 um on TopMetal1)
router and DRC violations      0 and 0
coverage lines / branches      100% / 99.3%
mutants all / control          90% / 90%
=============================  ==========================================

The power figure counts each partition with the 11.31 mW of its own run.
The slack check timed the partitions through their Liberty views, not
flat; flat timing across both levels is its own run (runs/flat_timing.rst).

What was not run or judged
--------------------------

- The kit's extra DRC rules, which the release configuration leaves out
  for designs of over 10,000 cells. They ran in a run of their own
  (runs/drc_extra_rules.rst).
- The kit's density rules, because the GDS holds no metal fill.
- DRC and LVS inside the partitions and the kit's SRAMs, which are black
  boxes at this level. The partition passed both in its own run.
- The crossing check's note that ``core_rst_n`` is listed with a reason
  and not verified by it. The reset's synchronizer is exercised by the
  bench's core_reset and short_reset runs.
- 305 of 14,940 compare points of the rtl check (the accumulator's write
  data) rest on 20,000 random cycles, not on a proof.

First whole run
---------------

The first whole run, on the layout of commit 3ff78c3, passed the 27 checks
that finished, LVS and IR among them, but gave no verdict. After 94
minutes the machine ran out of memory (11 GB resident in the DRC) because a
second whole run of the top and a CI trial ran beside it. Its figures were
setup +0.454 ns and hold +0.054 ns. Commit efeb559 then moved the core
reset synchronizer under the middle of the partition row, which raised the
slow setup slack to +0.629 ns in the release run.
