Release 1.2 change: spare cells
===============================

Release 1.2 adds spare cells to both levels so that later fixes can be made
in metal only, once chip integration has ordered the base masks. Nothing
changes in function. The spares go into the released routed databases as
an ECO: the partition's 1.0 database and the top's 1.1 database after its
functional ECO. plan.rst gives the design and its floorplan, and
integration.rst the views and the scan chains that this change extends.

Fixes the spares must serve
---------------------------

A metal-only fix can only rewire cells that are already in the layout. We
size the spares for the fixes that a block of this kind needs late, at
either level:

==========================  ==================================================  ===============================
fix                         example                                             cells it takes
==========================  ==================================================  ===============================
wider compare               ``LATE_COUNT`` stops at 0xFFFF (16-bit all-ones)    4 NAND3, 2 NAND2, 2 NOR3,
                                                                                1 AOI21, 1 INV
counter of a few bits       a 2-bit event count with an enable                  2 flops, 1 XOR2, 1 XNOR2 (or a
                                                                                second XOR2), 1 NAND2
decode term                 one more address or kind in a decode               NAND2/NAND3, NOR2/NOR3,
                                                                                AOI21 or OAI21
inverted status bit         a status or enable of the wrong sense               1 INV
flop added to a path        a registered copy of a status or enable             1 flop (with reset)
hold delay                  a hold miss on a few ends at the fast corner        1 or 2 delay cells
long or loaded net          a fix near the edge of its reach                    a drive-2 or drive-8 buffer
select                      a choice between an old and a new value             1 MUX2 or AOI21/OAI21
==========================  ==================================================  ===============================

A count with a clear or a terminal detect also takes the cluster's NOR2s.

Cluster mix
-----------

Every cluster holds the same 24 spares:

=======================  =====  ====================================================
cell                     count  serves
=======================  =====  ====================================================
``sg13g2_inv_1``         2      inverted bits, the complement of an enable
``sg13g2_buf_2``         1      re-driving a net inside the reach
``sg13g2_buf_8``         1      a fix that drives a long or loaded net
``sg13g2_nand2_1``       2      decode terms, compare tails, counter carry
``sg13g2_nand3_1``       4      wide compares (12 of 16 bits in the first level)
``sg13g2_nor2_1``        2      decode terms, OR of status bits
``sg13g2_nor3_1``        2      second level of a wide compare
``sg13g2_a21oi_1``       2      gating an enable with a condition, selects
``sg13g2_o21ai_1``       1      the dual of the above
``sg13g2_xor2_1``        1      counter bits, parity, a compare against a variable
``sg13g2_xnor2_1``       1      equality compares, counter bits
``sg13g2_mux2_1``        1      selects
``sg13g2_dlygate4sd3_1`` 2      hold delay (about 0.6 ns slow, 0.26 ns fast each)
``sg13g2_sdfrbpq_1``     2      the block's own scan flop with asynchronous reset
=======================  =====  ====================================================

Each cluster also holds seven ``sg13g2_tielo`` and one ``sg13g2_tiehi`` for
its inputs (below), and two ``sg13g2_antennanp`` diodes, unconnected, so
that a metal-only fix can add a diode to a long new net without a base-layer
change. One cluster is 34 cells and 430 um2. A counter of three bits or more
takes the flops of two clusters.

Reach
-----

A fix takes a signal from a register's neighbourhood to a cluster and the
result back. It adds the extra load of that wire on the start cell that
drives the new branch, the wire itself, and the spare driving the wire
back. scripts/spare_reach.py gives that added delay at the slow corner
from the kit's slow Liberty (table lookup with the input slew carried
through) and the flow's wire estimate (0.173 fF/um, 2.07 ohm/um). The start
cell drives a falling edge, so a NOR spare rises, its slower edge
(``make spare-reach``):

===================================  ========  ========  ========  ========
start cell (fall) and spare (rise)   100 um    150 um    200 um    300 um
===================================  ========  ========  ========  ========
NAND2 drive 1, NOR2 drive 1          0.51 ns   0.69 ns   0.86 ns   1.23 ns
NAND2 drive 1, NOR3 drive 1          0.65 ns   0.86 ns   1.07 ns   1.50 ns
NAND2 drive 1, NAND2 drive 1         0.40 ns   0.55 ns   0.70 ns   1.00 ns
scan flop Q, NOR2 drive 1            0.42 ns   0.55 ns   0.69 ns   0.98 ns
===================================  ========  ========  ========  ========

We allow a fix 1.25 ns at the slow corner, 15% of the 8.51 ns period, with
the NAND2 and NOR2 pair. That gives a reach of 300 um from every register of
the level's own logic to the mean place of its nearest cluster. Control logic
takes more of the late fixes and its paths pass more decode levels, so its
registers are allowed 0.7 ns, a reach of 150 um:

