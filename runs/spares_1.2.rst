Release 1.2 spare cells
=======================

Release 1.2 adds spare cells to the partition's 1.0 database and to the
top's 1.1 database (doc/change_1.2.rst). ``make spares`` runs it:
scripts/spare_plan.py places the clusters on each start database, and the
spare stage (flow/common/spare_cells.tcl) lays them in, in a flow variant of
its own. The partition's 1.2 views follow, and the top's stage reads them.
Figures below come from the |run13| unless a line names another run.

.. |run13| replace:: sign-off run of 5230a38 (``make signoff`` on a clean clone)

Trials
------

The first trial placed clusters for a reach of 300 um (150 um for control
logic) from the planned centres, with every cluster's 34 cells started at
its centre:

- Two clusters of the partition landed about 130 um away from their centres.
  Their centres lay in the east column, a placement region of the stepper
  and the interpolator, and the legalizer keeps every cell that is not in a
  region's group out of it. Spares placed in a region now join its group.
- A tie net and a tie cell had one name, which stopped the sign-off's
  netlist reader (``Cannot add cell ... because a signal with the same name
  was already created``). Tie and clock nets now end in ``_net``.
- The floorplan check found two registers 301 um from the mean place of
  their cluster, because legalization moves the mean from the planned
  centre. The plan now places to 290 um and 140 um, and the check holds the
  placed clusters to 300 um and 150 um.
- A top flop was legalized 52 um from its centre, past the check's 50 um,
  because the cluster's small cells took the wide gaps. A free place now
  needs two gaps of a flop's width for each spare flop.

On the partition the first trial's sign-off passed every check but the goal
on rerouted nets, which had no trial behind it yet (16 nets a cluster, from
the stage's own count). It measured 319 nets for 16 clusters, 158 start nets
with changed wires and 161 new nets. The top's trial, then 31 clusters, gave
575 (239 and 336). Beyond the nets that the stage routes again, the router
moves wires of nets near each cluster. The bound is a quarter over the
trials' 20 nets a cluster, 25 a cluster.

The spare flops' clocks took two more trials on the partition, judged by
the sign-off's clocks and slack checks against the 1.0 partition:

========================================  ==========  ==========  ==========
spare flops on                            clock skew  port skew   hold
========================================  ==========  ==========  ==========
1.0 partition (no spares)                 0.180 ns    0.086 ns    +0.064 ns
leaves within 100 um, new leaves placed   0.212 ns    0.139 ns    +0.054 ns
in the cluster
leaves within 30 um, new leaves beside    0.189 ns    0.098 ns    +0.064 ns
the leaf buffer that they copy
========================================  ==========  ==========  ==========

A net that gains a sink is routed again whole. With the new leaf buffer in
the cluster, the parent net of ``u_bank_read.macro_enable[0][0]``'s leaf
(``clknet_5_15__f_core_clk``) gained a branch of about 200 um, and every
register under that parent arrived 56 ps later (1.427 to 1.483 ns). A new
leaf buffer now stands beside the buffer that it copies and drives the wire
to the cluster itself, so the parent gains a few microns.

Clusters and cells
------------------

=========================  ===========  ===========
figure                     partition    top
=========================  ===========  ===========
start database             1.0          1.1 (ECO)
registers                  2,743        4,485
clusters                   18           34
spares (24 a cluster)      432          816
cells of the stage         621          1,186
clock buffers              9            30
scan-enable buffers        0            0
farthest register          97% of its   98% of its
                           reach        reach
=========================  ===========  ===========

The cells of the stage are 34 a cluster (24 spares, 8 ties, 2 diodes) and
the clock buffers. Sign-off's ``cells_added`` leaves the diodes out. The
top's 1.3 cluster (c04) stands within 113.4 um of all 18
``u_intake.late_*`` registers.

Sign-off
--------

``make signoff`` on a clean clone of 5230a38, with ``SIGNOFF_CORES=14``
and the configurations in the order ``isar_target_spares isar_echo_spares
isar_echo_metal isar_target isar_echo isar_echo_eco`` (``CONFIGS`` on the
command line), so that the release run could start from the records of the
new configurations. It rebuilt both 1.0 levels, the 1.1 ECO, the 1.2 spares
and the 1.3 change from synthesis. The final DEF files of 1.0 and 1.1 are
byte-equal to their releases' (sha256 41b5ffb9... partition, b3db9e4c...
top, ca3c0ac7... ECO); those of 1.2 are 1403ac26... (partition) and
3688ef48... (top). Builds took nine minutes, ``isar_target-spares`` four
and ``isar_echo-spares`` 41, most of it in the top's DRC::

    PASS  frozen       5 of 5 items passed, 87 s
    PASS  lvs          10 of 10 items passed, 233 s
    PASS  drc          3 of 3 items passed, 241 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_target-spares: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 233 s
    PASS  lvs          12 of 12 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 2466 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_echo-spares: 31 passed; not applicable: rebuilt, faults, record

