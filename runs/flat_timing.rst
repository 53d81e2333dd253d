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

What stays open
---------------

Both runs fail at the slow corner in functional mode on a path inside each
partition, from ``u_stepper.fraction_x_delay[1][4]`` to
``u_interpolator.g_component[0].row_product[30]``: -0.180 ns in flat timing
against +0.093 ns in the partition's own sign-off. The data path is 8.07 ns
flat and 7.82 ns alone, with the same cells; the difference of 0.25 ns lies
in the data path and not in the clocks (reconvergence pessimism removed,
0.27 ns). Its cause was not found in this session. Candidates that were not
checked: how the partition's parasitics attach under ``read_spef -path``
(an unannotated net would fall back to a wire estimate), and input slews at
the partition's internal nets. The row ``flat_timing`` in signoff/pending
carries the figure.

The script lets through two kinds of warning, each with its reason in the
script: the parasitics name antenna diodes that the netlists leave out as
physical-only cells (their pin capacitance is then missing), and the timer's
note that the asynchronous core and link clocks share no period. The first
run was seen to fail on these warnings before they were let through, and
both runs fail on the negative slack.
