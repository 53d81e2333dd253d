Release 1.3 change: LATE_COUNT holds at its maximum
===================================================

From release 1.3, ``LATE_COUNT`` (register 0x05, interface.rst) stops at
0xFFFF instead of wrapping to 0. The host reads the count as a health
figure, and a count that wraps reads as a small one. The base masks of
release 1.2 are taken as ordered, so the change is made in metal only, with
spare cells of release 1.2 (change_1.2.rst, integration.rst, Spare cells).

The register
------------

A descriptor that would count past 0xFFFF leaves ``LATE_COUNT`` at 0xFFFF
until a core reset. Everything else stays as in release 1.1: which
descriptors count, the cycle in which a count steps, the resets, and a read
in the same cycle as a count. Nothing else changes at any port.

In the RTL the step becomes ``late_step && (late_count != 16'hFFFF)``. The
patch of rtl/isar_intake.sv goes on top of release 1.1's.

The netlist today
-----------------

In the 1.2 top the count steps through two gates, which take the step
flop's output net ``u_intake.late_step``:

- ``eco__24660_`` (XOR2, pin A) gives bit 0's next value;
- ``eco__24661_`` (NAND2, pin B) gives the carry out of bit 0, which the
  other 15 bits take.

The third load of that net is the scan input of
``u_intake.late_count[14]``, the next flop of chain 24. Each
``u_intake.late_count[i]`` net has four or five loads today.

The fix in spares
-----------------

The fix gates the step with a 16-bit all-ones compare of the count. It
uses cluster c04 of the top, which stands within 114 um of all 18
``u_intake.late_*`` registers:

=======================  ====================================================  =============
spare                    inputs                                                output
=======================  ====================================================  =============
``spare_c04_nand3_1_0``  ``late_count[0]``, ``[1]``, ``[2]``                   ``lc_low_0``
``spare_c04_nand3_1_1``  ``late_count[3]``, ``[4]``, ``[5]``                   ``lc_low_1``
``spare_c04_nand3_1_2``  ``late_count[6]``, ``[7]``, ``[8]``                   ``lc_low_2``
``spare_c04_nand3_1_3``  ``late_count[9]``, ``[10]``, ``[11]``                 ``lc_low_3``
``spare_c04_nand2_1_0``  ``late_count[12]``, ``[13]``                          ``lc_low_4``
``spare_c04_nand2_1_1``  ``late_count[14]``, ``[15]``                          ``lc_low_5``
``spare_c04_nor3_1_0``   ``lc_low_0``, ``lc_low_1``, ``lc_low_2``              ``lc_high_0``
``spare_c04_nor3_1_1``   ``lc_low_3``, ``lc_low_4``, ``lc_low_5``              ``lc_high_1``
``spare_c04_inv_1_0``    ``u_intake.late_step``                                ``lc_step_n``
``spare_c04_a21oi_1_0``  A1 ``lc_high_0``, A2 ``lc_high_1``, B1 ``lc_step_n``  ``lc_step``
=======================  ====================================================  =============

The AOI21 gives ``not (lc_high_0 and lc_high_1 or lc_step_n)``, which is
``late_step`` and not all ones. ``eco__24660_/A`` and ``eco__24661_/B`` move
from ``u_intake.late_step`` to ``lc_step``, so ``u_intake.late_step`` loses
these two loads and gains the inverter. The scan input of
``late_count[14]`` stays on ``u_intake.late_step``, so chain 24 keeps its
order and shifts through no gate. The new nets carry the ``lc_`` prefix of
the table, with ``eco13_`` in front.

The ten spares come off their tie nets, which are routed again without
their pins. The tie cells stay. No cell is added, removed, moved or
resized, fill included.

Masks
-----

The changed nets are the ten spares' nets above, ``u_intake.late_step``
(two loads leave it and the inverter joins it), the 16 count nets (one
load more each), and the tie nets of cluster c04 that lose pins. The
router's incremental session removes the wires of every net whose pins
change and routes it whole, and eleven of the count nets ran on Metal4 and
four of them on Metal5 too in 1.2. A first trial on the 1.2 top changed the
wires of 32 nets, on Metal1 to Metal5 and Via1 to Via4: nine masks. A
narrower layer range for the change made the router route again every net
of the block with wire above it, so the change keeps the flow's range.
Every base layer and TopVia1 to TopMetal2 stay as they were, and the run
record names the masks that the routed change touched, from a comparison
of the 1.2 and 1.3 layouts layer by layer.

The block's GDS holds no metal fill (README, open items), so there is no
fill to move. The chip's fill must be made again on the changed layers.

Timing
------

The compare adds three gate levels to the count path: the NAND3 (or
NAND2), the NOR3 and the AOI21 between a count flop and the two start gates
of the counter, with the wire to cluster c04 and back. At the slow corner a
table estimate of this chain with 114 to 161 um of wire each way is 0.8 to
0.9 ns. Each count net also gains 20 to 30 fF of wire, which slows every
path from the count flops, the read path into the reply builder among them.
The run record gives the sign-off slack of the routed change, and a miss
would be repaired with the cluster's buffers only.

Scan and clocks
---------------

The clock tree, the scan chains, the pins, the power grid, the outline and
the partitions stay as they are. No spare flop is used.

Tests
-----

- The wrap test of release 1.1 (``link_reset``) becomes a hold test: reads
  of 0xFFFE, 0xFFFF, 0xFFFF again after more held descriptors, and 0 after
  a core reset. Every other read of ``LATE_COUNT`` keeps its value.
- The 1.1 testbench passes on the 1.1 RTL and fails on the 1.3 RTL at the
  hold test alone, and the 1.3 testbench fails on the 1.1 RTL.
- Every single-token mutant of the patch's lines is killed, or proved
  equal to the patch (``&`` for ``&&``, and ``<`` for ``!=``, give the same
  function) and listed so.
- The scan flush runs on the 1.3 netlist. A capture cycle through the new
  gates is not simulated, and the sign-off's equivalence check is what
  judges their function. Capture patterns made for 1.2 do not hold for the
  count flops.

How it is made
--------------

eco/1.3/ holds the patches of the RTL, model, testbench and cases, which
make applies after release 1.1's to a copy under build/eco13/. A scripted
stage on the routed 1.2 top takes the mapping above, cuts the spares' ties,
connects the nets and routes only the changed nets incrementally. Sign-off
judges it as ``isar_echo-metal`` with the locked isar_echo limits, [frozen]
base layers and the unchanged metal and via layers against the 1.2 top,
and the synthesized 1.3 RTL as files.synth.
