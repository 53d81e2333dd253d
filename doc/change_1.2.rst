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
counter of a few bits       a 2-bit event count or timeout                      2 flops, 1 XOR2, 1 NAND2, 1 INV
decode term                 one more address or kind in a decode               NAND2/NAND3, NOR2/NOR3,
                                                                                AOI21 or OAI21
inverted status bit         a status or enable of the wrong sense               1 INV
flop added to a path        a registered copy of a status or enable             1 flop (with reset)
hold delay                  a hold miss found late at the fast corner           1 or 2 delay cells
long or loaded net          a fix a cluster's distance from its loads           a drive-2 or drive-8 buffer
select                      a choice between an old and a new value             1 MUX2 or AOI21/OAI21
==========================  ==================================================  ===============================

Cluster mix
-----------

Every cluster holds the same 24 spares. The 16-bit compare of the first
row fits in one cluster with one NAND3 to spare, so the fix at the intake
(release 1.3, below) does not depend on a second cluster.

=======================  =====  ====================================================
cell                     count  serves
=======================  =====  ====================================================
``sg13g2_inv_1``         2      inverted bits, the enable of the compare
``sg13g2_buf_2``         1      re-driving a net inside the reach
``sg13g2_buf_8``         1      a fix that drives a long or loaded net
``sg13g2_nand2_1``       2      decode terms, compare tails, counter carry
``sg13g2_nand3_1``       4      wide compares (12 of 16 bits in the first level)
``sg13g2_nor2_1``        2      decode terms, OR of status bits
``sg13g2_nor3_1``        2      second level of a wide compare
``sg13g2_a21oi_1``       2      gating an enable with a condition, selects
``sg13g2_o21ai_1``       1      the dual of the above
``sg13g2_xor2_1``        1      counter bits, parity, a compare against a variable
``sg13g2_xnor2_1``       1      equality compares
``sg13g2_mux2_1``        1      selects
``sg13g2_dlygate4sd3_1`` 2      hold delay, about 0.6 ns at the slow corner each
``sg13g2_sdfrbpq_1``     2      the block's own scan flop with asynchronous reset
=======================  =====  ====================================================

A counter of three bits or more takes the flops of two clusters. Each
cluster also holds its tie cells (below), seven ``sg13g2_tielo`` and one
``sg13g2_tiehi``, so one cluster is 32 cells and about 405 um2 of cells.

Reach and the number of clusters
--------------------------------

A fix takes a signal from a register's neighbourhood to a cluster and the
result back, so it adds up to twice the distance from the register to the
cluster in wire, a spare's own delay, and the extra load on the start cell
that drives the new branch. At the slow corner the kit's Liberty gives these
slopes for the output load, and the flow's wire estimate gives 0.173 fF/um
and 2.07 ohm/um:

- a drive-1 NAND2 or inverter: 4.3 ps/fF;
- a drive-1 NOR2 at its rising output, the slowest spare of drive 1:
  9.1 ps/fF, with 0.09 ns of its own at light load.

With a start cell of the NAND2's slope driving the branch out to the
cluster and the NOR2 spare driving it back, a distance of D um adds
about (4.3 + 9.1) x 0.173 x D ps plus 0.09 ns. The wire's own RC is under
30 ps at these lengths. We allow a fix 1.0 ns at the slow corner, 12% of
the 8.51 ns period, which gives D = 390 um, so the reach is 400 um from every
register of the level's own logic to the centre of its nearest cluster.
Control logic takes more late fixes, and its paths pass through more
decode levels, so its registers get half the reach, 200 um (0.5 ns):

- top: ``u_intake``, ``u_datapath.u_sequencer``, ``u_datapath.u_window_manager``;
- partition: ``u_control``, ``u_cfg_receiver``.

A fix whose start cell is itself a weak NOR at its rising edge takes up to
1.3 ns at the full reach. Such a fix uses the cluster's buffer or a
nearer cluster.

The clusters are placed by a script from the start database
(scripts/spare_plan.py). Each control unit first gets a cluster at the
centre of its registers. Then, while a register lies beyond its reach,
the register farthest outside it picks, among the free places within its
reach, the one that brings the most uncovered registers within theirs.
A free place is a point of a 10 um grid whose 60 um square holds at
least twice a cluster's area free of cells (fill aside). On the 1.0
databases this gave:

==========  =========  ========  ===========  ========================  ================
level       registers  clusters  spare cells  of the level's logic      cells with ties
==========  =========  ========  ===========  ========================  ================
partition   2,743      10        240          19,068 cells, 1.3%        320
top         4,467      20        480          28,567 cells, 1.7%        640
==========  =========  ========  ===========  ========================  ================

The top's figure is above the usual 1% because its registers spread over
a strip of 5.9 mm2, so the reach and not the cell count sets the number
of clusters. The counts of release 1.2 are those that the script gives on
the released databases, and the run record lists them.

Where no cluster goes
---------------------

The script keeps every cluster centre 5 um clear of each macro's 10 um
halo and of each hard placement blockage. At the top the partition row is
closed from 15 um below its south edge up to the core's north edge, so no
spare lies in the channels between partitions or over a partition. The
floorplan reserves no routing channel at either level. The bank channels
inside the partition hold the bank's address and read-data registers
(plan.rst, Floorplan), so they take clusters like any other logic area.
Cells are legalized into free rows, so the placement blockages of the
halos keep spares out of them.

