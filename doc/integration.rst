ISAR echo generator integration notes
=====================================

.. |run| replace:: release 1.0 run of dfc3ccf
.. |run11| replace:: release 1.1 run of d4899df
.. |run13| replace:: sign-off run of 5230a38
.. |run14| replace:: make signoff-compact runs of 2dbb239 and 3b2804e

The ISAR echo generator goes into the chip as one hard block, ``isar_echo``.
The host sends pulse descriptors and configuration packets on a 32-bit link
at its west edge and takes replies from a second link there. For every pulse
the block sends a 512-sample echo toward the DAC interface from its east
edge. Four placements of the hardened partition ``isar_target`` hold one
target each, and the top's own logic runs along a strip below them. The
block contains 20 SRAMs of the kit, has one supply and two asynchronous
clocks, and runs at a line length of 32 points. The function, clocks and
floorplan are specified in plan.rst, and the ports, packets and registers in
interface.rst.

Release 1.4 is a derivative of the block in a smaller outline, 4,840.8 x
1,587.6 um, with the function of 1.3 and the partition of 1.2 (see Release
1.4 below). It is a second hard block with the same cell name and ports,
and a chip takes either it or the 2:1 block.

Release 1.5 changes how the two resets reach the link crossing, and adds a
minimum width for a reset asserted alone (Clocks and resets). Both blocks
are laid out again from the 1.5 RTL with the 1.2 partition, in the same
outlines, floorplans, pin places and supply straps, and their views are
built from those layouts: the 2:1 block's from build/isar_echo_spares, the
compact block's from build/isar_echo_compact_spares. The layout figures in
the sections below were measured on the layouts that each names (1.0 to
1.4) and were not measured again on the 1.5 layouts. The sign-off figures
of the 1.5 layouts are in runs/reset_1.5.rst and runs/signoff.csv.

Release 1.2 adds spare cells to both levels (see Spare cells below), and
release 1.3 stops ``LATE_COUNT`` at 0xFFFF by a metal-only change of the top
that uses them. The partition's views come from its 1.2 database and the
top's from its 1.3 database. Figures of 1.2 and 1.3 come from the |run13|,
``make signoff`` on a clean clone of that commit (runs/spares_1.2.rst,
runs/metal_1.3.rst). Release 1.1 changes the top by a functional ECO (see
Release 1.1 below). Figures of the ECO come
from the |run11|. Every other measured figure in these notes comes from the
|run|, ``make release`` on a clean clone of that commit, which rebuilt both levels to GDS,
ran the top's hold ECO and gave SIGNOFF PASS at both levels under the
release bars (runs/release_1.0.rst). Its final DEF files and recorded
figures are the same as those of the earlier release runs of 22b93b5 and
671f8dd. Each table names the run that its figures come from.

Release 1.4
-----------

The compact top is the 1.3 block laid out again in 7.69 mm2 instead of
11.71 mm2 (change_1.4.rst). Its function, ports, registers, clocks, resets,
scan chains, port budgets and partition (the 1.2 database, placed four
times) are those of 1.3. For the chip it differs in outline, pin places,
supply straps, clock insertion and timing views. Its views are built by
``make views-compact`` into build/views/isar_echo_compact, under the same
cell name ``isar_echo`` as the 2:1 block's, so a chip library takes the
whole set from one of the two folders and never mixes them. Its figures
come from the |run14| (runs/compact_1.4.rst).

The die is (0, 0) to (4,840.80, 1,587.60) um, with its core from (9.60,
7.56) to (4,831.20, 1,580.04) um. The partitions stand R0 along the north
edge of the core as in 1.3, and the four SRAMs lie in one row along the
south edge, MX, pins facing north:

=======================================================================  ====================  ===========
instance                                                                 origin (um)           orientation
=======================================================================  ====================  ===========
``u_target0``                                                            (9.60, 408.24)        R0
``u_target1``                                                            (1,224.96, 408.24)    R0
``u_target2``                                                            (2,440.32, 408.24)    R0
``u_target3``                                                            (3,655.68, 408.24)    R0
``u_datapath.u_ifft.g_pair[0].u_first.g_ram_delay.u_delay_ram.u_macro``  (1,971.84, 15.12)     MX
``u_datapath.u_window_manager.g_window[0].u_window.u_macro``             (2,694.24, 15.12)     MX
``u_datapath.u_window_manager.g_window[1].u_window.u_macro``             (3,399.36, 15.12)     MX
``u_datapath.u_window_manager.g_window[2].u_window.u_macro``             (4,104.48, 15.12)     MX
=======================================================================  ====================  ===========

The pins keep their edges, layers, shapes and pitch (see Outline and pins),
and move along the edges into the strip. West and east pins stand below
the partitions' keep-out, south pins west of the SRAM row:

=====  ==========================================  ===  =======  =========  =========
edge   ports                                       dir  layer    first um   last um
=====  ==========================================  ===  =======  =========  =========
west   ``reply_valid``, ``reply_last``             out  Metal3   87.36      89.88
west   ``reply_data[0]`` to ``[31]``               out  Metal3   92.40      170.52
west   ``reply_ready``                             in   Metal3   173.04     173.04
west   ``link_valid``, ``link_last``               in   Metal3   237.30     239.82
west   ``link_data[0]`` to ``[31]``                in   Metal3   242.34     320.46
west   ``link_ready``                              out  Metal3   322.98     322.98
east   ``echo_valid``, ``echo_start``,             out  Metal3   287.28     292.32
       ``echo_mark``
east   ``echo_data[0]`` to ``[31]``                out  Metal3   294.84     372.96
south  ``link_rst_n``, ``link_clk``                in   Metal4   298.56     301.44
south  ``scan_in[0]`` to ``[5]``                   in   Metal4   584.16     598.56
south  ``scan_out[0]`` to ``[5]``                  out  Metal4   601.44     615.84
south  ``scan_in[6]`` to ``[11]``                  in   Metal4   984.00     998.40
south  ``scan_out[6]`` to ``[11]``                 out  Metal4   1,001.28   1,015.68
south  ``core_rst_n``, ``core_clk``,               in   Metal4   1,295.52   1,304.16
       ``test_mode``, ``scan_en``
