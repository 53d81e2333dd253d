Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each row below is a
failing case that the review showed, with the fix that went into the plan
and the run that covers it. Rows 2.1 to 2.5 come from a second review of the
plan, rows 3.1 to 3.5 from a reading of the signed-off design, and rows 11.1
to 11.15 from the review of the release 1.1 change (change_1.1.rst), which
read only that plan, interface.rst and plan.rst before the RTL patch was
written. Rows 12.1 to 12.14 come from the review of the release 1.2 spare
plan (change_1.2.rst), which read only that plan, plan.rst, integration.rst
and the layout pictures before the spare stage was written, and rows 13.1
to 13.7 from the review of the release 1.3 plan (change_1.3.rst), which
read only that plan, interface.rst, plan.rst and the spare-cell section of
integration.rst. Rows 14.1 to 14.11 come from the review of the release
1.4 plan (change_1.4.rst, as first written in 5314106), which read only
that plan, the requirements, plan.rst, interface.rst and integration.rst. Rows
15.1 to 15.7 come from a fault report on the resets at the link crossing
and from reading the mended RTL and its layout runs (runs/reset_1.5.rst).
Bench runs and scripts are those listed in plan.rst (Verification).
The two protocol models and all twelve bench runs have been run and pass
(the bench under the sign-off's bench check). Items marked open have not
been run yet, or do not pass yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With the partitions in a 2 x 2 block, all four credit links pass the
       40 um centre channel. At its east mouth about 4 x 44 link wires and
       50 configuration wires meet about 128 usable tracks.
     - serious
     - The partitions stand in one row along the north edge, pins facing a
       strip along the south edge that holds all top logic. No link crosses
       a channel.
     - floorplan check (pin sides, channel widths), placement trial record
       (top global route, 13 overflow tracks)
   * - 2
     - A grid sample sent right behind a descriptor was written near cycle
       4, before the gather read the grid from cycle 70.
     - serious
     - The pulse start is a word on the same credited configuration link.
       The partition holds every word behind it until its gather ends.
     - ``behind``, credit link model (passes)
   * - 3
     - At N = 128 the drain takes 4 x 128 + 3 x 8 = 536 cycles a pulse and
       the work ends near cycle 1,000.
     - serious
     - N is 32 or 64, and any other value stops elaboration.
     - elaboration check in ``isar_target`` and ``isar_echo_datapath``,
       ``workload`` figures (512 cycles, 1,024 cycles)
   * - 4
     - A core reset in the middle of a 2,048-sample grid write left the
       intake reading sample 701 as a header. Dropping only the header of an
       unknown kind did the same with its payload.
     - serious
     - Every packet ends with ``link_last`` and every header has a length
       and a tag. After a malformed header, or a core reset that cut a
       packet, words are dropped through ``link_last``.
     - ``core_reset``, ``framing``
   * - 5
     - A retiming flop on the partition's reset sits on a scan chain and
       clears the partition in mid-shift, and a registered scan enable lags
       the capture cycle.
     - serious
     - ``core_rst_n`` and ``scan_en`` enter the partition unregistered. The
       reset comes from the top's synchronizer with its ``test_mode``
       bypass.
     - scan flush through all 32 chains of the routed netlists
       (``make scan-flush``, passes)
   * - 6
     - With the reply FIFO full, READ(A) past the crossing and a link reset,
       the reply to A came out later as if it answered READ(B).
     - serious
     - A link reset cancels every reply not yet in the reply FIFO and
       empties it. Every reply carries its packet's tag.
     - ``link_reset``, ``reply_stall``
   * - 7
     - Writing at (delay + k) mod 512 with delay 480 put bins 32 to 63 at
       addresses 0 to 31, so the far target's tail showed at near range.
     - serious
     - A profile sample whose address would pass 511 is not written.
     - ``clip``
   * - 8
     - A macro pair turned to stand along the west edge has its upright
       Metal4 supply pins parallel to the Metal5 stripes, which then never
       cross them.
     - serious
     - All four macros lie horizontally (R0 or MX) in one stack against the
       north edge.
     - floorplan check (macro orientation), sign-off macros and grid
       checks at both levels (pass)
   * - 9
     - The line buffer alone is 2,048 x 63.5 um2 = 130,000 um2, 45% of the
       first cell estimate. A realistic 352,000 um2 gives a 1.21 to 1.23 mm
       core and left the top outline no margin.
     - serious
     - Area is estimated with flip-flops at 63.5 um2 and other cells at
       about 10 um2. The partition outline comes from the first synthesis
       and the top is sized from the partition's die.
     - first synthesis run record, utilization and aspect check in CI
   * - 10
     - The top's SRAMs could miss the grid. TopMetal1 runs parallel to their
       upright Metal4 supply pins, and the VDD band is 47 um of the 2P
       512x32's 220 um height, so 28.6 um of every 75.6 um of offset misses
       a TopMetal2 strap.
     - minor
     - A Metal5 macro grid at a pitch of 20 um or less over the top's SRAMs.
     - unconnected-supply check in CI, sign-off grid and macros checks
       at the top (pass)
   * - 11
     - After power-up, targets that were never loaded gather random words at
       delay 0 and put unknown values on ``echo_data``.
     - minor
     - ``CONTROL.enable``, cleared by reset. A disabled target sends zeros.
     - ``two_targets``, ``core_reset`` (its idle-link part), four-state check on the RTL and
       the routed netlists (passes)
   * - 2.1
     - With a 9-bit coarse delay a receding target that steps from 511 to
       512 reappears whole at address 0, and one that steps from 0 to -1
       jumps to 511.
     - serious
     - ``line_delay`` is 11-bit signed, R >>> 8 clamped to [-1024, 1023],
       with R saturating. Only addresses 0 to 511 are written.
     - ``clip``, with targets walking past both ends of the window
   * - 2.2
     - A core reset with the link idle between packets made the intake drop
       the next whole packet, for example the ``CONTROL`` write that enables
       a target, without a reply.
     - serious
     - The link side keeps ``inside_packet``, reset only by ``link_rst_n``,
       and drops words after a core reset only when a packet was cut.
     - ``core_reset`` (its idle-link part)
   * - 2.3
     - A core reset after the host took word 0 of a reply withdrew
       ``reply_valid`` without a transfer. The host then took the first word
       of the next reply as the missing data.
     - serious
     - Each reply is one 64-bit entry, sent by a link-side serializer that a
       core reset does not clear. An offered word stays offered until taken.
     - ``reply_stall`` (core reset while a reply is offered), ``core_reset``
   * - 2.4
     - An asynchronous core reset inside a tile-bank write can corrupt
       stored samples, while the plan said grids survive the reset. The host
       re-enabled a target on a damaged grid.
     - serious
     - The specification makes grid contents undefined after a core reset,
       and the host must reload a grid before enabling its target.
     - open. No simulation shows the corruption. The ``core_reset`` cases
       follow the reload rule.
   * - 2.5
     - A grid write cut short at sample 1,000 of 2,048, or by a link reset,
       had already written its first samples, while the plan said the packet
       was dropped. Later echoes came from a mix of two grids.
     - minor
     - The samples forwarded before the error or reset stay written, the
       rest are dropped, and the host must reload the range.
     - ``framing`` and ``link_reset``, each with a checked pulse on the
       mixed grid
   * - 3.1
     - The limits named no outline, so a later run could sign off a level
       whose die had moved from the frozen outline that the chip reserves.
     - minor
     - The limits carry each level's frozen die area as a goal, within 1%.
     - sign-off goals at both levels (partition 1,377,474 um2, top
       11,710,863 um2, in the release run of 671f8dd)
   * - 3.2
     - Neither level had been checked against the kit's extra DRC rules,
       which chip integration runs.
     - serious
     - A configuration variant of each level runs the drc check with the
       extra rules on.
     - runs/drc_extra_rules.rst: partition, no marker in 862 rules; top, no
       marker in 681 of 862 rules, two groups unfinished
   * - 3.3
     - Two mutation survivors change clock gating, one leaving the IFFT's
       gate open after the first line and one clocking a receive buffer
       entry on the falling edge, and were called unobservable although
       gating is a requirement.
     - minor
     - A checker bound into every clock gate, the IFFT and the accumulator
       checks the gated clocks themselves.
     - ``make gate-check``, ``make gate-mutants`` (both survivors fail the
       check)
   * - 3.4
     - The specification left open whether the word that shows a short or
       long packet is written, and which code a word with two faults
       returns.
     - minor
     - interface.rst states both as the RTL behaves: the word is written,
       and the earlier check wins, which gives code 4.
     - ``framing`` (fault words with new values, words with two faults)
   * - 3.5
     - The plan stated two planned sizes, 84,000 and 90,000 cells.
     - minor
     - plan.rst gives one planned size a level, from the first synthesis at
       N = 32.
     - none needed (document)
   * - 11.1
     - The spacing boundary: the plan's "fewer than 512 cycles" and
       plan.rst's "taken from cycle 512" read differently for a descriptor
       first at the head in the last cycle before the next take.
     - serious
     - interface.rst gives the rule in edges: held before the 512th rising
       edge of ``core_clk`` after the edge that took the previous descriptor.
     - ``two_targets``: descriptors 270 link cycles apart (4 core cycles
       before the edge) count, 275 (5 after) do not
   * - 11.2
     - From the ports a descriptor's arrival at the head is known to one
       cycle only, so a descriptor near the end of a cause can go either way.
     - serious
     - interface.rst leaves the count unspecified within two core cycles of a
       cause's end. The model carries error bounds on every time, and a read
       of 0x05 after an undecided descriptor is refused by the case
       generator.
     - model self-test (``test_late_count``, a read after a descriptor 272
       link cycles out raises an error); all 35 reads of 0x05 in the cases
       are exact
   * - 11.3
     - The end of the window zeroing was given as no cycle, and the first
       descriptor after a core reset is nearly always held.
     - serious
     - interface.rst: a descriptor that reaches the head before
       ``STATUS.ready`` is 1 is counted. The cases read the count only where
       the model decides it.
     - ``core_reset``: a descriptor right after the reset counts (read 2)
   * - 11.4
     - A wait for credit alone can't be shown at the top's ports, because it
       always lies inside the spacing wait.
     - minor
     - interface.rst says so. Credit is tested together with spacing.
     - ``behind``: a descriptor behind twelve one-sample grid writes reads 1;
       a credit-only hold is not tested
   * - 11.5
     - The reply-space threshold was not given in port terms.
     - serious
     - interface.rst: with ``reply_ready`` low the intake holds every header
       once five replies are unanswered, and the "descriptor that must wait"
       row lists reply space.
     - ``framing``: behind four unanswered replies a descriptor is not
       counted, behind five it is
   * - 11.6
     - Whether a malformed descriptor waits for the spacing, the windows or
       credit was not stated, and it decides the count of the descriptor
       behind it.
     - serious
     - interface.rst: a malformed descriptor is answered as soon as there is
       reply space and is never counted.
     - ``framing``: a length-1 descriptor right after a take is answered at
       once and the descriptor behind it counts
   * - 11.7
     - A grid sample that looks like a descriptor can wait at the head for
       credit inside a packet.
     - minor
     - The rule already counts only the next header. interface.rst names the
       case.
     - ``behind``: the ninth descriptor-like sample waits for credit and is
       not counted
   * - 11.8
     - The read's timing was stated as an internal cycle, not as a port rule.
     - minor
     - interface.rst: a read of 0x05 returns the held descriptors ahead of it
       in link order.
     - ``two_targets``: a read right behind a held descriptor includes it
   * - 11.9
     - A link reset that starts in a descriptor's first held cycle races the
       count, which could change several bits at once.
     - serious
     - The count steps from a registered step flop on core reset only, as
       ``PULSE_COUNT`` and ``ERROR_COUNT`` do, so such a reset changes the
       count by one at most (interface.rst).
     - by construction (RTL patch); the reset race itself is not simulated,
       and the crossing check does not judge reset-domain crossings
   * - 11.10
     - The values of the first reads after each reset, and what a cut
       descriptor does, were not given.
     - minor
     - interface.rst gives them: link reset alone keeps the count, a held
       descriptor cut off stays counted, core reset clears it.
     - ``link_reset`` (0, then 2 after the cut), ``reply_stall`` (1 after a
       link reset, 0 after a core reset), ``short_reset`` (0)
   * - 11.11
     - No listed run reached the 16-bit wrap.
     - serious
     - The testbench gained a repeat operation, and a loop of held
       descriptors cut by link resets walks the count to the wrap.
     - ``link_reset``: reads of 0xFFFE, 0xFFFF and 0x0000 with bits [31:16]
       at 0
   * - 11.12
     - A single read of 0x06 would miss a partial address decode, and 0x05
       without ``link_last`` now gives code 3.
     - serious
     - interface.rst: word 1 bits [31:8] are ignored, and the one change in
       the replies is stated; the release notes repeat it.
     - ``framing``: 0x06, 0x07, 0x0D, 0x85 and 0xFF give code 4, 0x0000_0105
       reads the count, 0x05 without ``link_last`` gives code 3, a read of
       length 2 gives code 4
   * - 11.13
     - A descriptor delayed behind other packets is late but not counted.
     - minor
     - interface.rst: only cycles at the head as the next header count.
     - ``framing``: with the reply FIFO full, a descriptor behind a waiting
       malformed descriptor and a 64-sample grid write is taken at once and
       not counted
   * - 11.14
     - interface.rst, which the testbench is written from, still called 0x05
       undefined.
     - serious
     - interface.rst has the register, its rule, cause table, reset values
       and the reply change, marked as added in release 1.1.
     - none needed (document); the testbench patch was written from it
   * - 11.15
     - After a scan shift the count is undefined, and the chosen chain must
       stay within 800 flops.
     - minor
     - interface.rst states the first. The new flops join chain 24, which
       grows from 547 to 565 flops.
     - floorplan and scan check and scan flush on the ECO layout
       (runs/eco_1.1.rst); the count after a shift is not simulated
   * - 12.1
     - The 1.3 fix moved every load of the ``late_step`` Q net onto the
       AOI21, the next flop's scan input among them, so chain 24 would shift
       through a gate.
     - serious
     - change_1.2.rst: only the counter's own loads move; the scan input
       stays on the flop's Q.
     - ``make scan-flush-metal``: 32 chains of the 1.3 layout flushed in
       the sign-off run of 5230a38 (runs/metal_1.3.rst)
   * - 12.2
     - The reach derivation added a NAND2 rising slope to a NOR2 rising slope,
       edges that never meet on one path, left out the slow input edge at the
       spare, and gave 400 um for 1.0 ns where the table lookup gives 1.6 ns.
     - serious
     - scripts/spare_reach.py computes the added delay by table lookup with
       the slew carried through (NAND2 fall, NOR2 rise: 1.23 ns at 300 um,
       0.69 ns at 150 um). The reach is 300 um for 1.25 ns and 150 um for
       control logic (0.7 ns). NOR3 fixes and paths below the allowance take
       a nearer cluster.
     - ``make spare-reach``; floorplan check of both 1.2 layouts
       (runs/spares_1.2.rst)
   * - 12.3
     - The top's clusters were placed on the 1.0 database, which lacks the
       18 registers of the 1.3 fix and the 1.1 cells, and nothing held one
       cluster near all of the fix's registers.
     - serious
     - The plan script runs on the 1.1 database; the ``u_intake.late_*``
       registers get a cluster of their own.
     - floorplan check of the 1.2 top: one cluster within 150 um of all 18
       registers
   * - 12.4
     - Spare flops could hang on gated leaves, so a fix's flop would update
       only while its gate is open, which scan cannot show.
     - serious
     - Spare flops take the clock of the cluster's registers through buffers
       and inverters only, never a clock gate.
     - floorplan check: every spare flop's clock path holds buffers and
       inverters only; ``make spare-check-fails`` hangs a spare flop behind a
       clock gate
   * - 12.5
     - The 1.3 path was to be timed only after the masks are ordered, and
       the fix uses every NAND3, NAND2 and NOR3 of its cluster.
     - serious
     - The intake's own cluster stands within the control reach as a second
       source of cells; the 1.3 fix is tried on the 1.2 top before 1.3.
     - ``isar_echo-metal`` slack and flat timing through the changed nets
       (+2.864 ns setup, +0.187 ns hold) in the sign-off run of 5230a38
       (runs/metal_1.3.rst)
   * - 12.6
     - A spare flop could take the wrong one of the top's four resets.
     - minor
     - change_1.2.rst lists all four; a fix's flop takes the reset of the
       register that it copies or extends.
     - the ``link_reset`` and ``core_reset`` runs of any release that uses a
       spare flop
   * - 12.7
     - A metal-only fix cannot add an antenna diode, and a new net of over
       about 240 um on a spare input breaks the ratio.
     - serious
     - Each cluster holds two unconnected ``sg13g2_antennanp`` diodes.
     - floorplan check (the mix); antenna check of any metal-only release
   * - 12.8
     - If the 1.0 top were rebuilt against the 1.2 partition views, its DEF
       could not stay byte-equal.
     - serious
     - The 1.2 partition views go to a folder of their own; the 1.0 top
       reads the 1.0 views, and only the top's 1.2 stage reads the 1.2 ones.
     - ``make signoff``: 1.0 and 1.1 final DEF files compared with their
       releases (runs/spares_1.2.rst)
   * - 12.9
     - The kit's extra DRC rules have not run on the last base-layer top.
     - minor
     - Not run: two groups did not end on the 1.0 top in over five hours.
       Stated as open in the release notes.
     - open
   * - 12.10
     - A hold miss over a whole bus needs more delay cells than the
       clusters near it hold.
     - minor
     - change_1.2.rst (Limits): such a miss is mended on the chip's side of
       the ports.
     - none (stated limit)
   * - 12.11
     - The counter row of the fix table built only a free-running counter.
     - minor
     - The row now takes the XNOR2 (or a second XOR2) for the enable.
     - none needed (document)
   * - 12.12
     - Goals taken from the run that they judge cannot fail, and no count
       was given for the clock and scan buffers.
     - minor
     - Cells added are bounded per cluster from the plan (37); rerouted
       nets a quarter over the first trial's count per cluster, a trial on
       another cluster count than the judged layout.
     - frozen and goals of both spares configurations
   * - 12.13
     - Free area did not ensure a gap for a spare flop, a centre could fall
       in a macro, and no radius was stated for a spare's distance to its
       cluster.
     - minor
     - Free places need two gaps of a flop's width, each cluster takes its
       room from the bins near it, centres snap to free places, and every
       spare must lie within 50 um of its centre.
     - floorplan check of both 1.2 layouts; ``make spare-check-fails``
       (a spare moved 100 um, an input taken off its tie)
   * - 12.14
     - The counts did not match their sources (the top's start was 1.0, the
       cluster area was short).
     - minor
     - Denominators are the start database's logic cells (fill, ties and
       diodes aside); a cluster is 34 cells and 430 um2.
     - runs/spares_1.2.rst (cells by pattern ``spare_*``)
   * - 13.1
     - ``late_step`` loses two loads and gains one, where the plan said it
       gains one; old wires kept on the start gates' pins would short it to
       the gated step.
     - serious
     - change_1.3.rst corrected; the stage routes every net whose pins
       change whole, ``late_step`` among them.
     - ``isar_echo-metal`` lvs and equiv, passed in the sign-off run of 5230a38
       (runs/metal_1.3.rst)
   * - 13.2
     - The plan did not say what happens to metal fill over the new wires.
     - minor
     - The block's GDS holds no metal fill; the chip's fill is made again on
       the changed layers (change_1.3.rst).
     - none (stated)
   * - 13.3
     - Some single-token mutants of the patch line are equal to it, so "every
       mutant killed" cannot be met.
     - minor
     - Mutants proved equal to the patch are listed with the proof; every
       other one must be killed.
     - mutant run of the 1.3 bench: 19 of 21 killed, ``&`` for ``&&`` and
       ``<`` for ``!=`` proved equal by Yosys (runs/metal_1.3.rst)
   * - 13.4
     - No rule for a change that needs Metal4.
     - minor
     - A first trial touched Metal1 to Metal5 and Via1 to Via4, because the
       router routes a changed net whole; the plan names nine masks and
       keeps TopVia1 to TopMetal2.
     - ``isar_echo-metal`` frozen with the unchanged layers, passed in
       the sign-off run of 5230a38; ``make metal-masks`` (runs/metal_1.3.rst)
   * - 13.5
     - interface.rst still said the count wraps, and ``ID`` cannot tell the
       releases apart.
     - minor
     - interface.rst gives the hold from release 1.3 and says that ``ID``
       is the same in every release.
     - none needed (document); the model and cases follow it
   * - 13.6
     - The new gates lie on no scan shift path, so the scan flush does not
       test them, and capture at 0xFFFF changes.
     - minor
     - The equivalence check judges their function; capture is not
       simulated (change_1.3.rst, Tests).
     - ``isar_echo-metal`` equiv and rtl, passed in the sign-off run of 5230a38;
       capture simulation open
   * - 13.7
     - The plan's delay figure was for another gate chain, and the other
       paths from the count nets were not mentioned.
     - minor
     - Replaced with an estimate for the fix's own chain (0.8 to 0.9 ns at
       the slow corner), marked as such; the run gives the routed slack.
     - ``isar_echo-metal`` slack, passed in the sign-off run of 5230a38 (+0.554 ns
       setup, +0.061 ns hold), and flat timing through the changed nets
       (+2.864 ns, runs/metal_1.3.rst)
   * - 14.1
     - The plan said every limit of the top is kept, but its die is 3.05:1
       against the 2:1 of plan.rst, and it did not say which floorplan
       targets hold the derivative. The floorplan check of the 2:1 top
       fails it on aspect.
     - serious
     - The 2:1 outline is replaced for the derivative only by the locked
       ceiling of 8.3 mm2, with the reason. The floorplan check gains a
       compact mode (die ceiling, SRAM row along the south edge, pins
       facing north) that must fail on the 2:1 layout of 1.3; CI runs lock
       and design of ``isar_echo_compact``.
     - ``make check-floorplan-compact``, ``make compact-check-fails``,
       sign-off goals of ``isar_echo_compact`` (runs/compact_1.4.rst)
   * - 14.2
     - The own goal pins 7,685,254 um2 within 1%, about four rows of
       height; a second outline would need the goal edited after a failed
       run.
     - minor
     - Kept, because the goal pins the planned outline. A new outline
       changes the plan, the flow setting and the goal in one commit, with
       the attempt recorded.
     - sign-off goals of ``isar_echo_compact``; outline attempts in
       runs/compact_1.4.rst
   * - 14.3
     - The plan counted about 400 tracks in a 100 um band; after the
       global-route adjustments it is 321, and the band over the SRAM row
       holds the through buses, the IFFT and window logic and the SRAMs'
       pin escapes at once.
     - serious
     - Track budget corrected (about 125 um for the through nets, about
       150 um over the row). The SRAM row moved down by one keep-out to
       widen the band.
     - global route of both outline attempts: 7 and 3 gcell edges over the
       adjusted capacity, all with free tracks, all in that band; detailed
       routing with no violation (runs/compact_1.4.rst)
   * - 14.4
     - The density at a 360 um strip was given as 51%; by the plan's own
       formula it is 56%, above the placement density.
     - minor
     - Corrected, with a table of density and band height against strip
       height.
     - none needed (document)
   * - 14.5
     - Only the window read path was estimated. The writes into the
       windows and the readout from window 0 to the echo port also reach
       macros 705 um apart, and window 0 lies 2.2 mm from the echo pins.
     - minor
     - Both added to the estimate table with their 1.3 slacks.
     - sign-off slack of ``isar_echo_compact``, worst paths by group in
       runs/compact_1.4.rst
   * - 14.6
     - The IR estimate scaled the sign-off figure, which holds the
       TopMetal2 straps ideal, and spread the current evenly, while the
       top's own current now lies under about 10 strap pairs.
     - minor
     - The sign-off figure and the hand estimate of the drop along the
       straps (about 0.15%) are given apart.
     - sign-off ir of ``isar_echo_compact``; the hand estimate is not a run
   * - 14.7
     - The scan nets of partition 3 are 2.2 to 3.3 mm long, and partition
       0's get shorter, which eats into the hold slack of its scan inputs.
     - minor
     - Lengths given from the partition's scan pin offsets; the hold
       repair and the hold ECO time those ports.
     - sign-off slack (hold, both modes) and port budgets of
       ``isar_echo_compact``
   * - 14.8
     - The plan said nothing about the derivative's views. With the cell
       still named ``isar_echo``, a chip library could pair the 2:1 LEF
       with the compact GDS.
     - serious
     - Views built into build/views/isar_echo_compact; a chip library
       takes one outline's views whole from one folder. integration.rst
       has a section on the derivative.
     - ``make views-compact`` in ``make signoff-compact``; integration.rst,
       Release 1.4
   * - 14.9
     - Nothing showed that the shared scripts left the 1.0 to 1.3 layouts
       unchanged.
     - minor
     - ``make release-layouts`` compares the rebuilt final DEF files with
       the digests of the releases, among the own checks; it fails on a
       changed DEF.
     - own checks of ``make signoff``
   * - 14.10
     - The spare estimate followed area, but the rule is one of distance,
       and the window manager's control registers spread along the SRAM
       row.
     - minor
     - The count is derived from the routed layout and not bounded in
       advance.
     - spare plan (28 clusters), floorplan check with the spare reach
       (runs/compact_1.4.rst)
   * - 14.11
     - The kit's extra DRC rules are neither asked for nor scheduled on the
       derivative, a new top layout.
     - minor
     - Not run on the derivative, and listed as not run in the release
       notes and the README.
     - open: not run
   * - 15.1
     - A core reset alone cleared ``link_ready`` between ``link_clk`` edges.
       A host that samples it late took a ``link_last`` word as moved that
       the block had not taken, and its next packet was dropped.
     - serious
     - Each FIFO side takes the other domain's pin through a two-flop
       synchronizer of its own clock (``isar_side_reset``), so
       ``link_ready`` falls just after a ``link_clk`` edge.
     - bench ``core_reset`` (host sampling 5.0 ns late, port edge checks),
       ``make reset-check``; both fail on the RTL before the mend
   * - 15.2
     - A link reset alone cleared the intake's packet state between
       ``core_clk`` edges, while registers on the core reset alone (senders,
       credits, pulse starts) sampled it.
     - serious
     - As 15.1, the core side takes ``link_rst_n`` at a ``core_clk`` edge.
     - ``make reset-check`` (``u_intake_check``, ``u_link_fifo_core_check``),
       fails before the mend; the configuration-output checker cannot fail
       in zero-delay simulation
   * - 15.3
     - A core reset alone cleared the reply FIFO's link side between
       ``link_clk`` edges while the serializer loaded from it.
     - serious
     - As 15.1.
     - bench ``core_reset`` (reset just before the last word of a reply),
       fails before the mend
   * - 15.4
     - With two-flop pointer synchronizers, a pointer that one side's own
       reset clears could reach the other side one edge before that side's
       reset, when the two synchronizers resolve the other way round.
     - serious
     - All four pointers cross in three flops (``isar_sync3``); the
       crossing is one edge longer.
     - reasoning only: no simulation resolves a synchronizer late; bench
       crossing window 1028 to 1029 edges
   * - 15.5
     - A reset pin asserted alone for less than the other domain's
       synchronizer delay can reset one FIFO side and not the other.
     - serious
     - Minimum width of three periods of the other clock, with that clock
       running (integration.rst, Clocks and resets).
     - open: the block has no detector, and no run uses a shorter pulse
   * - 15.6
     - The side synchronizer's first stage samples a reset pin, which the
       scan stitching and the floorplan check did not count as a first
       stage, so a chain could end on it.
     - minor
     - Both count a flop that samples a reset pin as a first stage.
     - floorplan check of each top in ``make signoff``, and ``make
       first-stage-check-fails``, which the check before 1.5 passes
   * - 15.7
     - On the new 2:1 layout no spare cluster could be planned within
       140 um of a window register in the window stack's channel.
     - minor
     - The 2:1 top's plan asks for one and a half gaps of a flop's width per
       spare flop instead of two.
     - floorplan check with the spare reach in ``make signoff``