The whole run took 4 h 04 min (19:38 to 23:42). It had the machine alone
until 21:22, when the release run below started beside it. Its parts:
builds 9 minutes, ``isar_target-spares`` 4, ``isar_echo-spares`` 41,
``isar_echo-metal`` 49, ``isar_target`` 4, ``isar_echo`` 51 and
``isar_echo-eco`` 49 (both beside the release run), the 24 own checks 31
and the views 1. Alone on the machine the whole run would take about
3 h 45 min (the parts above, with about 45 minutes for each of the two tops
that shared the machine), under four hours, so one target still judges
every configuration.

The goals and the [frozen] items:

=========================  ===================  ===================
item                       isar_target-spares   isar_echo-spares
=========================  ===================  ===================
cells_added                585 (at most 666)    1,118 (at most 1,258)
cells_removed              0                    0
cells_moved                0                    0
nets_rerouted              354 (at most 450)    636 (at most 850)
ports, pins, pin_order,    0 changes            0 changes
outline, placement
=========================  ===================  ===================

The bounds on added cells are the plan's count of each level (spares, ties
and clock buffers). The bounds on rerouted nets are 25 nets for each
cluster, a quarter over the trials' 20 (Trials above). The clock tree is
not in the keep list of either level, since the spare flops join it; the
clocks check judges it instead (2,783 clock pins in the partition, 4,565
at the top, slews at most 70.9 ps and 83.9 ps, both at spare flops).


The structure check found nothing to list: tied inputs, unconnected
outputs and the diodes are not among its findings, so no ``[[allow]]`` was
written for the spares.

Release run
-----------

``make release`` on a clean clone of a03e5bb, which adds to 5230a38 only
the 44 figures that the run above recorded for the three new
configurations, with ``SIGNOFF_CORES=8`` and the configurations in the
order ``isar_target_spares isar_target isar_echo_spares isar_echo_metal
isar_echo isar_echo_eco``. It started at 21:22, beside the sign-off run.
To keep both within the machine's 48 GB, a top configuration of either
run was started only once the other run's top had passed its lvs check,
since a top's run holds about 25 GB until then and 18 GB after; the peak
was 45.3 GB. Its final DEF files of all six configurations are byte-equal
to those of the sign-off run. Under ``--release`` each figure is compared
with runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isar_target-spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isar_target: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo-spares: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo-metal: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo-eco: 32 passed; not applicable: rebuilt, faults

All 24 own checks passed, and ``make views`` wrote the 11 view files of
each level. The run ended with exit status 0 at 01:23.

Start against 1.2
-----------------

``make spare-figures`` sets the sign-off figures of each start database
beside those of its 1.2 database, from the reports of the |run13|:

============================  ===========  ==================
figure                        isar_target  isar_target-spares
============================  ===========  ==================
setup slack, func, slow (ns)  +0.093       +0.110
hold slack, worst (ns)        +0.064       +0.064
hold slack, func, fast (ns)   +0.064       +0.064
clock skew, slow (ns)         0.180        0.189
port skew, slow (ns)          0.086        0.098
clock latency, slow (ns)      1.342        1.344
placed cells                  20,015       20,636
cell area (um2)               336,001      343,890
wire length (um)              1,091,266    1,100,270
power at the workload (mW)    11.313       11.593
clock network power (mW)      3.151        3.249
leakage (uW)                  4.951        5.050
static IR drop (%)            0.114        0.114
============================  ===========  ==================