south  ``scan_in[24]`` to ``[31]``                 in   Metal4   1,528.32   1,548.48
south  ``scan_out[24]`` to ``[31]``                out  Metal4   1,551.36   1,571.52
south  ``scan_in[12]`` to ``[17]``                 in   Metal4   1,734.24   1,748.64
south  ``scan_out[12]`` to ``[17]``                out  Metal4   1,751.52   1,765.92
south  ``scan_in[18]`` to ``[23]``                 in   Metal4   1,884.00   1,898.40
south  ``scan_out[18]`` to ``[23]``                out  Metal4   1,901.28   1,915.68
=====  ==========================================  ===  =======  =========  =========

All scan pins of the four partitions now lie west of x = 1,920 um, so the
chip's scan routing reaches partitions 2 and 3 from under partitions 0 and
1. The TopMetal2 straps keep their width, pitch and ends at x = 0 and
4,840.80 um: 40 of ``VSS`` (first at y = 12.56 to 22.56 um, last at
1,572.56 to 1,582.56 um) and 39 of ``VDD`` (last at 1,552.56 to
1,562.56 um), fed at both ends like those of 1.3. The blockage that keeps
top cells away from the partitions runs from (9.60, 398.24) to (4,831.20,
1,580.04) um, and the LEF obstructs the whole die as in 1.3.

=========================================  ==================  ==================
figure                                     1.3 top             1.4 compact
=========================================  ==================  ==================
setup slack, func, slow (ns)               +0.554              +0.262
hold slack, worst (ns)                     +0.061              +0.062
hold slack, func, fast (ns)                +0.068              +0.064
mean clock arrival, core_clk, slow (ns)    3.004               2.811
mean clock arrival, link_clk, slow (ns)    3.075               2.599
clock skew, slow (ns)                      0.178               0.331
port skew, slow (ns)                       0.080               0.193
placed cells                               32,595              31,489
spare clusters                             34                  28
power at the workload (mW)                 70.28               69.91
static IR drop (%)                         0.085               0.040
=========================================  ==================  ==================

The port budgets of 1.3 hold unchanged (the sign-off's port check passed
them). The clock insertion at the ports is about 0.2 ns (core) and 0.5 ns
(link) shorter than in 1.3, which the derivative's Liberty views carry;
a chip that moves from one block to the other must take the new views,
not only the new LEF. The spare clusters are listed in the layout's DEF
(``spare_cNN_*``); they keep the mix of release 1.2. Power and IR drop
rest on the typical corner and are estimates. Not run on the derivative:
the kit's extra DRC rules and density rules (no metal fill in the GDS) and
a gate-level capture simulation with scan patterns.

Release 1.3
-----------

This section describes the metal-only change of the 1.3 layout (tag
``v1.4``). From release 1.5 the change is in the RTL, and both tops are
laid out from it, so their spare clusters are all unused.

Release 1.3 changes one register: ``LATE_COUNT`` (0x05) holds at 0xFFFF
instead of wrapping (interface.rst, Late descriptors). Nothing else changes
at any port. The change was made on the routed 1.2 top in metal only, with
ten spares of cluster c04 (change_1.3.rst), which now serve the fix and are
no longer free:

=====================================  =========================================
spares now in use                      function
=====================================  =========================================
``spare_c04_nand3_1_0`` to ``_3``,     first level of the 16-bit all-ones
``spare_c04_nand2_1_0``, ``_1``        compare of ``late_count``
``spare_c04_nor3_1_0``, ``_1``         second level
``spare_c04_inv_1_0``                  complement of ``u_intake.late_step``
``spare_c04_a21oi_1_0``                the gated step into the counter
=====================================  =========================================

The change needs nine masks, Metal1 to Metal5 and Via1 to Via4. Every base
layer and TopVia1 to TopMetal2 are those of 1.2 (``make metal-masks``). The
block's GDS holds no metal fill, so the chip's fill must be made again on
the changed layers. Cluster c04 keeps its other 14 spares, its two flops
among them, and every other cluster is untouched.

=========================================  ==================  ==================
figure                                     1.2 top             1.3 top
=========================================  ==================  ==================
setup slack, func, slow (ns)               +0.560              +0.554
hold slack, worst (ns)                     +0.061              +0.061
hold slack, func, fast (ns)                +0.068              +0.068
clock skew, slow (ns)                      0.178               0.178
port skew, slow (ns)                       0.080               0.080
clock latency, slow (ns)                   3.075               3.075
placed cells                               32,595              32,595
cell area (um2)                            547,615             547,615
wire length (um)                           1,997,024           1,997,701
power at the workload (mW)                 70.282              70.283
clock network power (mW)                   7.439               7.439
leakage (uW)                               7.895               7.895
static IR drop (%)                         0.085               0.085
=========================================  ==================  ==================

Both columns come from the |run13|. The change moved no clock arrival:
the mean arrivals at the slow corner are those of 1.2 (3.004 ns on
``core_clk``, 3.075 ns on ``link_clk``), and the 1.3 sign-off passed the
same port budgets. Flat timing with the partitions gives +2.864 ns of setup
(slow) and +0.187 ns of hold (fast) on every path through the changed nets
(runs/metal_1.3.rst).

Release 1.2
-----------

Release 1.2 adds spare cells to both levels (see Spare cells below) and
changes no function. Every start cell keeps its place, size and
connections, except that the spare flops join scan chains and the clock
tree, and the scan chains grow by two flops for each cluster.

==================================  ============  ============  ============  ============
figure                              1.0           1.2           1.1 top       1.2 top
                                    partition     partition
==================================  ============  ============  ============  ============
setup slack, func, slow (ns)        +0.093        +0.110        +0.558        +0.560
hold slack, worst (ns)              +0.064        +0.064        +0.061        +0.061
hold slack, func, fast (ns)         +0.064        +0.064        +0.068        +0.068
clock skew, slow (ns)               0.180         0.189         0.159         0.178
port skew, slow (ns)                0.086         0.098         0.076         0.080
clock latency, slow (ns)            1.342         1.344         3.074         3.075
placed cells                        20,015        20,636        31,409        32,595
cell area (um2)                     336,001       343,890       532,412       547,615
wire length (um)                    1,091,266     1,100,270     1,975,458     1,997,024
power at the workload (mW)          11.313        11.593        68.508        70.282
clock network power (mW)            3.151         3.249         7.116         7.439
leakage (uW)                        4.951         5.050         7.700         7.895
static IR drop (%)                  0.114         0.114         0.060         0.085
==================================  ============  ============  ============  ============

