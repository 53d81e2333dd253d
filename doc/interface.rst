ISAR echo generator interface
=============================

The host drives the engine over two 32-bit links on the west edge, one
carrying packets in and one carrying replies out, both on ``link_clk``. The
echo leaves on the east edge on ``core_clk``. Inside, the top feeds each of
the four partitions over a credited configuration link and takes its line
back over a credited line link. Cycle numbers, sizes and the arithmetic are
given in plan.rst.

Top ports
---------

All link and reply ports are on the west edge, the echo ports on the east
edge, and the clock, reset, test and scan ports on the south edge. Every
input and output is registered in a flop next to its pin, except the
clocks, the resets, ``test_mode``, ``scan_en`` and the scan ports.

=============  ====  =====  ==========  =================================================
port           dir   width  clock       notes
=============  ====  =====  ==========  =================================================
core_clk       in    1
link_clk       in    1
core_rst_n     in    1      async       active low
link_rst_n     in    1      async       active low
test_mode      in    1      static      1 in mode ``shift``, selects the raw resets
scan_en        in    1
scan_in        in    32                 chains as in plan.rst (Scan and clock gating)
scan_out       out   32                 tied to 0 in the RTL, stitched by the flow
link_valid     in    1      link_clk
link_last      in    1      link_clk    last word of a packet
link_data      in    32     link_clk
link_ready     out   1      link_clk
reply_valid    out   1      link_clk
reply_last     out   1      link_clk    second word of a reply
reply_data     out   32     link_clk
reply_ready    in    1      link_clk
echo_valid     out   1      core_clk
echo_start     out   1      core_clk    first sample of an echo
echo_data      out   32     core_clk    ``{I, Q}``
echo_mark      out   1      core_clk    one-cycle pulse in cycle M of each pulse
=============  ====  =====  ==========  =================================================

The link and reply ports use a valid and ready handshake. A word moves at a
rising edge of ``link_clk`` at which valid and ready are both high. Once
``reply_valid`` is high, it stays high with the same ``reply_data`` and
``reply_last`` until the word is taken. The host may lower ``link_valid`` or
change ``link_data`` and ``link_last`` before a word is taken, and
``link_ready`` may fall without a transfer.

``link_ready`` and the reply outputs change only at rising edges of
``link_clk``, also on a core reset, so that the host and the block agree on
every transfer across a core reset. A link reset clears ``link_ready`` and
``reply_valid`` at once. The edges at which ``link_ready`` falls and rises
around each reset are given in plan.rst (Ports during reset).

Partition ports
---------------

All partition ports are on the south edge. Every port is registered inside
the partition (input flop, output flop), except ``core_clk``,
``core_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``. The top registers
its side too, so its configuration outputs and line inputs are flops.

=============  ====  =====  ======================================================
port           dir   width  notes
=============  ====  =====  ======================================================
core_clk       in    1
core_rst_n     in    1      the top's ``core_rst_sync_n``, unregistered
scan_en        in    1      unregistered, also the clock gates' test enable
scan_in        in    6      six chains
scan_out       out   6      tied to 0 in the RTL
cfg_valid      in    1
cfg_start      in    1      pulse start word
cfg_addr       in    12     [11] = 0: grid sample index [10:0],
                            [11] = 1: motion register [2:0]
cfg_data       in    32
cfg_credit     out   1      one pulse per word taken from the receive buffer
line_valid     out   1
line_first     out   1      first sample of a line (k = 0)
line_data      out   32     ``{I, Q}``
line_delay     out   11     signed coarse delay, valid with ``line_first``
line_credit    in    1      one pulse per word popped by the top's receiver
=============  ====  =====  ======================================================

Link packets
------------

Every packet is a header word followed by ``length`` words, and the host
sets ``link_last`` on its last word.

===========  ==============================================================
header bits  field
===========  ==============================================================
[31:28]      kind: 1 pulse descriptor, 2 grid write, 3 motion write,
             4 register read, any other value unknown
[27:20]      tag, returned in the reply
[19:18]      target (grid and motion writes, ignored otherwise)
[17:12]      reserved, ignored
[11:0]       length, the number of words after the header
===========  ==============================================================

.. list-table::
   :header-rows: 1

   * - kind
     - length
     - word 1
     - words 2 onward
   * - descriptor (1)
     - 0
     -
     -
   * - grid write (2)
     - count + 1, count >= 1
     - [10:0] start index i = 64 y + x, [31:11] ignored
     - count samples ``{I, Q}`` written to i, i + 1, and so on
   * - motion write (3)
     - count + 1, count >= 1
     - [2:0] first register r, [31:3] ignored
     - count values written to r, r + 1, and so on
   * - register read (4)
     - 1
     - [7:0] register address
     -