============================  =============  ================
figure                        isar_echo-eco  isar_echo-spares
============================  =============  ================
setup slack, func, slow (ns)  +0.558         +0.560
hold slack, worst (ns)        +0.061         +0.061
hold slack, func, fast (ns)   +0.068         +0.068
clock skew, slow (ns)         0.159          0.178
port skew, slow (ns)          0.076          0.080
clock latency, slow (ns)      3.074          3.075
placed cells                  31,409         32,595
cell area (um2)               532,412        547,615
wire length (um)              1,975,458      1,997,024
power at the workload (mW)    68.508         70.282
clock network power (mW)      7.116          7.439
leakage (uW)                  7.700          7.895
static IR drop (%)            0.060          0.085
============================  =============  ================

The partition's worst setup path is the same before and after
(``u_stepper.fraction_x_delay[1][4]`` to
``u_interpolator.g_component[0].row_product[30]``) and gained 17 ps; why
was not looked into. Clock skew grew by 9 ps in the partition and 19 ps
at the top, port skew by 12 ps and 4 ps, and the clocks check passed at
both levels. The top's static IR drop rose from 0.060% to 0.085%, far under
the 1.5% limit; where the worst drop moved was not looked into.

Power at the workload (typical corner, an estimate) of the spare-cell
stage's own instances, from the sign-off's power reports
(``scripts/power_split.py``)::

    build/signoff/isar_target_spares/power/instances.tsv: 174291 instances, total 11.593 mW, leakage 5.05 uW; 621 spare instances, total 258.98 uW, leakage 0.100 uW
    build/signoff/isar_echo_spares/power/instances.tsv: 1335804 instances, total 23.909 mW, leakage 7.90 uW; 1186 spare instances, total 608.49 uW, leakage 0.196 uW

By cell: the spare flops, whose clock pins toggle, take 183.4 uW in the
partition and 331.3 uW at the top, the clock buffers that serve them
75.5 uW and 277.1 uW, and every tied gate less than 0.05 uW. The top's
23.909 mW is its own logic; its sign-off counts each partition with the
11.59 mW of the partition's run, 70.28 mW in all.

Own checks
----------

The same run's ``make own-checks`` passed all 24 own checks, those of the
1.0 and 1.1 layouts and these on the 1.2 layouts::

    OWN check-floorplan-spares PASS
    OWN spare-check-fails PASS
    OWN scan-flush-spares PASS
    OWN fourstate-spares PASS
    OWN flat-timing-spares PASS

- The floorplan check of the 1.2 partition and top: every flop a scan flop
  on a chain (2,779 and 4,553), chains of 459 to 471 flops in the partition
  and 550 to 641 at the top, 18 and 34 clusters each holding the whole mix
  and its ties, every spare within 50 um of its cluster's centre, every
  spare input on a tie of its cluster of the planned sense (8 pins a tie at
  most), spare outputs unconnected, spare flops clocked through buffers
  only, and every register within reach of a cluster, at worst 97% (the
  partition) and 98% (the top) of its reach.
- ``spare-check-fails``: the same check fails on a layout with a spare
  moved 100 um, an input cut from its tie and a spare flop clocked behind
  a clock gate (scripts/spare_bad_layout.py).
- The scan flush through the 1.2 netlists: 2,779 flops on 6 chains of the
  partition and 15,669 on the block's 32 chains, no plain flop.
- The four-state check on the 1.2 netlists.
- Flat timing of the 1.2 top with its four 1.2 partitions:

  ======  ======  ============  ==========
  mode    corner  setup (ns)    hold (ns)
  ======  ======  ============  ==========
  func    slow    +0.110        +0.146
  func    fast    +3.980        +0.051
  shift   slow    +15.010       +0.146
  shift   fast    +20.225       +0.052
  ======  ======  ============  ==========

  The worst setup path lies inside the partitions, as in the partition's
  own sign-off (+0.110 ns).