All columns come from the |run13|, which judged the 1.0 partition and the
1.1 top again on layouts byte-equal to their releases'. The spares add
about 0.26 mW to each partition and 0.61 mW to the top's own logic at the
workload (an estimate at the typical corner): the spare flops, whose clock
pins toggle, take 0.18 mW and 0.33 mW of it, the clock buffers that serve
them 0.08 mW and 0.28 mW, and the tied gates nothing in the third digit.
Their leakage is 0.10 uW a partition and 0.20 uW at the top (``make
spare-figures``). The port budgets below are those of 1.0, and
the 1.2 sign-off of each level passed them.

Release 1.1
-----------

Release 1.1 adds ``LATE_COUNT`` at register address 0x05 (interface.rst,
Late descriptors). It went into the routed 1.0 top as a functional ECO
(runs/eco_1.1.rst), and ``make views`` takes the top's views from the ECO
database. The partitions, the macros, the pins, the outline, the power grid
and the port budgets are those of 1.0, and so are the partition's views.

=========================================  ==================  ==================
figure                                     1.0 top             1.1 top (ECO)
=========================================  ==================  ==================
setup slack, func, slow                    +0.629 ns           +0.558 ns
hold slack, worst (shift, fast)            +0.056 ns           +0.061 ns
hold slack, func, fast                     +0.067 ns           +0.068 ns
clock skew / port skew, slow               0.161 / 0.082 ns    0.159 / 0.076 ns
clock latency (latest mean arrival), slow  3.068 ns            3.074 ns
placed cells / logic cells                 30,614 / 23,268     31,409 / 23,488
cell area                                  523,692 um2         532,412 um2
wire length                                1,883,780 um        1,975,458 um
power at the workload (typical, estimate)  68.3 mW             68.5 mW
static IR drop                             0.060%              0.060%
scan flops (whole block)                   15,439              15,457
=========================================  ==================  ==================

The 18 new flops (``u_intake.late_count``, ``late_step`` and
``late_counted``) are clocked by three new leaf buffers on a new branch of
the core clock tree, a copy of ``clkbuf_21_5__f_core_clk`` on
``clknet_20_3_0_core_clk``, at the depth of the intake's other registers.
They join scan chain 24 just ahead of ``u_intake.error_seen``. A read of
0x05 without ``link_last`` on word 1 now gives code 3, where 1.0 gave code 4.

The 1.0 columns come from the |run| and the 1.1 column from the |run11|,
``make signoff`` on a clean clone of that commit, which rebuilt both 1.0
levels (final DEF files byte-equal to 1.0's), ran the ECO and gave SIGNOFF
PASS for ``isar_target``, ``isar_echo`` and ``isar_echo-eco``. The
insertion delays and port budgets below (Clocks and resets, Port timing
budgets) are those of 1.0. At the slow corner the ECO moved the mean clock
arrival by 3 ps on ``core_clk`` (2.999 to 3.002 ns) and by 6 ps on
``link_clk`` (3.068 to 3.074 ns), and the ECO's sign-off passed the same
port budgets.

Spare cells
-----------

Release 1.2 adds spare cells to both levels, so that a later fix can be
made in metal only once the base masks are ordered (change_1.2.rst). The
spares stand in clusters of one mix over each level's standard-cell area,
18 in the partition and 34 at the top, more densely round the control
logic. Every register of a level's own logic lies within 300 um of a
cluster, and every register of the top's intake, sequencer and window
manager and of the partition's target control and configuration receiver
within 150 um. At the slow corner a fix through a drive-1 NAND2 and NOR2 at
those distances adds about 1.23 ns and 0.69 ns (``make spare-reach``).

Each cluster holds these 34 cells:

======================================  =====  ====================================
cells                                   count  inputs
======================================  =====  ====================================
``sg13g2_inv_1``                        2      tied low
``sg13g2_buf_2``, ``sg13g2_buf_8``      1 + 1  tied low
``sg13g2_nand2_1``, ``sg13g2_nand3_1``  2 + 4  tied low
``sg13g2_nor2_1``, ``sg13g2_nor3_1``    2 + 2  tied low
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``  2 + 1  tied low
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``   1 + 1  tied low
``sg13g2_mux2_1``                       1      tied low
``sg13g2_dlygate4sd3_1``                2      tied low
``sg13g2_sdfrbpq_1``                    2      D low, RESET_B high, clock and scan
                                               connected
``sg13g2_tielo``, ``sg13g2_tiehi``      7 + 1  drive the tied inputs, 8 pins each
                                               at most
``sg13g2_antennanp``                    2      unconnected, for a long new net
======================================  =====  ====================================

Names follow one pattern: ``spare_<cluster>_<cell>_<n>``, with the cell's
name without its ``sg13g2_`` prefix (``spare_c04_nand3_1_2`` is the third
NAND3 of cluster c04). Tie cells are ``spare_<cluster>_tielo_<n>`` and
``spare_<cluster>_tiehi_<n>``, and their nets have ``_net`` added. The clock
buffers that serve spare flops are ``spare_<cluster>_clock_leaf`` and
``spare_<cluster>_clock_branch``. In a layout session, ``get_cells
spare_c04_*`` gives one cluster and ``get_cells spare_*_nor3_1_*`` every
spare NOR3. Spare outputs are unconnected, except the flops' Q.

The spare flops take the clock that most of their cluster's registers have,
on a branch of buffers and inverters only, never behind a clock gate, so a
flop that a fix takes in is clocked in every cycle. They sit on a leaf with
room or on a new leaf buffer, a copy of a neighbour's leaf buffer on the same
parent net. Each cluster's two flops stand in one scan chain, next to each
other, ahead of the nearest scan flop of their clock. The tables give each
cluster's mean place, its clock, the clock net of its flops, and its chain
with the flops' positions counted from ``scan_in`` (0 is the first flop).
Both tables are written by ``make spare-tables``, the partition's from its
1.2 layout and the 2:1 top's from its 1.5 layout.

.. include:: spare_clusters_isar_target.rst

.. include:: spare_clusters_isar_echo.rst

The partition's clusters are inside the hardened block, so they serve
fixes of the partition, in all four copies alike, and the top's serve the
top's own logic. Cluster c04 of the top stands within 114 um of all 18
``u_intake.late_*`` registers and is kept for the fix of ``LATE_COUNT``
that release 1.3 plans (change_1.2.rst).

A metal-only change uses a spare as follows:

1. It takes the spare's input pins off their tie net and routes that tie
   net again without them. The tie cell stays.
2. It connects the inputs and the output to the nets of the fix and routes
   only those nets, on metal and vias. No cell is added, removed, moved or
   resized, fill included, so every base layer stays as it was.
3. A spare flop's D comes off its tie and takes the fix's logic, its reset
   comes off the tie and takes the reset of the register that it copies or
   extends, and its Q stays on its scan chain as it gains the fix's loads.
4. Where a new net is long enough to break the antenna ratio on a spare's
   gate (about 240 um of Metal2 or Metal3 on one drive-1 input), one of the
   cluster's two diodes joins it.

Placement blockages keep spares out of the macros' halos, and none stands
in the channels between partitions or over the partition row.

Hand-off views
--------------

``make views`` collects the views of both levels under
``build/views/LEVEL/``, for ``isar_echo`` and ``isar_target``. The chip
reads the top's views. The partition's serve a chip flow that descends into
the top (flat timing, flat LVS), because the top's netlist instantiates
``isar_target`` four times and the top's GDS takes in the partition's. A
view that cannot be built fails the target, and views are never committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents and what it is made from
   * - ``LEVEL.odb``
     - final database of the level: the partition after routing, filler
       cells and the spare cells of release 1.2 (``make spares``), the top
       after routing, its hold ECO and its spare cells (``make spares``;
       ``make compact`` for the compact block)
   * - ``LEVEL.gds``
     - layout, the flow's merge of the final database with the kit's cell
       and SRAM layouts, and at the top also with ``isar_target.gds``
   * - ``LEVEL.lef``
     - abstract of the final database: signal pins with their antenna data,
       supply pins, and an obstruction over the whole die on every layer
       that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C for the cells and -55 C for the SRAMs), each written
       in a layout session with only that corner loaded, from the final
       database with propagated clocks, the flow's extracted wires and the
       functional SDC without its ``set_driving_cell`` lines
   * - ``LEVEL.v``
     - final netlist, written from the final database
   * - ``LEVEL_power.v``
     - the same netlist with supply pins, for the kit's LVS
   * - ``LEVEL.spef``
     - parasitics of the final database, extracted by the flow's final
       report with the kit's one OpenRCX rule set (nominal)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints (``constraints/LEVEL_MODE.sdc``) as written
       from the final database to stand alone, with the clock reference of
       the port budgets resolved there into the clock pin of the register
       nearest the mean arrival, and with propagated clocks

