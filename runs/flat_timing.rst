Flat timing across the levels
=============================

``make flat-timing`` reads the routed top's netlist with the partition's
netlist for all four copies, the parasitics that the sign-off runs
extracted for each level (the partition's once per copy), and the top's SDC
of each mode, and times the whole chip at the slow and fast corners with
propagated clocks and clock reconvergence pessimism removed.

First run: partition of commit bfa9def, top before commit efeb559.

==============  ===========  =========  ==================  =================
mode, corner    setup (ns)   hold (ns)  boundary setup      boundary hold
==============  ===========  =========  ==================  =================
func, slow      -0.180       +0.127     +0.329              +0.522
func, fast      +4.092       +0.000     +4.875              +0.150
shift, slow     +14.693      +0.127     +14.693             +0.522
shift, fast     +19.863      +0.000     +19.863             +0.150
==============  ===========  =========  ==================  =================

The tightest path across the partition boundary was the synchronized core
reset from ``u_core_reset_sync`` to the east partition's bank-read
registers (recovery, +0.329 ns), since the placer had left the
synchronizer west of the middle of the strip. Commit efeb559 fixes its
flops under the middle of the partition row.

Second run, with the synchronizer moved (top rebuilt from the floorplan,
hold ECO, sign-off parasitics):

==============  ===========  =========  ==================  =================
mode, corner    setup (ns)   hold (ns)  boundary setup      boundary hold
==============  ===========  =========  ==================  =================
func, slow      -0.180       +0.127     +0.788              +0.511
func, fast      +3.994       +0.005     +5.212              +0.140
shift, slow     +14.892      +0.127     +14.892             +0.511
shift, fast     +20.159      +0.011     +20.159             +0.144
==============  ===========  =========  ==================  =================

Cause of the partition path
---------------------------

Both runs failed at the slow corner in functional mode on a path inside
each partition, from ``u_stepper.fraction_x_delay[1][4]`` to
``u_interpolator.g_component[0].row_product[30]``: -0.180 ns in flat timing
against +0.093 ns in the partition's own sign-off, with the same cells and
a data path 0.25 ns longer.

The partition alone, timed by the same script's commands on its own netlist
and parasitics, gave -0.180 ns as well, so the hierarchy was not the cause.
The script read the standard-cell Liberty from the kit's ``libs.ref``, while
synthesis, layout and sign-off read the flow's copy in the platform folder
that ``make platform`` writes. The two files are different releases. On
this path the kit's copy gives slightly higher pin capacitances and delays
at every stage:

==========================  ============  =============  ==============
stage                       kit's copy    flow's copy    difference
==========================  ============  =============  ==============
``remap6877/X`` (xor2_1)    0.930 ns      0.914 ns       +1.8%
data arrival                9.466 ns      9.202 ns       +0.264 ns
slack                       -0.180 ns     +0.093 ns
==========================  ============  =============  ==============

The script now reads the Liberty and LEF files from the platform folder, so
that flat timing and sign-off time the same cell models. With the top's
parasitics of an older layout the rerun on this machine failed on 101,798
annotation warnings and unannotated hold paths, as it should, and gave
+0.093 ns on the partition path.

Third run, with the corrected libraries, on the layouts of the release run
(commit 22b93b5, both levels rebuilt by ``make signoff``, parasitics from
its sign-off runs):

==============  ===========  =========  ==================  =================
mode, corner    setup (ns)   hold (ns)  boundary setup      boundary hold
==============  ===========  =========  ==================  =================
func, slow      +0.093       +0.146     +0.888              +0.563
func, fast      +3.992       +0.050     +5.267              +0.173
shift, slow     +15.010      +0.146     +15.010             +0.563
shift, fast     +20.225      +0.051     +20.225             +0.173
==============  ===========  =========  ==================  =================

::

    FLAT func slow setup 0.093 hold 0.146  PASS
      FLAT boundary func slow setup 0.888 hold 0.563
    FLAT func fast setup 3.992 hold 0.050  PASS
    FLAT TIMING PASS

The worst setup path is now the partition path at the same +0.093 ns as
the partition's own sign-off, in each of the four copies. The tightest
boundary path is still the synchronized core reset into target 0's bank
read (recovery, +0.888 ns). The worst hold path, +0.050 ns at the fast
corner, runs from the input ``scan_in[27]`` under its input budget into
the IFFT's first butterfly delay line of pair 1. The row ``flat_timing``
has left signoff/pending.

The script lets through two kinds of warning, each with its reason in the
script: the parasitics name antenna diodes that the netlists leave out as
physical-only cells (their pin capacitance is then missing), and the timer's
note that the asynchronous core and link clocks share no period. The first
run was seen to fail on these warnings before they were let through, and
the first two runs failed on the negative slack.