- top: ``u_intake``, ``u_datapath.u_sequencer``, ``u_datapath.u_window_manager``;
- partition: ``u_control``, ``u_cfg_receiver``.

A fix through a NOR3 at the full reach takes up to 1.5 ns. Such a fix, or
one on a path with less slack than the allowance, takes a nearer cluster or
the cluster's drive-8 buffer. Paths near the block's worst setup slack
(+0.56 ns at the top in release 1.1) can take no fix at the full reach at
all. The run record lists the setup slack of the 1.3 fix's path.

Number and place of the clusters
--------------------------------

The clusters are placed by scripts/spare_plan.py from the start database.
A free place is the centre of a 10 um bin whose 70 um square holds 1.5 times
a cluster's area in gaps of fill of 4 um or more, and two gaps of a spare
flop's width (16.8 um) for each spare flop, since the small spares also take
wide gaps. A chosen cluster takes its area and those gaps from the bins
nearest its centre, so that no later cluster counts on them.

1. Each control unit gets a cluster at the free place nearest the centre
   of its registers.
2. The registers of the 1.3 fix (``u_intake.late_*``) get a cluster of
   their own, at the free place nearest their centre.
3. Then, while a register lies beyond its reach, the register farthest
   outside it picks, among the free places within its reach, the one that
   brings the most uncovered registers within theirs.

The plan places to 290 um and 140 um, which keeps 10 um in hand for
legalization, since a cluster's mean place moves from its planned centre.
On the released databases this gives:

==========  ===========  =========  ========  ======  ==================  ===========
level       start        registers  clusters  spares  of the logic cells  with ties
==========  ===========  =========  ========  ======  ==================  ===========
partition   1.0          2,743      18        432     19,068, 2.3%        612
top         1.1 (ECO)    4,485      34        816     29,362, 2.8%        1,156
==========  ===========  =========  ========  ======  ==================  ===========

The logic cells are the start database's standard cells without fill, ties
and antenna diodes. Both figures are above the usual 1% because the reach,
not the cell count, sets the number of clusters: the top's registers spread
over a strip of 5.9 mm2, and the partition's over its whole core.

Where no cluster goes
---------------------

The script keeps every cluster centre 5 um clear of each macro's 10 um
halo and of each hard placement blockage. At the top the partition row is
closed from 15 um below its south edge to the core's north edge, so no spare
lies in the channels between partitions or over a partition. The floorplan
reserves no routing channel at either level. The bank channels inside the
partition hold the bank's address and read-data registers (plan.rst,
Floorplan), so they take clusters like any other logic area. The partition's
east column is a placement region of the stepper and the interpolator. A
cluster whose centre lies in it joins the region's group, since the
legalizer keeps every other cell out of a region. The legalizer keeps the
spares out of the halos' placement blockages, and the floorplan check holds
every spare within 50 um of its cluster's centre.

Names, ties and outputs
-----------------------

Every spare is named ``spare_<cluster>_<cell>_<n>``, for example
``spare_c07_nand3_1_2`` (cluster c07, the third NAND3), with the cell's
name without its ``sg13g2_`` prefix. Tie cells are ``spare_<cluster>_tielo_<n>``
and ``spare_<cluster>_tiehi_<n>``, and each drives a net of its name with
``_net`` added. A query such as ``get_cells spare_c07_*`` gives one cluster,
and ``get_cells spare_*_nand3_1_*`` every spare NAND3. The clock buffers
that serve the spare flops are ``spare_<cluster>_clock_leaf`` and
``spare_<cluster>_clock_branch``.