The database is in the format of the project's router (tools/README.rst),
so a chip flow on other tools takes the layout from the GDS and the LEF.
The committed constraints take the clock reference of their port budgets
from a procedure of the sign-off command (``/opt/signoff/sdc.tcl``), so
they are read only where that command is installed. The SDC views need it
no more, and their reference pins name registers of the final netlist. The
Liberty views of all three corners use the flow's one extraction, with the
kit's nominal rules. The timing figures in these notes come from the
sign-off command's own extraction, which scales the nominal capacitance by
1.12 for slow and 0.88 for fast (its corners note), and not from the SPEF
view. The kit's OpenRCX rules hold one corner, so there is one SPEF view. We
tried the max, nominal and min rule files that the kit keeps for another
flow (libs.tech/librelane/openrcx) on the top's final database of the |run|:
over the top's 30,588 nets the nominal file gave 617 pF and the max file
688 pF, against 257 pF from the OpenRCX rule set and 247 pF from the
sign-off command's extraction, so those files are not used for views.

``make check-512x64`` searches every netlist, DEF and GDS that the flow
writes for the withdrawn 512x64 SRAM.

Outline and pins
----------------

The top's die is (0, 0) to (4,840.80, 2,419.20) um, 2:1, with its core from
(9.60, 7.56) to (4,831.20, 2,411.64) um. Its width is four partition dies of
1,175.52 by 1,171.80 um, three channels of 39.84 um and two margins of 9.6
um (plan.rst, RTL freeze and outlines).

The pins are on the west, east and south edges, none on the north. West and
east pins are Metal3 shapes 1.0 um deep and 0.3 um wide at a pitch of 2.52
um, south pins Metal4 shapes 0.3 um wide and 1.0 um deep at a pitch of 2.88
um, six routing tracks in both cases, and the pins stand in groups. Each centre lies 0.5 um inside its
edge (x = 0.5 um on the west, x = 4,840.30 um on the east, y = 0.5 um on the
south). The table gives the other coordinate of the first and last pin of
each group, measured along the edge from the die's south-west corner,
from the top's LEF and final DEF of the |run|, which agree. Within a group
the pins follow in the order listed, bus bits in ascending order.

=====  ==========================================  ===  =======  =========  =========
edge   ports                                       dir  layer    first um   last um
=====  ==========================================  ===  =======  =========  =========
west   ``reply_valid``, ``reply_last``             out  Metal3   477.12     479.64
west   ``reply_data[0]`` to ``[31]``               out  Metal3   482.16     560.28
west   ``reply_ready``                             in   Metal3   562.80     562.80
west   ``link_valid``, ``link_last``               in   Metal3   777.00     779.52
west   ``link_data[0]`` to ``[31]``                in   Metal3   782.04     860.16
west   ``link_ready``                              out  Metal3   862.68     862.68
east   ``echo_valid``, ``echo_start``,             out  Metal3   1,107.12   1,112.16
       ``echo_mark``
