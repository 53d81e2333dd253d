Release 1.0 run
===============

``make release SIGNOFF_CORES=8`` on a clean clone of commit dfc3ccf rebuilt
both levels from synthesis to GDS, ran the top's hold ECO, and judged each
level with ``signoff run --release``, under which nothing may be open and
each figure is compared with runs/signoff.csv. The confirming run of the
same commit (``make signoff``, runs/signoff_isar_echo.rst) had written that
record. The own checks and ``make views`` followed. The run ended with exit
status 0 after 63 minutes on 8 cores.

Verdicts
--------

::

    PASS  mutants      2 of 2 items passed, 322 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isar_target: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  slack        48 of 48 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  lvs          12 of 12 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 2542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo: 31 passed; not applicable: frozen, rebuilt, faults

    OWN check-512x64 PASS
    OWN check-floorplan-isar_target PASS
    OWN check-floorplan-isar_echo PASS
    OWN scan-flush PASS
    OWN fourstate PASS
    OWN fourstate-netlists PASS
    OWN flat-timing PASS

Every figure equals the confirming run's except the simulator's run time,
and the final DEF files of both levels equal the confirming run's, and
those of 671f8dd, byte for byte. ``make views`` wrote all 11 view files of each
level under ``build/views/``. The machine was not free of other work:
throughout the run the last two rule groups of the top's extra-rules DRC
(runs/drc_extra_rules.rst) ran beside it, one thread each.

Figures
-------

These are the figures of runs/signoff.csv, which the run compared.

===============================  ===============  ===============
figure                           ``isar_target``  ``isar_echo``
===============================  ===============  ===============
setup slack, func slow           +0.093 ns        +0.629 ns
setup slack, func typ / fast     +2.107 / +2.855  +3.613 / +4.010
hold slack, worst corner         +0.064 ns        +0.056 ns
die area                         1,377,474 um2    11,710,863 um2
utilization                      52.99%           56.8%
cells after synthesis            16,378           24,513
wire length                      1,091,266 um     1,883,780 um
power at the workload            11.31 mW         68.28 mW
static IR drop                   0.11%            0.060%
DRC and router violations        0 and 0          0 and 0
pulse rate / echo latency        -                512 / 1,024 cycles
===============================  ===============  ===============

Flat timing, the project's own check across both levels with the sign-off's
parasitics::

    FLAT func slow setup 0.093 hold 0.146  PASS
    FLAT func fast setup 3.992 hold 0.050  PASS
    FLAT shift slow setup 15.010 hold 0.146  PASS
    FLAT shift fast setup 20.225 hold 0.051  PASS

What was not run or judged
--------------------------

- The kit's extra DRC rules, which the release bars leave out for designs
  of over 10,000 cells. They ran at both levels in runs of their own on the
  same layouts (runs/drc_extra_rules.rst).
- The kit's density rules, because the GDS holds no metal fill.
- DRC and LVS inside the kit's SRAMs, and at the top inside the partitions,
  which are black boxes there and passed in the partition's own run.
- 172 of the partition's 9,403 compare points and 305 of the top's 14,940
  in the rtl check rest on 20,000 random cycles, not on a proof.
- The mutation check leaves five survivors at each level, within its bars.
  The gated-clock check catches two of them and the partition testbench two
  more (tests/cases/README.rst).