The intake handles packets in link order, one at a time. It forwards each
grid sample and each motion value to the target's configuration link as it
arrives. A descriptor becomes one pulse start on all four configuration
links in the same cycle.

Malformed packets
~~~~~~~~~~~~~~~~~

A malformed packet gives exactly one error reply and adds one to
``ERROR_COUNT``. The intake then drops words through the next ``link_last``.
If the word on which the error is found carries ``link_last``, nothing more
is dropped. A malformed descriptor starts no pulse, and a malformed read
returns no read data.

====  =======  ================================================================
code  name     failing case and where it is found
====  =======  ================================================================
1     unknown  a kind other than 1 to 4 (header)
2     short    ``link_last`` before the stated length
3     long     the stated length is reached without ``link_last``
4     range    at the header: descriptor length other than 0, read length
               other than 1, grid or motion length below 2. At word 1: grid
               start + count above 2048, motion first + count above 5, read of
               an undefined register address.
====  =======  ================================================================

The checks are made word by word in arrival order, and within a word in
the order below. The first check that fails sets the code, so a word that
shows two faults gives the code of the earlier check and no other.

===========  ===============================================================
word         checks in order
===========  ===============================================================
header       kind (1), then length (4), then ``link_last`` against the
             length (2 or 3)
word 1       range (4), then ``link_last`` against the length (2 for a grid
             or motion write, 3 for a read)
words 2 on   ``link_last`` against the length (2 or 3)
===========  ===============================================================

The range of a grid or motion write is found at word 1 from the stated
count, and a range error at word 1 writes nothing, even where the packet
would pass the end only at a later word. A payload word is therefore never
out of range. For example, each of these gives code 4: a grid write past
the end of the grid with ``link_last`` on word 1, a motion write past
register 4 with ``link_last`` on word 1, a read of an undefined register
without ``link_last``, and a read of length 2 with ``link_last`` on its
header.

The intake forwards every grid sample and motion value before it checks
its ``link_last``, so the word that shows a short or long packet is written
like those before it. A short packet writes its samples or values up to
and including the one with ``link_last``. A long packet writes all its
stated samples or values, the last one included, and only the words after
it are dropped. A value written to ``CONTROL`` this way also updates its
bit in ``TARGET_ENABLE``.

Replies
-------

Every reply is exactly two words, with ``reply_last`` on the second. Replies
leave in the link order of their packets.

=====  ====================================================================
word   contents
=====  ====================================================================
0      [31:28] 0x8 read data or 0xE error, [27:20] the packet's tag,
       [19:8] 0, [7:0] the error code (0 for read data)
1      the register value, or for an error the offending packet's header
=====  ====================================================================

The reply FIFO holds 4 replies. The intake takes no header word while the
reply FIFO has no free entry.

Registers
---------

The register read addresses of the top are listed below. Word 1 of a read
gives the address in bits [7:0], and bits [31:8] are ignored. Every other
address is undefined and gives a range error. Core reset clears the
counters and ``TARGET_ENABLE``.

====  ===============  ===========================================================
addr  name             value
====  ===============  ===========================================================
0x00  ID               32'h15A2_0000 + N
0x01  STATUS           [0] ready, the windows are zeroed after core reset.
                       [1] busy, a pulse is in flight (from its cycle 0 until its
                       last echo sample).
0x02  PULSE_COUNT      descriptors taken since core reset, wrapping
0x03  ERROR_COUNT      malformed packets since core reset, wrapping
0x04  TARGET_ENABLE    [3:0] the enable bit last written to each target's
                       ``CONTROL`` register
0x05  LATE_COUNT       [15:0] held descriptors since core reset, holding at
                       0xFFFF (see Late descriptors). Added in release 1.1,
                       holding from release 1.3.
====  ===============  ===========================================================

Bits that the table does not list read 0.

Late descriptors
~~~~~~~~~~~~~~~~

``LATE_COUNT`` was added in release 1.1. It counts the descriptors whose
echo goes out late against the host's timing because they had to wait at
the head of the link FIFO.

A descriptor is *held* in a cycle of ``core_clk`` in which the intake waits
for a header, the word at the head of the link FIFO is a well-formed
descriptor (kind 1, length 0, ``link_last``) and the intake does not take
it. The intake holds such a descriptor for these causes, alone or together:

=================  ============================================================
cause              the descriptor is held
=================  ============================================================
pulse spacing      before the 512th rising edge of ``core_clk`` after the edge
                   at which the previous descriptor was taken
windows            after a core reset, while ``STATUS.ready`` is 0
credit             while one of the four configuration links has no credit
reply space        while the reply FIFO has no free entry. With ``reply_ready``
                   low the reply port holds one reply and the FIFO four more,
                   so the intake holds every header once five replies are
                   unanswered.
=================  ============================================================

A descriptor that is held in at least one cycle adds one to ``LATE_COUNT``,
once, however long it waits and for however many causes. One that is
taken in its first cycle at the head is not counted. The count steps two
edges of ``core_clk`` after the start of the first held cycle, the same
one cycle late as ``PULSE_COUNT`` and ``ERROR_COUNT``.

- Only cycles at the head as the next header count. Time spent in the link
  FIFO behind other packets, or with ``link_ready`` low, does not.
- A malformed descriptor (a length other than 0, or no ``link_last``) is
  answered with its error as soon as there is reply space, without waiting
  for the spacing, the windows or a credit, and is never counted. Nor is a
  word that looks like a descriptor inside a packet, even while it waits
  for a credit at the head.
- At the top's ports a wait for credit always lies inside the spacing wait,
  because a partition holds configuration words only until its gather has
  ended.
- A read of 0x05 returns the number of held descriptors ahead of it in link
  order since the last core reset. A read and a count never fall in the
  same cycle, because a read is answered from its word 1, when the intake
  is in a packet and no descriptor can be held.
- A link reset leaves ``LATE_COUNT`` as it was, a held descriptor that the
  reset cuts off included, although that descriptor never becomes a pulse.
  ``LATE_COUNT`` can therefore exceed ``PULSE_COUNT``. A link reset counts
  a held descriptor that reaches the head before the intake takes the reset
  (plan.rst, Link reset alone). At the ports, a link reset that falls after
  the 3rd ``core_clk`` edge after the ``link_clk`` edge that moved the
  descriptor counts it, one that falls before the 1st such edge does not,
  and one in between may or may not. It changes the count by one at most.
- Core reset clears ``LATE_COUNT``. The first read after a core reset, or
  after both resets, returns 0 unless a descriptor has been held since. A
  descriptor that reaches the head before ``STATUS.ready`` is 1 is counted.
- After a scan shift ``LATE_COUNT`` is undefined until a core reset.
- From release 1.3 the count stops at 0xFFFF. A descriptor that would
  count past it leaves it at 0xFFFF until a core reset, and a link reset
  leaves it there too. Releases 1.1 and 1.2 wrap to 0 instead. ``ID`` is
  the same in every release, so a host that does not know a part's release
  must take a small count as possibly wrapped.

From the ports, a descriptor's arrival at the head is known to one cycle
only, because the link crossing ends at one of two edges of ``core_clk``
(plan.rst, Cycle numbering), and the end of the windows and reply-space
causes also pass through synchronizers. Whether a descriptor that reaches
the head within two core cycles of the end of a cause is counted is
therefore not specified at the ports.

Release 1.1 changes the replies to one more case. A read of 0x05 without
``link_last`` on word 1 now gives code 3 (long) where release 1.0 gave
code 4 (range) for that undefined address.

Each partition holds five motion registers, written by motion write packets
and cleared by core reset.

==  ============  ==================================================================
r   name          fields
==  ============  ==================================================================
0   CONTROL       [0] enable
1   ASPECT        [15:0] aspect angle a (unsigned, 2 pi / 65536),
                  [31:16] aspect rate (signed, per pulse)
2   RANGE         R, signed 32-bit, 1/256 sample
3   RANGE_RATE    signed 32-bit, 1/256 sample per pulse
4   PHASE         [15:0] Doppler phase phi (2 pi / 65536),
                  [31:16] phase rate (signed, per pulse)
==  ============  ==================================================================

How the registers advance at each pulse is given in plan.rst (Motion and
the three runs).

Configuration link
------------------

A configuration word is one cycle with ``cfg_valid`` high.

- A grid sample becomes ``cfg_addr`` = {0, index[10:0]} with the sample on
  ``cfg_data``.