east   ``echo_data[0]`` to ``[31]``                out  Metal3   1,114.68   1,192.80
south  ``link_rst_n``, ``link_clk``                in   Metal4   298.56     301.44
south  ``scan_in[0]`` to ``[5]``                   in   Metal4   884.16     898.56
south  ``scan_out[0]`` to ``[5]``                  out  Metal4   901.44     915.84
south  ``scan_in[6]`` to ``[11]``                  in   Metal4   1,884.00   1,898.40
south  ``scan_out[6]`` to ``[11]``                 out  Metal4   1,901.28   1,915.68
south  ``core_rst_n``, ``core_clk``,               in   Metal4   2,545.92   2,554.56
       ``test_mode``, ``scan_en``
south  ``scan_in[24]`` to ``[31]``                 in   Metal4   2,828.64   2,848.80
south  ``scan_out[24]`` to ``[31]``                out  Metal4   2,851.68   2,871.84
south  ``scan_in[12]`` to ``[17]``                 in   Metal4   3,284.16   3,298.56
south  ``scan_out[12]`` to ``[17]``                out  Metal4   3,301.44   3,315.84
south  ``scan_in[18]`` to ``[23]``                 in   Metal4   3,884.16   3,898.56
south  ``scan_out[18]`` to ``[23]``                out  Metal4   3,901.44   3,915.84
=====  ==========================================  ===  =======  =========  =========

Floorplan inside the block
--------------------------

The partitions stand R0 in one row along the north edge of the core, and
the top's logic and its four SRAMs fill the strip of 1,232.28 um below
them. The placements are those of the top's final DEF in the |run|.

=======================================================================  ====================  ===========
instance                                                                 origin (um)           orientation
=======================================================================  ====================  ===========
``u_target0``                                                            (9.60, 1,239.84)      R0
``u_target1``                                                            (1,224.96, 1,239.84)  R0
``u_target2``                                                            (2,440.32, 1,239.84)  R0
``u_target3``                                                            (3,655.68, 1,239.84)  R0
``u_datapath.u_window_manager.g_window[0].u_window.u_macro``             (4,105.44, 26.46)     MX
``u_datapath.u_window_manager.g_window[1].u_window.u_macro``             (4,105.44, 306.18)    R0
``u_datapath.u_window_manager.g_window[2].u_window.u_macro``             (4,105.44, 544.32)    MX
``u_datapath.u_ifft.g_pair[0].u_first.g_ram_delay.u_delay_ram.u_macro``  (4,088.16, 824.04)    R0
=======================================================================  ====================  ===========

The row's north edge is the core's (2,411.64 um), and the channels between
partitions are 39.84 um. The block keeps these placement blockages of its
own:

- one hard blockage from 10 um below the partitions' south edge to the
  core's north edge, (9.60, 1,229.84) to (4,831.20, 2,411.64) um, so that
  no top cell stands in the channels or beside the partitions,
- a hard keep-out of 10 um round each of the top's SRAMs,
- in each partition, a 10 um keep-out round each of its four SRAMs
  (memory_map.rst gives their places).

Blockages over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The top's LEF obstructs the whole die on Metal1, Metal2, Metal3, Metal4,
Metal5, TopMetal1 and TopMetal2. The chip places nothing inside the die and
routes nothing over it on any layer. Signals connect at the edge pins, and
the supplies at the ends of the TopMetal2 straps on the west and east
edges.

Inside, the top routes signals on Metal2 to TopMetal1 and the partitions
on Metal2 to Metal5 (the sign-off's routing check and wire lengths of the
|run|: no signal wire on Metal1 and none above each level's top layer). TopMetal2 carries only the top's supply straps, which cover the
whole die. The power grid also uses TopMetal1 straps, the Metal5 macro
grids over every SRAM and the Metal1 rails.

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS``, and the SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside it. The straps below are set by
flow/isar_echo/pdn.tcl and flow/isar_target/pdn.tcl, and the positions come
from the top's LEF of the |run|.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 8 12 38

   * - straps
     - layer
     - width
     - pitch
     - direction
     - where
   * - top, ``VDD`` and ``VSS`` pins
     - TopMetal2
     - 10 um
     - 40 um
     - east-west
     - 60 of each net over the whole die, alternating 20 um apart, ``VSS``
       first at y = 12.56 to 22.56 um and ``VDD`` last at 2,392.56 to
       2,402.56 um
   * - top, over the strip
     - TopMetal1
     - 4 um
     - 75.6 um
     - north-south
     - feed the strip's rails and stop at the partitions
   * - SRAM grids, both levels
     - Metal5
     - 2 um
     - 20 um
     - east-west
     - over each SRAM, crossing its upright Metal4 supply pins
   * - partition pins
     - TopMetal1
     - 4 um
     - 75.6 um
     - north-south
     - 16 of each net in each partition, among them a ``VDD`` strap at the
       west edge and a ``VSS`` strap at the east edge, joined by the top

Each TopMetal2 strap is a pin along its whole length and ends at x = 0 and
x = 4,840.80 um, where the chip must feed it at both ends. The top joins
the partitions' TopMetal1 pins from its TopMetal2 straps, and a partition is
fed at those pins only.

The static IR drop is budgeted at 3% a rail, 1.5% in the partition from its
pins and 1.5% in the top from the strap ends, because the drops of the two
levels add. The drop in the chip's grid up to the strap ends is outside the
block's 3%. The sign-off's static analysis, at the workload's power,
measured:

===============  ======  ===================  ===================  ==========
level            share   VDD drop             VSS drop             run
===============  ======  ===================  ===================  ==========
``isar_target``  1.5%    0.098% (1.17 mV)     0.114% (1.37 mV)     |run|
``isar_echo``    1.5%    0.040% (0.478 mV)    0.060% (0.717 mV)    |run|
sum              3%      0.138%               0.174%
===============  ======  ===================  ===================  ==========

The analysis holds every pin shape at the ideal supply. At the top this
includes the full length of each TopMetal2 strap, so the measured drop
leaves out the drop along the straps from their fed ends. A hand estimate,
not a run, puts that at about 0.07% for a strap of 7.0 ohm (0.0145 ohm per
square over 4,840.8 by 10 um) carrying an even share of the block's current
(56.9 mA over 60 straps) fed at both ends. The partition's run likewise
holds its TopMetal1 pins ideal along their length, where in the top they
are fed from a TopMetal2 strap every 40 um.

The supply current at the workload comes from the sign-off power figure of
each level (the testbench's workload run, four moving targets at one pulse
per 512 cycles for 253 us). It is an estimate, because it rests on the
typical corner's models only and on activity from a run without cell
delays, which leaves out glitch power. The top counts each partition with
the figure of the partition's own run.

.. list-table::
   :header-rows: 1
   :widths: 50 15 20 15

   * - level
     - power
     - current at 1.2 V
     - run
   * - ``isar_target``, one placement
     - 11.31 mW
     - 9.43 mA
     - |run|
   * - ``isar_echo`` own logic and SRAMs, the whole block less four
       partitions
     - 23.02 mW
     - 19.19 mA
     - |run|
   * - ``isar_echo`` whole block, as the chip sees it
     - 68.28 mW
     - 56.90 mA
     - |run|

Of the block's 68.28 mW, 7.05 mW is the top's clock network and 46.91 mW
the macros with the four partitions. Leakage is under 0.01 mW at both
levels. Power at the slow and fast corners and the peak current were not
computed.

Clocks and resets
-----------------

========  ======================  ===================  =====  ======================================
clock     port                    period               mode   clocks
========  ======================  ===================  =====  ======================================
core_clk  ``core_clk``            8.51 ns (117.5 MHz)  func   the core, the partitions, the echo port
link_clk  ``link_clk``            16.0 ns (62.5 MHz)   func   link side of the FIFOs and replies
scan_clk  both clock ports        40.0 ns              shift  every register
========  ======================  ===================  =====  ======================================

The functional clocks are asynchronous, and every path between them runs
through the link FIFO or the reply FIFO. The partitions' clock pins are
sinks of the top's clock tree with the insertion delay that the partition's
Liberty views give.

The insertion delays below are the sign-off timing runs' arrivals at every
register clock pin, from the block's clock pin, without derate and with the
sign-off's extracted wires of each corner (the ``sink`` rows of
``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``). Their means are the
report's ``clock_arrival`` figures, and the skew is the latest arrival less
the earliest. The top's rows cover its own registers (3,832 on
``core_clk``, 635 on ``link_clk``). The partition's row is from its own
clock pin to its 2,743 registers. The flow's clock tree reports
(``build/LEVEL/clock_tree.rpt``) come from before timing repair and are not
used here.

