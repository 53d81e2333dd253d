Release 1.1 change: late-descriptor counter
===========================================

This is the plan of the one functional change of release 1.1. It adds a
read register, ``LATE_COUNT`` at address 0x05, to the top's intake, and it
goes in as an ECO on the released 1.0 database of the top. interface.rst
gives the register map and plan.rst the design that this change extends.

Why
---

Range calibration of the radar under test rests on every echo starting
1,024 cycles after its descriptor leaves the link crossing. A descriptor
that has to wait at the head of the link FIFO goes out late against the
radar's pulse, and until now the host cannot see that. ``LATE_COUNT``
counts such descriptors.

The register
------------

====  ===========  ================================================================
addr  name         value
====  ===========  ================================================================
0x05  LATE_COUNT   [15:0] descriptors held at the head of the link FIFO since core
                   reset, wrapping. [31:16] read 0.
====  ===========  ================================================================

A read of 0x05 returns read data. Every address above 0x05 still gives a
range error (code 4), found at word 1 as before. Nothing else changes at
any port.

Which descriptors count
~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is *held* in a cycle of ``core_clk`` in which all of these
are true:

- the intake waits for a header (no packet is in progress or being
  dropped), so the word at the head of the link FIFO is the next header;
- that word is a well-formed descriptor: kind 1, length 0 and
  ``link_last``;
- the intake does not take it in that cycle.

The intake holds a well-formed descriptor for exactly these reasons, each
alone or together:

==========================  =====================================================
cause                       when
==========================  =====================================================
pulse spacing               fewer than 512 cycles since the previous descriptor
                            was taken
windows not zeroed          after a core reset, until ``STATUS.ready`` is 1
configuration credit        one of the four configuration links has no credit
reply space                 the reply FIFO, with the reply in its write register,
                            has no free entry; the intake then takes no header
==========================  =====================================================

A descriptor that is held in at least one cycle adds one to ``LATE_COUNT``,
once, however many cycles it waits and for however many causes. A
descriptor that is taken in its first cycle at the head is not counted.

A malformed descriptor (a length other than 0, or no ``link_last``) starts
no pulse, so it is never counted, even while it waits for reply space.
Words of a packet that is being dropped are not headers, so a descriptor
header among them is not counted either.

Resets
~~~~~~

- Core reset clears ``LATE_COUNT``, as it clears the other counters. A
  descriptor that waits when a core reset starts is lost with the rest of
  the link FIFO, and the count starts again from 0.
- A link reset leaves ``LATE_COUNT`` as it was. A descriptor that was
  already held stays counted, even though the link reset cuts it off and it
  never becomes a pulse. After the reset the next descriptor at the head is
  judged afresh.
- In the first cycle after either reset no descriptor has been held, and a
  read of 0x05 is answered like any other read.

The counter keeps one flag beside the count, set in the first held cycle
and cleared when the head word is popped or by a link or core reset. A
step flop registers each count, as ``pulse_take`` and ``error_seen`` do for
the other counters, so a link reset that starts in the first held cycle
can change the count by one at most. The count and the step are on core
reset only, and the flag is on the reset that clears the intake's packet
state (link or core). The change adds 18 flip-flops.

The read decode for word 1 takes 0x05 for reads only. Packet kinds that
never reach word 1 keep the decode of release 1.0, so that only the read
path and the new counter change.

Reads and counts in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read takes its register value in the cycle in which its address word
(word 1) is at the head of the link FIFO. In that cycle the intake is in a
packet, not waiting for a header, so no descriptor can be held in the same
cycle. A descriptor ahead of the read in link order was held at least two
cycles before the read's word 1 reached the head, so its count is in. A
read therefore returns the number of held descriptors ahead of it in link
order.

Scan
~~~~

interface.rst (Late descriptors) gives the rule as the host sees it at the
ports, with the cycle of each cause, the cycle at which the count steps and
the release's one other change in the replies (a read of 0x05 without
``link_last`` now gives code 3).

The new flip-flops are scan flip-flops on the top's core chains, clocked
from the existing core clock tree near the intake. A scan shift changes
their contents like those of every other register, and the count is valid
again after a core reset.

How it is made
--------------

The change is an ECO on the released 1.0 top. The 1.0 RTL and layout
scripts stay as they are, and ``make`` still rebuilds both 1.0 databases
byte for byte. The folder eco/ holds the change as patches: the RTL patch
of rtl/isar_intake.sv, and the patches of the testbench, the model, the
case generator and its cases. The build applies them to a copy under
build/.

The ECO stage works on the routed 1.0 top after its hold ECO:

1. Synthesis of the patched RTL, with the settings of the 1.0 top.
2. The registers whose next-state function differs between the 1.0 and
   the patched intake, with every register output free, and the new
   registers are found by name and function. Their fan-in cones, from the
   patched netlist, replace the old cones in the database. Registers keep
   their names, a cone gate that the 1.0 layout already has is taken from
   it, and gates that feed nothing any more are removed.
3. New cells go into free rows near the intake with every other cell
   fixed. The new flip-flops hang on new clock leaves at the depth of the
   intake's registers, become scan flip-flops and join the top core chain
   of the nearest changed register. The chain lengths, the scan flush and
   the integration notes follow.
4. Slew, load and setup of the new cells' paths are repaired with every
   start cell held, then the changed nets are routed incrementally, with
   the antenna check and fill.
5. The final database, DEF, GDS, netlist and parasitics are written under
   their own build folder, and the hand-off views of the top come from them.

The partitions, every macro, the pins, the outline and the power grid do
not change. Sign-off judges the ECO under its own configuration
(``isar_echo-eco``) with the same locked limits, and compares the layout
with the 1.0 database cell by cell.

Tests
-----

The testbench is at its twelve-run maximum, so the register is read in the
existing runs:

- with descriptors spaced beyond the pulse spacing and the link otherwise
  idle, ``LATE_COUNT`` stays 0;
- it rises by exactly the number of held descriptors when descriptors come
  back to back, and when they wait for the windows after a core reset or
  for configuration credits;
- in the sustained run it matches the count that the run's descriptor
  timing gives;
- a core reset in mid-traffic clears it, and a link reset alone leaves it
  as above;
- a read of 0x05 is answered in the first cycle after each reset, and a
  read of 0x06 still gives the range error;
- the 1.0 testbench still passes on the 1.0 RTL, unchanged.

The reference model gains the register and the case generator places the
reads where the model's timeline decides the count.