- Motion register r becomes ``cfg_addr`` = {1, 8'b0, r[2:0]} with the value
  on ``cfg_data``.
- A pulse start has ``cfg_start`` = 1, and ``cfg_addr`` and ``cfg_data``
  are don't-care.

The intake starts with ``CFG_CREDITS`` credits for each link, spends one per
word and regains one for each ``cfg_credit`` pulse. It sends a pulse start
only when all four links have a credit. The partition's hold rules are given
in plan.rst (Credit links).

Line link
---------

A line is N words, one per cycle with ``line_valid`` high while credits
last, in line order k. ``line_first`` and ``line_delay`` come with word
k = 0. The partition starts with ``LINE_CREDITS`` credits and regains one
for each ``line_credit`` pulse.

Echo port
---------

For each pulse ``echo_mark`` is high for one cycle in cycle M. The echo is
512 samples on 512 consecutive cycles with ``echo_valid`` high, window
address 0 first, with ``echo_start`` on the first sample. The cycles are
given in plan.rst (Timeline). The ``echo_mark`` of a later pulse can fall
inside an echo.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - requests
     - outcome
   * - grid or motion words and a gather
     - Words ahead of a descriptor in link order are applied before its
       gather. Words behind it wait in the partition's receive buffer until
       the gather has ended (the hold rule), so a pulse never sees a write
       that came after its descriptor.
   * - motion write behind a descriptor
     - Applied after that pulse's gather, so it overwrites the value that
       the pulse's own advance produced and first acts on the next pulse.
   * - ``TARGET_ENABLE`` read after a ``CONTROL`` write
     - Shows the new bit as soon as the intake has handled the write, even
       while the partition still holds the word behind a gather.
   * - register read behind a descriptor
     - Answered after the descriptor has been taken, so ``PULSE_COUNT``
       includes that pulse and ``STATUS.busy`` is 1.
   * - descriptor that must wait
     - It waits in the intake until it may be taken (spacing, zeroed
       windows, four credits, reply space) and is counted in
       ``LATE_COUNT``. Every packet behind it waits too, and
       ``link_ready`` falls once the link FIFO is full. No packet overtakes a
       descriptor.
   * - two or more targets on one window address
     - Added in target order 0, 1, 2, 3 with saturation after each
       addition. The order is fixed, because it changes a saturated result.
   * - profile address below 0 or above 511
     - Not written. The profile is clipped and never folds.
   * - window macro, two ports
     - One address is never read and written in the same cycle. The drain
       gap makes every read of a later target see the earlier target's
       write, and the readout writes zero to an address only after its read.
   * - IFFT delay RAM, two ports
     - A delay slot is read before it is rewritten, never in the same cycle.
   * - reply FIFO full, or ``reply_ready`` low
     - The intake stops at the next header. An offered reply word stays
       offered until taken.
   * - replies and a link reset
     - Every reply not yet in the reply FIFO is cancelled, the FIFO is
       emptied and the serializer is cleared. No reply from before the reset
       appears after it.
   * - replies and a core reset
     - The reply held by the serializer, and a reply that leaves the reply
       FIFO up to the edge at which its link side enters reset (plan.rst,
       Core reset alone), is completed, both words, however long
       ``reply_ready`` stays low. Replies still in the FIFO after that edge
       or pending in the core are discarded. Every reply word on the port
       belongs to one reply as it was written.
   * - packets and a link reset
     - A packet partly received is dropped without a reply. The words that
       the intake sent up to the edge at which its packet state clears
       (plan.rst, Link reset alone) stay written as sent, and nothing else
       is written. Words still in the link FIFO are lost. The first word
       after the reset is taken as a header.
   * - packets and a core reset
     - Packets in the link FIFO are lost without a reply, and so are the
       words that move before ``link_ready`` falls (plan.rst, Ports during
       reset). A packet that had started without its ``link_last`` moving
       by then is cut, and the block drops words through that
       ``link_last`` without a reply. The packet after it is taken whole,
       and with the link idle between packets nothing is dropped.
   * - pulses and a link reset
     - Pulses past the crossing continue, and their echoes leave on their
       cycle.
   * - pulses and a core reset
     - Every pulse in flight is cancelled and ``echo_valid`` goes low at
       once, also in the middle of an echo.
   * - malformed or cut grid write
     - The samples forwarded before a link reset stay written, and so do
       those up to and including the word that shows a short or long error.
       The rest are dropped. The grid then mixes old and new samples, and
       the host must reload that range before the next descriptor.
   * - grid contents after a core reset
     - Undefined. The host must reload a target's grid before it enables
       the target.
   * - a word in the first cycle after a reset
     - Accepted in the first cycle in which ``link_ready`` is high.
   * - the four partitions within one pulse
     - The order in which they take the pulse start and compute is free. The
       sequencer's drain order fixes the result.
   * - an echo and a reply
     - Free. They leave on different ports and clocks.