Every spare input is tied low, on a tie net of at most 8 pins (the
library's fanout limit), except the flops' reset, which is tied high so
that the flops shift in scan. The tie cells stand inside their cluster, so
each tie net is a short tree on Metal1 to Metal3. A metal-only change that
uses a spare cuts its input from the tie net by routing that net again
without the pin. The tie cell stays in place. Spare outputs are left
unconnected, except the flops' Q, which drives the next scan input.

Clocks and scan of the spare flops
----------------------------------

A flop that a fix takes in must already have a balanced clock and a place
in scan, since neither can be added in metal only without a new buffer.
Each cluster's two flops take the clock that most of the cluster's
registers have, on a branch that passes buffers and inverters only, never a
clock gate, so that a fix's flop is clocked in every cycle. They hang on a
leaf net of that clock within 100 um that has room under the fanout limit
of 8, or else on a new leaf buffer, a copy of the leaf buffer of the nearest
register of that clock without a gate, on the same parent net and placed in
the cluster. Where the parent is full, a copy of the parent buffer goes on
the net above, as in release 1.1. Their arrival then stays within the tree's
own skew, and the run record gives the skew before and after.

The two flops join the scan chain of the nearest start scan flop of the
same clock, just ahead of it, so no chain changes its clock or its last
flop. Their scan enable is the nearest enable net with room for them, or a
new buffer on one. Their data input is tied low and their reset high, so in
shift they pass the chain and in function they hold 0. The scan flush
shifts through every chain with the spares in it, and the chain lengths of
integration.rst change by two for each cluster that joins a chain.

A fix that takes a spare flop cuts its D from the tie and connects it to
the new logic. It cuts the reset from the tie and connects it to the reset
of the register that the flop copies or extends. In the partition that is
``core_rst_n``. At the top it is one of the four resets of plan.rst: the
synchronized core and link resets, and the core-side and link-side resets
that a link reset also asserts. A flop in the intake's packet path takes the
core-side reset, so that a link reset alone clears it. The Q of a spare flop
stays on its scan chain, and a fix takes it from there as a further load.

Limits
------

- A fix larger than one cluster's mix takes spares from several clusters,
  at more wire delay.
- A hold miss over a whole bus (the 35 link inputs, or a partition's pin
  row) needs more delay cells than the clusters near it hold. Such a miss
  is mended on the chip's side of the ports, whose minimum input delays are
  the chip's (integration.rst, Port timing budgets), not by spares.
- Spares give no new SRAM, clock gate or synchronizer. A fix that needs
  one is not metal-only.
- The kit's extra DRC rules run on the 1.2 partition. At the top they stay
  as recorded for 1.0, where two groups did not end, and are not run on the
  1.1 or 1.2 top.

The partition's four copies
---------------------------

The partition is one design placed four times, so its spares and any fix
that uses them are the same in all four copies. A fix in the partition is a
metal-only change of the partition and goes into all four targets. The top
cannot reach the partition's spares, and the partition cannot reach the
top's.

The fix of release 1.3
----------------------

Release 1.3 stops ``LATE_COUNT`` at 0xFFFF. The count steps when the step
flop (``u_intake.late_step``) is set. The fix gates the step with a 16-bit
all-ones compare of the count: the new step is ``late_step`` and not all
ones. In the cluster of the ``u_intake.late_*`` registers:

1. four NAND3 and two NAND2 take the 16 count bits (each low when its bits
   are all ones);
2. two NOR3 take those six (each high when its bits are all ones);
3. one inverter gives the step's complement, and one AOI21 gives
   ``not (high1 and high2) and late_step`` (A1 and A2 the NOR3 outputs, B1
   the inverted step);
4. the AOI21's output replaces the step flop's Q at the counter's own
   loads. The scan input of the next flop in chain 24 stays on the flop's Q.

That takes 10 spares and every NAND3, NAND2 and NOR3 of the cluster, so a
later fix at the intake takes the intake's own cluster, which lies within
the control reach too. The floorplan check holds one cluster within 150 um
of all 18 ``u_intake.late_*`` registers. The compare adds three gate levels
to the count path. A trial of the fix on the 1.2 top measures that path
before the base masks are taken as ordered.

How it is made
--------------

A scripted ECO stage on each level's released routed database:

1. The plan script places the clusters (above) and writes them for the
   layout stage.
2. The stage removes the fill, creates each cluster's spares and ties at its
   centre, and legalizes only them, with every start cell locked. No start
   cell moves, resizes or is removed.
3. The spare flops get their clock leaves and scan places, and the new and
   changed nets are routed incrementally. The antenna check runs on the
   result and its repair where it finds a violation, and the fill is put
   back.
4. The partition's new database gives its views under a folder of its own.
   The 1.0 top keeps reading the 1.0 views, and the top's 1.2 stage reads the
   1.2 views and GDS, so it places the 1.2 partition four times. Flat timing
   runs again on both 1.2 netlists.

The 1.0 and 1.1 RTL, patches and scripts stay as they are, and ``make``
still rebuilds their final DEF files byte for byte. The power grid, pins,
outline and every macro stay as they are.

Sign-off
--------

Two configurations, ``isar_target-spares`` and ``isar_echo-spares``, take
the locked limits of their levels. Their [frozen] tables start from the
database that each grows from and keep ports, pins, pin order, outline and
placement. The clock tree is not kept, because the spare flops are new
sinks. The goals are set per cluster: at most 34 cells, two clock buffers
and one scan-enable buffer (37). The stage itself routes up to 16 nets a
cluster again (eight tie nets, two scan links and the chain's input, three
clock nets and two enable nets), and the router also moves wires of nearby
nets. The bound on rerouted nets is a quarter over the first trial's count
per cluster. No cell may move or be removed. The
own checks run on both new databases, and the floorplan check also holds
each cluster to its mix, ties, clock and place, and every register to its
reach.