==================  ======  =====  =====  =====  =====  ======
clock               corner  min    mean   max    skew   run
==================  ======  =====  =====  =====  =====  ======
top ``core_clk``    slow    2.953  2.999  3.114  0.161  |run|
top ``core_clk``    typ     1.858  1.894  1.963  0.105  |run|
top ``core_clk``    fast    1.258  1.289  1.335  0.077  |run|
top ``link_clk``    slow    3.058  3.068  3.081  0.023  |run|
top ``link_clk``    typ     1.906  1.914  1.923  0.016  |run|
top ``link_clk``    fast    1.289  1.296  1.302  0.014  |run|
top ``scan_clk``    slow    2.953  3.008  3.114  0.161  |run|
top ``scan_clk``    typ     1.858  1.897  1.963  0.105  |run|
top ``scan_clk``    fast    1.258  1.290  1.335  0.077  |run|
partition           slow    1.277  1.342  1.457  0.180  |run|
partition           typ     0.785  0.834  0.923  0.139  |run|
partition           fast    0.507  0.546  0.619  0.112  |run|
==================  ======  =====  =====  =====  =====  ======

All figures are in ns. The top's sign-off times the partitions through their
Liberty views and reports no arrival at a partition's registers. Flat timing
across both levels (``make flat-timing`` in the |run|) met every path
across the partition boundary, with +0.888 ns setup at slow and +0.173 ns
hold at fast in functional mode. The Liberty views give the chip the
insertion delay as clock tree path arcs, and each session's log prints the
latency that the view was written with
(``build/isar_echo/logs/.../abstract_CORNER.log``).

The chip must provide the resets as follows:

- ``core_rst_n`` and ``link_rst_n`` are active low and can be asserted and
  released asynchronously. Each release passes a two-flop synchronizer in
  every domain that the pin resets, so those clocks must run for two edges
  before the domain leaves reset. The four resets and what they reset are
  listed in plan.rst (Reset synchronizers).
- ``core_rst_n`` resets the core logic and, unregistered from
  ``u_core_reset_sync``, all four partitions. ``link_rst_n`` resets the
  reply serializer and the framing flag. The FIFO sides take both pins, so
  either reset empties both FIFOs. Either can be asserted alone at any time
  (plan.rst, Link reset alone and Core reset alone).
- A pin asserted alone must stay low for at least three periods of the
  other domain's clock, and that clock must run meanwhile. At the rated
  clocks that is 48.0 ns for ``core_rst_n`` and 25.53 ns for
  ``link_rst_n``. A shorter pulse can reset one side of a FIFO and not the
  other. With both pins low each side is reset at once by its own pin, so
  a reset of both needs no minimum width.
- Both must be asserted at power-up, because the reply serializer and the
  link framing flag are cleared only by ``link_rst_n`` and the core only by
  ``core_rst_n``.
- The releases need no ordering, because ``link_ready`` stays low until
  both FIFO sides are out of reset. plan.rst (Ports during reset) gives
  the ``link_clk`` edges at which it falls and rises.
- After ``core_rst_n`` is released, the block zeroes its three echo windows
  over 512 core cycles and takes no descriptor meanwhile
  (``STATUS.ready`` = 0).
- In functional mode the reset pins have no budget against either clock.
  Inside the block each pin reaches its synchronizers within 8.0 ns.

Test mode. ``test_mode`` and ``scan_en`` are static 0 in functional
operation. With ``test_mode`` at 1 every synchronizer passes its raw pins,
so the test controller drives the resets directly, and ``scan_en`` at 1 makes
every scan flop take its chain input and opens every clock gate. Shift is
described under Scan.

Port timing budgets
-------------------

