First synthesis and the line length
===================================

Both levels were synthesized at the slow corner (``make synth``), the
partition flat and the top with ``isar_target`` as a black box, first at
N = 64 (RTL of commit 498ca25) and then at N = 32 (commit db194ac). Every
register of the RTL is kept. The counts include buffers.

=========================  =========  =========
figure                     N = 64     N = 32
=========================  =========  =========
``isar_target`` cells      17,439     16,382
``isar_target`` flip-flops 3,771      2,743
``isar_target`` area um2   687,211    636,599
``isar_echo`` own cells    25,920     24,670
``isar_echo`` flip-flops   5,060      4,467
``isar_echo`` area um2     989,547    953,675
all, four partitions       95,676     90,198
=========================  =========  =========

Areas include the macros (partition 372,722 um2, top 548,217 um2).

Decision
--------

The plan asked for the line length that comes nearest 84,000 cells in all.
N = 32 gives 90,198 and N = 64 gives 95,676, so ``LINE_POINTS`` is 32. The
bench's cases were regenerated for N = 32 and all eleven runs pass. The
design is still 7% over the plan, mostly in the top's IFFT (two complex
multipliers and about 1,400 flip-flops of delay and pipeline) and its four
line receivers (1,244 flip-flops); doc/plan.rst carries the corrected
planned size of 90,000 cells. No function was cut or added for the count.

Synthesis's own estimate of the layout met 8.51 ns at both levels (0.07 ns
to spare at the top). The worst plain timing report paths were the
interpolator's multiplier stage in the partition and the IFFT twiddle
multiply at the top, both under 1 ns short with wires estimated by fan-out.

What was not run: no placement at N = 32 is in this record.
