First pass to GDS at both levels
================================

Both levels were taken from placement to routed databases and GDS with the
flow of commit 7383524, on the N = 32 netlists (the top's from before commit
e33dcbd), at eight threads. The partition's outline was still the one sized
for 64 points (core 1,220 um square). Figures are the sign-off's
``--only slack,clocks,electrical`` and ``--only placement,macros,grid,
routing,antenna`` runs unless marked as the flow's own.

Partition clock tree
--------------------

The committed tree (100 um root distance, no skew bound) came out 19 to 28
levels deep with 0.80 ns of skew, and setup missed by 0.388 ns before
repair, because the gated line-buffer subtree set the depth. Trials of the
tree alone at placement parasitics gave:

=========================  ========  ===============  ==========
root distance / max skew   levels    latency (ns)     tree skew
=========================  ========  ===============  ==========
100 um / 0.15 ns           25 to 31  2.26 to 2.47     218 ps
none / 0.10 ns             6 to 8    1.26 to 1.38     122 ps
400 um / 0.10 ns           7 to 8    1.26 to 1.37     108 ps
600 um / 0.15 ns           7 to 8    1.40 to 1.50     102 ps
=========================  ========  ===============  ==========

We took 400 um, clusters of 8 (the kit's fanout limit) and a 0.1 ns bound.
The routed partition then had 1.52 ns mean insertion delay at the slow
corner, 0.216 ns skew and 63 ps clock slew.

Top in shift mode
-----------------

The first routed top failed sign-off in shift mode only: hold -1.519 ns on
151 endpoints (link-domain flops into core-domain synchronizers), output
hold -0.896 ns on ``reply_data`` and port skew 1.56 ns against 1.2 ns. In
shift mode one scan clock drives both clock pins, and the link tree (1.2 ns)
had been built 1.8 ns earlier than the core tree, which waits for the
partitions' 1.73 ns pin latency plus their 1.29 ns inside. The flow now
delays the link tree at its root to the core tree's mean arrival (17 root
buffers, 0.09 ns apart), and all three items passed.

Top repair at global route
--------------------------

With repair at global route skipped (to keep the antenna diodes in place),
one net round the window stack had 2.84 ns slew against 2.51 ns, and the
IFFT delay RAM's ``B_DIN`` missed hold by 0.106 ns, since the SRAM's hold
time at the slow corner is 0.84 ns. Turning that repair back on added 254
buffers for slew and 342 for hold, and slack, clocks and electrical passed
with 0.013 ns of hold.

Hold ECO
--------

An ECO on the routed top with the sign-off's parasitics and both modes
raised the thinnest hold ends to 0.05 ns. Without the missed-only option
the repair added 344 buffers for 11 endpoints and was taken back; with it
the ECO added 10 buffers, resized 1 cell and rerouted 22 nets, with no
router violation, in 1 m 44 s.

Results
-------

=======================  ================  ================
figure                   isar_target       isar_echo (ECO)
=======================  ================  ================
setup WNS, slow (ns)     +1.060            +0.493
hold WNS, fast (ns)      +0.024            +0.054
global-route overflow    971 (adjusted)    5
router violations        0                 0
utilization              47.4%             56.0%
cells (final)            19,719            30,524
mean clock latency slow  1.52 ns           3.09 ns core, 2.99 ns link
clock skew               0.216 ns          0.177 ns
flow IR estimate         24.2 / 24.3 mV    11.7 / 10.2 mV
=======================  ================  ================

The partition's utilization was under the 53% target, because its outline
was sized from the 64-point netlist, and the floorplan check failed on it.
The next run shrinks the partition's core to 1,156 um square and the top
to 4,840.8 x 2,419.2 um. The flow's IR figures are its own estimate at
default activity and are not the sign-off's. DRC, LVS, IR and power were
not run in this pass.
