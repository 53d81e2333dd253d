Release 1.1 ECO of the top
==========================

Release 1.1 adds ``LATE_COUNT`` (register 0x05) to the intake of the top as
a functional ECO on the routed 1.0 database after its hold ECO
(doc/change_1.1.rst). ``make eco`` runs it: the patch of eco/ applied to a
copy of the sources, synthesis of the patched RTL with the 1.0 settings, the
search for changed registers, the cone edits, and the ECO stage
(flow/common/functional_eco.tcl) in a flow variant of its own. The figures
below come from the |run11| unless a line names another run. Its ECO layout
is byte-equal to that of the last trial on eight threads (DEF sha256
ca3c0ac7...), and its rebuilt 1.0 top to release 1.0's (b3db9e4c...).

.. |run11| replace:: release 1.1 run of d4899df (``make signoff`` on a clean clone)

The patch
---------

scripts/eco_registers.py compares the 1.0 and the patched ``isar_intake``
register by register, with every register output free, as the sign-off's
equivalence check does. It found 35 of the 251 registers and outputs
changed: ``error_seen`` and 34 bits of ``reply_entry`` (read data, reply
kind and error code). The patched netlist has 18 new registers
(``late_count``, ``late_step``, ``late_counted``).

The RTL patch keeps the word-1 decode of release 1.0 for packet kinds that
never reach word 1. A first version of the patch changed that decode for
every kind, which made ``state``, ``index`` and ``remaining`` differ in
unreachable states too and would have put their cones into the ECO.

scripts/eco_cones.py walks back from the D pins of the changed and new
registers through the patched netlist to register outputs, ports and
macros. A cone gate whose function of the same start nets already exists in
the 1.0 layout (buffers and delay cells looked through) is taken from there.

=====================================  ======
figure                                 count
=====================================  ======
changed registers                      35
new registers                          18
cone gates from the patched netlist    895
cone gates taken from the 1.0 layout   61
patch's synthesized count              913
=====================================  ======

Synthesis restructured the link FIFO's read multiplexer and the register
read decode, so most cone gates have no equal in the 1.0 layout. The 325
``a22oi`` gates of the read multiplexer are the largest group.

Layout
------

The ECO stage removes the fill, adds the cone gates and flops, moves the D
pins of the changed registers to their new cones and removes the 157 start
gates that then feed nothing. Start nets that would pass the fanout limit of
8 feed their new loads through buffers (8). Each new cell starts at the
mean place of the cells that it shares nets with and is legalized with
every start cell locked. Three cells moved more than 12 rows (80 um at
most), because the rows around the intake are full.

The slew, load and setup of the patch are repaired on placement estimates
with every start cell and every untouched start net held (``dont_touch``),
so only the patch's gates were sized (164) and buffered (24). The changed
nets then lose their wires and are routed again incrementally, with antenna
check, fill and supply connection.

Clock and scan
~~~~~~~~~~~~~~

The new flops take their clock beside ``u_intake.error_count[0]``, whose
leaf buffer ``clkbuf_leaf_289_core_clk`` hangs on ``clknet_21_5__f_core_clk``.
That net had room for one more leaf only, so a copy of its driver
(``clkbuf_21_5__f_core_clk``, ``sg13g2_buf_8``) hangs on the net above,
``clknet_20_3_0_core_clk`` (one sink before), and drives three copies of
the leaf buffer (8, 8 and 2 flops). The new flops sit as deep in the tree as
the register beside them.

============================  =========  =========
figure (slow corner)          1.0        ECO
============================  =========  =========
clock skew                    0.161 ns   0.159 ns
port skew                     0.082 ns   0.076 ns
============================  =========  =========

The 18 new flops join scan chain 24 (``scan_in[24]``) just ahead of
``u_intake.error_seen``, in order of place. The chain grows from 547 to 565
flops, under the limit of 800, and keeps its clock and its last flop. Their
scan enables come from the enable net of ``error_seen`` through three
buffers.

Sign-off
--------

In the |run11| the ECO's configuration gave SIGNOFF PASS with 31 checks
(rebuilt, faults and record not applicable, the record written for the
first time)::

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  frozen       6 of 6 items passed, 305 s
            note: placement: frozen.except allows 157 changes
    PASS  rtl          7 of 7 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 2690 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS isar_echo-eco: 31 passed; not applicable: rebuilt, faults, record

The mutation run left the five survivors of 1.0, none in the intake. The
release 1.1 tests killed all 21 single-token mutants of the patch's lines
that were made for them, one only after ``short_reset`` gained core resets
with no clock edge inside at cycles 3 to 7 of a pulse.

=============================  ==========  ==========
figure                         1.0         ECO
=============================  ==========  ==========
setup slack (func, slow)       0.629 ns    0.558 ns
hold slack (worst)             0.056 ns    0.061 ns
cells added                                952
cells removed                              157
cells moved or resized                     0
nets rerouted                              2,138
rtl check, random compare      218         308
=============================  ==========  ==========

Goals
~~~~~

- ``cells_added`` at most 1,826, twice the patch's synthesized count (913).
  The ECO added 952: the patch, 8 fanout buffers, 4 clock buffers, 3
  scan-enable buffers and 24 repair buffers.
- ``cells_moved`` at most 0. Every start cell stays where it was.
- ``nets_rerouted`` at most 2,640. The first trial, before the repair and
  the clock branch, rerouted 2,109 nets. The bound is that count and a
  quarter more, which leaves room for repair buffers and small changes of
  the patch, while a reroute of a whole region (the top has about 31,000
  nets) fails it.

Own checks on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan and scan check, the scan flush (32 chains), the four-state
check (patched RTL and ECO netlist) and flat timing passed on the trial
layout, which is byte-equal to the final one. In the |run11| all five own checks of the ECO layout passed again, flat timing among them. ``make eco-check``
compares the removed cells with the configuration's ``frozen.except`` list
and failed as it should on a list with three names and one foreign name.