The budgets are the chip's share of each period, taken against the mean
arrival of the clock at the block's port registers. An input delay is the
time after that edge at which the chip's data reaches the pin, and an output
delay is the time that the chip's path needs from the pin to the next edge.
Minimum delays are 0 for every port. Every input is assumed to be driven by
an ``sg13g2_buf_4`` and every output to carry 10 fF, in both modes.

The chip therefore owes the block the following:

- data at every input within the input delay after the clock edge at the
  port registers, and held until that edge has passed,
- a path from every output to its capture flop that needs no more than the
  output delay and no hold time beyond the edge,
- clock timing that allows for the insertion delay from the block's clock
  pins to its port registers, which the Liberty views contain. The port
  registers share the mean arrival of the table above within 0.045 ns on
  ``core_clk`` and 0.013 ns on ``link_clk`` at slow (port skew, sign-off
  clocks check).

The table gives each interface's budget and the worst slack of the
sign-off's functional timing on its ports, setup at slow and hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 14 12 12 10

   * - ports
     - clock
     - mode
     - chip budget
     - setup slack
     - hold slack
     - run
   * - ``link_valid``, ``link_last``, ``link_data``, ``reply_ready``
     - link_clk
     - func
     - input 6.4 ns
     - +5.394 ns
     - +0.106 ns
     - |run|
   * - ``link_ready``, ``reply_valid``, ``reply_last``, ``reply_data``
     - link_clk
     - func
     - output 8.0 ns
     - +6.051 ns
     - +0.252 ns
     - |run|
   * - ``echo_valid``, ``echo_start``, ``echo_mark``, ``echo_data``
     - core_clk
     - func
     - output 3.8 ns
     - +3.145 ns
     - +0.193 ns
     - |run|
   * - ``scan_in`` bits 0 to 30
     - core_clk
     - func
     - input 2.0 ns
     - +4.192 ns
     - +0.067 ns
     - |run|
   * - ``scan_out`` bits 0 to 30
     - core_clk
     - func
     - output 2.0 ns
     - +3.779 ns
     - +0.345 ns
     - |run|
   * - ``scan_in[31]``
     - link_clk
     - func
     - input 2.0 ns
     - +12.300 ns
     - +0.149 ns
     - |run|
   * - ``scan_out[31]``
     - link_clk
     - func
     - output 2.0 ns
     - +12.071 ns
     - +0.462 ns
     - |run|
   * - ``core_rst_n``, ``link_rst_n`` (recovery at the synchronizers)
     - none
     - func
     - 8.0 ns inside the block
     - +4.836 ns
     - not timed
     - |run|
   * - all data, scan and reset ports
     - scan_clk
     - shift
     - 16.0 ns
     - see Scan
     -
     -

The ``scan_in`` hold slack of +0.067 ns is also the block's worst
functional hold. The slacks come from the ``slack`` rows of the sign-off
timing runs' ``sta.tsv`` files.

The Liberty views differ from the block in three ways.

- The view writer leaves out every exception given with ``-through`` or
  ``-to`` and warns that the model may then be too tight, as the three
  sessions of the top's views print in the |run|. In the top these are the
  ``set_max_delay`` bounds and hold false paths of the two clock crossings,
  so the views are tighter than the block where those exceptions apply. The
  crossings themselves lie between internal registers, have no arcs in the
  views and are signed off with the block only. The partition's constraints
  have no such exception.
- The reset pins, which the block bounds by 8.0 ns from the pin with no
  relation to a clock, appear in the top's views as setup arcs against both
  ``core_clk`` and ``link_clk`` and without hold arcs. A chip timer that
  reads the views times them as synchronous inputs of both clocks, which
  the block does not require.
- The arcs of all three corners rest on the flow's nominal extraction (see
  Hand-off views), where the sign-off timed slow with 1.12 and fast with
  0.88 times the nominal capacitance.

Host programming sequence
-------------------------

After power-up and after every core reset the host brings the engine up in
this order. If the reset cut a packet, first send the rest of it, or at
least one word with ``link_last``, because the block drops words through
that ``link_last``.

1. Read ``STATUS`` (0x01) until bit 0, ready, is 1. Reads are answered
   while the windows are being zeroed.
2. Load the grid of every target that is to be enabled with grid writes
   (kind 2). One packet of 2,048 samples from index 0 loads a whole grid.
   Grid contents are undefined after a core reset, so this step is never
   left out.
3. Write the target's ``ASPECT``, ``RANGE``, ``RANGE_RATE`` and ``PHASE``
   (r = 1 to 4) with a motion write (kind 3).
4. Write its ``CONTROL`` (r = 0) with enable = 1. ``TARGET_ENABLE`` (0x04)
   then shows the bit.
5. Send descriptors (kind 1, length 0) at most once every 512 core cycles
   (229.5 kHz). Descriptors at least 513 core cycles apart at the pins are
   never held for the spacing. At 512, one can wait one cycle for the
   crossing and be counted in ``LATE_COUNT``.

A descriptor that arrives early is not an error. It waits in the intake
with the packets behind it, ``link_ready`` falls once the link FIFO is full,
and its echo leaves 1,024 cycles after it is taken. Grid and motion writes
can go between descriptors. A write ahead of a descriptor in link order acts
on that pulse, and one behind it first acts on the next. A whole grid is
2,050 link words with its header (about 33 us), and descriptors behind it
wait for it.

Errors are reported by tag:

- Only register reads and malformed packets are answered. Each reply is two
  words that carry the packet's tag, and replies leave in the link order of
  their packets.
- A malformed packet gives one error reply (0xE in word 0 [31:28], the code
  in [7:0], the offending header in word 1) and adds one to ``ERROR_COUNT``
  (0x03). The codes are listed in interface.rst (Malformed packets).
- A malformed or cut grid write leaves its first samples written and drops
  the rest. The host must write that range again before the next descriptor.
- A read after a load confirms it, because any error reply of the load
  leaves first. The reply FIFO holds 4 replies, and the intake takes no
  header while it is full, so a stalled reply link also stops descriptors.

Echo interface
--------------

Cycle 0 is the ``core_clk`` cycle in which the intake takes the descriptor.

===============  =============================================================
cycle            east edge
===============  =============================================================
2 (M)            ``echo_mark`` high for one cycle
1,024            ``echo_start`` high with the first ``echo_valid``
1,024 to 1,535   ``echo_valid`` high, 512 samples in window address order
===============  =============================================================