Names, ties and outputs
-----------------------

Every spare is named ``spare_<cluster>_<cell>_<n>``, for example
``spare_c07_nand3_1_2`` (cluster c07, the third NAND3), with the cell's
name without its ``sg13g2_`` prefix. Tie cells are ``spare_<cluster>_tielo_<n>``
and ``spare_<cluster>_tiehi_<n>``, and each drives one net of the same name.
A query such as ``get_cells spare_c07_*`` gives one cluster, and
``get_cells spare_*_nand3_1_*`` every spare NAND3.

Every spare input is tied low, on a tie net of at most 8 loads (the
library's fanout limit), except the flops' reset, which is tied high so
that the flops shift in scan. The tie cells stand inside their cluster,
so each tie net is a short Metal1 to Metal3 tree. A metal-only change
that uses a spare cuts its input from the tie net by rerouting that net
without the pin, and the tie cell stays in place. Spare outputs are left
unconnected, except the flops' Q, which drives the next scan input.

Clocks and scan of the spare flops
----------------------------------

A flop that a fix takes in must already have a balanced clock and a place
in scan, since neither can be added in metal only without a new buffer.
Each cluster's two flops therefore hang on the clock tree of the nearest
register's domain: on a leaf net within 100 um that has room under the
fanout limit of 8, or else on a new leaf buffer, a copy of that register's
leaf buffer on the same parent net, placed in the cluster. Where the
parent is full, a copy of the parent buffer goes on the net above, as in
release 1.1. Their arrival then matches their neighbours' within the
tree's own skew, and the run record gives the skew before and after.

The two flops join the scan chain of the nearest start scan flop of the
same clock domain, just ahead of it, so no chain changes its clock domain
or its last flop. Their scan enable is that flop's, buffered where a net
would pass 8 loads. Their data input is tied low and their reset tied high,
so in shift they pass the chain and in function they hold 0. The scan flush
shifts through every chain with the spares in it, and the chain lengths of
integration.rst change by two for each cluster that joins a chain.

A fix that takes a spare flop cuts its D from the tie and connects it to
the new logic, and cuts its reset from the tie and connects it to the
reset net of its domain (the partition's ``core_rst_n`` input, or the top's
synchronized core or link reset).

The partition's four copies
---------------------------

The partition is one design placed four times, so its spares and any fix
that uses them are the same in all four copies. A fix in the partition is
a metal-only change of the partition and goes into all four targets. The
top cannot reach the partition's spares, and the partition cannot reach
the top's.

The fix of release 1.3
----------------------

Release 1.3 stops ``LATE_COUNT`` at 0xFFFF. The count steps when the step
flop (``u_intake.late_step``) is set. The fix gates the step with a 16-bit
all-ones compare of the count: the new step is ``late_step`` and not all
ones. In the intake's own cluster:

1. four NAND3 and two NAND2 take the 16 count bits (low when their bits
   are all ones);
2. two NOR3 take those six (high when all ones);
3. one inverter gives the step's complement, and one AOI21 gives
   ``not (high1 and high2) and late_step`` (A1, A2 the NOR3 outputs, B1 the
   inverted step);
4. the AOI21's output replaces the step flop's Q at every load of that net.

That is 10 spares, all in one cluster within 200 um of every intake register.
The run of release 1.3 measures the path; the count path has the compare's
three levels added to a path that is short today.

How it is made
--------------

A scripted ECO stage on each level's released routed database:

1. The plan script places the clusters (above) and writes them for the
   layout stage.
2. The stage removes the fill, creates each cluster's spares and ties at its
   centre, and legalizes only them, with every start cell locked. No start
   cell moves, resizes or is removed.
3. The spare flops get their clock leaves and scan places, and the new nets
   are routed incrementally, with the antenna check and repair, then fill is
   put back.
4. The partition's new database gives its views, and the top's stage reads
   them, so the top places the 1.2 partition four times. Flat timing runs
   again on both 1.2 netlists.

The 1.0 and 1.1 RTL, patches and scripts stay as they are, and ``make``
still rebuilds their final DEF files byte for byte. The power grid, pins,
outline and every macro stay as they are.

Sign-off
--------

Two configurations, ``isar_target-spares`` and ``isar_echo-spares``, take
the locked limits of their levels. Their [frozen] tables start from the
database that each grows from and keep ports, pins, pin order, outline and
placement. The clock tree is not kept, because the spare flops are new
sinks. Goals: cells added within the plan's count (spares, ties, clock
and scan buffers), no cell moved or removed, and a bound on rerouted nets
from a first trial. The own checks run on both new databases, and the
floorplan check also holds each spare to its cluster and every register to
its reach.

What this plan leaves open
--------------------------

- A fix larger than one cluster's mix takes spares from several clusters,
  at more wire delay.
- Spares give no new SRAM, clock gate or synchronizer. A fix that needs
  one is not metal-only.
- The extra DRC rules of the kit run on the 1.2 partition. At the top they
  stay as recorded for 1.0 and are not run on the 1.2 top.