``echo_data`` carries ``{I, Q}``, I in [31:16] and Q in [15:0], each 16-bit
two's complement. At one descriptor every 512 cycles the echoes follow each
other without a gap, and the ``echo_mark`` of a later pulse can fall inside
an echo. A core reset drops ``echo_valid`` at once, also in mid-echo.

With the engine idle, ``echo_start`` comes 1,028 or 1,029 ``core_clk``
edges after the ``link_clk`` edge that transferred the descriptor (plan.rst,
Cycle numbering). The receiving side should therefore time the echo from
``echo_mark``, which it follows by exactly 1,022 cycles.

The line length is 32, so each line has 32 points centred on grid point
(32, 16). At any aspect angle it stays within x = 16 to 48, and the columns
x < 16 and x > 48 of a grid are never read (plan.rst, Stepper and
footprint). The host keeps each spectrum's support within these central 33
columns.

Scan
----

The block has full scan in 32 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and no chain inverts. The pin table above gives the pins,
with each partition's chains below that partition and the top's own just
east of the clock and reset pins. The lengths are those of the 1.3 top and
the 1.2 partition, as the floorplan check traced them on the layouts of the
|run13|.

========  ======================================  ==========  =====================
bits      chains                                  clock in    flops a chain
                                                  func
========  ======================================  ==========  =====================
0 to 5    6 in ``u_target0``                      core_clk    471, 463, 459, 461,
                                                              463, 462
6 to 11   6 in ``u_target1``                      core_clk    as bits 0 to 5
12 to 17  6 in ``u_target2``                      core_clk    as bits 0 to 5
18 to 23  6 in ``u_target3``                      core_clk    as bits 0 to 5
24 to 30  7 in the top's core logic               core_clk    573, 557, 553, 551,
                                                              550, 556, 572
31        1 in the top's link side                link_clk    641
========  ======================================  ==========  =====================

All 15,669 scan flops of the block lie on these chains (2,779 in each
partition), and no plain flop is left. Release 1.1 added 18 to chain 24,
and release 1.2 the spare flops, two for each cluster, next to each other
(Spare cells). A chain holds at most 800 flops,
never mixes clock domains and never ends on a synchronizer's first stage.
The scan flush checks the first two rules on the final netlists and the
floorplan check the third on the placed layouts. The flow stitches each
chain by placement, so the order of flops within it is the final netlist's
and is traced from ``scan_in[i]`` through the scan data pins.

In shift mode ``test_mode`` and ``scan_en`` are 1, and one 40 ns scan clock
(25 MHz) drives ``core_clk`` and ``link_clk`` together. Every data, scan
and reset port has a budget of 16.0 ns on it. The sign-off's shift timing
in the |run| has +14.989 ns setup at slow and +0.056 ns hold at fast. Only
shift is constrained as a test mode, and a capture cycle has no mode of its
own in the constraints.

``make scan-flush`` runs scripts/scan_flush.py on each level's final
netlist. It traces every chain, fails on a chain that is too long, mixes
clocks, takes its scan enable from anywhere but ``scan_en`` or leaves a scan
flop off every chain, and then simulates the netlist with the kit's cell
functions at the 40 ns scan clock, ``test_mode`` at 1 and the resets high.
It shifts a pattern with a flipped bit of its own through every chain,
runs one cycle with ``scan_en`` at 0, shifts again and checks every bit at
every ``scan_out``. In the |run| it passed on all 6 chains of the partition
and all 32 of the top. It checks that the chains shift before and after a
capture cycle, not the values that the capture cycle takes.

Memory map
----------

memory_map.rst gives the rebanked grid and the top's memories macro by
macro: for every grid sample of every target its macro instance, word and
bit lanes, and back from a word to its sample, and for every echo window
word its window, pulse and the cycles at which it is written, read and
cleared, with each macro's placement. The macros have no test access of
their own (BIST tied off, no host read of a grid or window), so they are
tested through the function.

Open and not run
----------------

README.md (Status) says what is signed off. The items below are open or
were not run, and none is judged by the sign-off.

- The kit's extra DRC rules, which the release bars leave out for designs
  of over 10,000 cells, ran in runs of their own on the 1.0 layouts
  (runs/drc_extra_rules.rst). The partition's run passed with no marker in
  862 rules. Two runs of the top found no marker in the 681 rules of its
  seven shorter groups, and in neither had the two longest groups (extra 0
  and extra 4) ended when the records were written. The extra rules were
  not run on the ECO layout of release 1.1.
- The GDS holds no metal fill, because the flow's fill step passes the
  routed database through unchanged, so the chip's fill and density check
  must cover the block's area. The kit's density rules were not run.
- At the top, DRC and LVS treat the partitions and the kit's SRAMs as black
  boxes. Each partition passed both in its own run, and the SRAM layouts
  are the kit's and were not checked inside.
- The top's sign-off times the partitions through their Liberty views.
  Flat timing across both levels is the project's own check, and it passed
  in the |run|.
- The power figures are estimates (typical corner, no glitch power), and
  the static IR drop leaves out the drop along the top's TopMetal2 straps.
  Dynamic IR drop and electromigration were not judged.
- No test patterns were generated and no fault coverage was measured. The
  scan flush checks shift only, and capture is not constrained.
- The rtl check rests 305 of the top's 14,940 compare points (the
  accumulator's write data) and 172 of the partition's 9,403 (the
  interpolator's products) on 20,000 random cycles instead of a proof, as
  its notes say. The counts vary a little from run to run.
- The sign-off's mutation run leaves five survivors at each level. The
  partition testbench catches two of the partition's, and the others are
  explained in tests/cases/README.rst.
- The Liberty views leave out the exceptions of the clock crossings, so
  they are tighter than the block (Port timing budgets).
- The layout figures of these notes (pin wire lengths, clock arrivals,
  IR drop, power split, spare cluster places of 1.2 and 1.4) come from the
  1.0 to 1.4 layouts and were not measured again on the 1.5 layouts.
- A reset pin asserted alone for less than the minimum width can reset one
  FIFO side and not the other. The block does not detect such a pulse, and
  no run uses one.
