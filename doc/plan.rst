ISAR echo generator
===================

The ISAR echo generator turns four stored target models into the echo that
a radar under test receives. Each target is held as a 64 by 32 grid of
complex spectrum samples that the host loads over the link. For every pulse
the engine reads each grid along a line rotated to the target's aspect
angle, interpolates bilinearly, rotates the line in phase for Doppler and
sub-sample delay, inverse-transforms it into a range profile and adds the
profile into a 512-sample echo window at the target's coarse delay. The
engine takes one pulse every 512 core cycles (229.5 kHz at 117.5 MHz), and
every echo starts exactly 1,024 core cycles after its descriptor leaves the
link crossing.

The chip is built on IHP SG13G2 in two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - planned cells
   * - partition
     - ``isar_target``
     - ``u_target0`` to ``u_target3``, hardened once
     - 4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 16,400
   * - top
     - ``isar_echo``
     - one
     - 1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 3 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 24,700 own

That makes about 90,000 cells and 20 SRAMs. The planned sizes are those of
the first synthesis at N = 32, 16,382 cells for the partition and 24,670
for the top's own logic (see Sizes from the first synthesis). The withdrawn
single-port 512x64 macro is used nowhere (see memory_map.rst).

Each partition is one target. It holds the motion registers, an iterative
CORDIC shared by three runs a pulse, the line coordinate stepper, two
checkerboard tile banks, the bank mux, the interpolator, the phase rotator
and a line buffer of N samples. The top holds the link crossing, the packet
intake with its reply builder, the configuration senders, a sequencer that
drains the four partitions over credit links, one streaming IFFT, the
accumulator and three rotating echo windows.

Sizes
-----

The shared constants live in the package ``isar_pkg`` (rtl/isar_pkg.sv).
Every number below is used by the testbench or the model.

=====================  =======  ===============================================
constant               value    meaning
=====================  =======  ===============================================
``LINE_POINTS`` (N)    32       samples a line, 64 also elaborates
grid                   64 x 32  samples x by y, 16-bit I and Q
``CFG_CREDITS``        8        partition receive buffer depth
``LINE_CREDITS``       8        top line receiver depth, per target
``WINDOW_SAMPLES``     512      echo samples a pulse
``ECHO_LATENCY``       1024     cycle 0 to the first echo sample
``MARK_DELAY`` (M)     2        cycle 0 to ``echo_mark``
``PULSE_SPACING``      512      least cycles between two descriptors
drain gap              8        least idle cycles between two targets' lines
work budget            700      every accumulation of a pulse ends before this cycle
=====================  =======  ===============================================

N is fixed in the package, and the partition is instantiated with no
parameter override. Any value other than 32 or 64 stops elaboration. The
sequencer and the single IFFT serve the four targets one after the other, so
each pulse keeps them busy for 4N cycles plus three drain gaps. At N = 128
that is 4 x 128 + 3 x 8 = 536 cycles, more than the 512 cycles between
descriptors, and the work would end near cycle 1,000 instead of before 700.
We therefore refuse N = 128 at elaboration rather than let it build and miss
the pulse rate.

Clocks and resets
-----------------

Clocks and modes
~~~~~~~~~~~~~~~~

============  ======================  =======  =========================================
clock         port                    period   domain
============  ======================  =======  =========================================
core_clk      ``core_clk``            8.51 ns  every register except the link sides of
                                               the two link FIFOs
link_clk      ``link_clk``            16.0 ns  link sides of the FIFOs, the reply
                                               serializer, the framing flag
scan_clk      ``core_clk``,           40.0 ns  mode ``shift`` only
              ``link_clk``
============  ======================  =======  =========================================

The two functional clocks are asynchronous to each other. Each can run at
any frequency up to its rated one, at any ratio to the other. There are two
modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 by case analysis and one 40 ns clock drives both clock ports.

Timing is closed for setup at the slow corner (1.08 V, 125 C) and for hold
at the slow and fast corners, with 5% OCV, 0.25 ns setup uncertainty and
0.05 ns hold uncertainty on every clock in every mode. The port budgets are
taken against the mean clock arrival at the port registers.

=======================================  =========  ==================
ports                                    clock      budget
=======================================  =========  ==================
``link_valid``, ``link_last``,           link_clk   input delay 6.4 ns
``link_data``, ``reply_ready``
``link_ready``, ``reply_valid``,         link_clk   output delay 8.0 ns
``reply_last``, ``reply_data``
``echo_valid``, ``echo_start``,          core_clk   output delay 3.8 ns
``echo_data``, ``echo_mark``
=======================================  =========  ==================

Minimum delays are 0. Every top input and output is registered in a flop
next to its pin, except the clocks, resets, ``test_mode``, ``scan_en`` and
the scan ports.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Both resets are active low and asserted asynchronously. The top derives
four resets from the two pins. Each is asserted at once by the pin of its
domain and released at the 2nd edge of its clock after its pins are
high as seen at that clock.

=====================  ===================================  ==========  ================================
reset                  asserted by                          domain      resets
=====================  ===================================  ==========  ================================
``core_rst_sync_n``    ``core_rst_n``                       core_clk    all core logic, and the four
                                                                        partitions' ``core_rst_n``
                                                                        ports (unregistered)
``link_rst_sync_n``    ``link_rst_n``                       link_clk    the reply serializer and the
                                                                        framing flag
``link_side_rst_n``    ``link_rst_n``, and ``core_rst_n``   link_clk    link sides of both FIFOs
                       through two link_clk flops
``core_side_rst_n``    ``core_rst_n``, and ``link_rst_n``   core_clk    core sides of both FIFOs, the
                       through two core_clk flops                       intake's packet state, the
                                                                        reply builder's pending replies
=====================  ===================================  ==========  ================================

The first two come from ``isar_reset_sync`` and the FIFO sides from
``isar_side_reset``. A FIFO side takes the pin of the other domain through
a two-flop synchronizer in its clock domain, so that every register of that
side, and the host at its port, sees such a reset take effect just after an
edge of the side's clock. It takes effect just after the 2nd edge after the
pin falls, or the 3rd when the first stage takes the fall late. A pin
asserted alone therefore has a minimum width (integration.rst, Clocks and
resets). With ``test_mode`` = 1 every synchronizer passes its raw pins, and
a FIFO side is then reset by either pin.

The partitions take ``core_rst_sync_n`` unregistered as a timed input with
recovery and removal checks, because a retiming flop there would sit on a
scan chain and clear the partition in mid-shift.

Link crossing
~~~~~~~~~~~~~

The link FIFO (link to core) and the reply FIFO (core to link) are
asynchronous FIFOs with Gray-coded pointers. Each pointer is registered in
its own domain and crosses through a three-flop synchronizer
(``isar_sync3``) of the other domain.
We follow the sequential logic reference (Sequential Logic, Timing, CDC and
Reset), sections "Metastability and Synchronizers", "CDC: First Determine if
Transferring Level, Event, or Data" and "Reset De-assertion Also Requires
Timing". From these we take the following:

- Pointers advance by one count and leave a register before they cross, so
  only one bit changes. The receiver may still skip counts, and full and
  empty are computed from whole pointers.
- The pointer paths between the domains carry a maximum-delay constraint
  with a written reason in the constraints.
- Nothing uses a synchronizer's first stage, and no logic sits between its
  stages.
- The two domains enter and leave reset at different times. Each FIFO side
  is therefore reset by both pins (see Reset synchronizers), and
  ``link_ready`` stays low until both sides are out of reset (see Ports
  during reset).
- A pointer that a reset clears on one side must not reach the other side
  before that reset takes effect there (see Reset synchronizers). The third
  flop of the pointer synchronizers ensures this. It also makes the crossing
  one edge longer. A link word can be taken by the intake from
  the 4th or 5th ``core_clk`` edge after the ``link_clk`` edge at which it
  moves (see Cycle numbering), and a reply can be loaded into the
  serializer from the 4th or 5th ``link_clk`` edge after the ``core_clk``
  edge that writes it into the reply FIFO.

The reply FIFO holds whole replies, one 64-bit entry each.

Link reset alone
~~~~~~~~~~~~~~~~

When ``link_rst_n`` is asserted alone:

- the link sides of both FIFOs, the framing flag and the reply serializer
  are cleared at once,
- the core sides of both FIFOs and the intake's packet state are cleared at
  the ``core_clk`` edge at which ``core_side_rst_n`` takes effect, and every
  reply not yet written into the reply FIFO is cancelled there,
- the intake drops any packet that it has only partly received. Every
  sample and register word that it sent at or before that edge stays
  written as sent, and nothing else is written.
- configuration, credits, grids and pulses that are already past the
  crossing are kept, and their echoes still leave on their cycle.

Core reset alone
~~~~~~~~~~~~~~~~

When ``core_rst_n`` is asserted alone:

- all core state clears, pending echoes are cancelled and ``echo_valid``
  stays low,
- both FIFOs are emptied, the core sides at once and the link sides at the
  ``link_clk`` edge at which ``link_side_rst_n`` takes effect,
- every target is disabled (``CONTROL.enable`` = 0),
- grid contents become undefined, because an asynchronous reset can land
  inside a macro write. The host must reload a target's grid before it
  enables the target again.
- after release the three echo windows are written to zero, all three at
  once over 512 cycles, and no descriptor is taken until this is done
  (``STATUS.ready`` = 0 meanwhile). ``STATUS.ready`` is 1 from the 514th
  rising edge of ``core_clk`` after ``core_rst_n`` is released (two
  synchronizer edges and 512 zeroing cycles), or one edge later when the
  synchronizer takes the release late.

A core reset can cut a packet that the host is still sending. Framing is
therefore kept on the link side. The flag ``inside_packet`` (link_clk, reset
only by ``link_rst_n``) is set by every accepted word without ``link_last``
and cleared by every accepted word with ``link_last``. It follows every word
that moves, also at the edges before ``link_side_rst_n`` takes effect, so
the host and the block agree on where a packet was cut. When the link side
enters reset while the flag is set, it accepts and drops words through the
next ``link_last`` after the release. When the flag is clear, the next word
is a header, so a core reset with the link idle between packets discards
nothing, and a packet that the host starts after ``link_ready`` has fallen
is taken whole.

Replies are never cut. The reply builder writes each reply as one 64-bit
entry. The reply serializer (link_clk, reset only by ``link_rst_n``) takes a
whole entry and offers word 0 and then word 1 with ``reply_last``. A word
once offered stays offered until it is taken, also across a core reset. On
a core reset alone the link side of the reply FIFO runs on until
``link_side_rst_n`` takes effect, so a reply can still leave the FIFO whole
for the serializer at that edge or before it. The entries still in the FIFO
after that edge are discarded.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset, reckoned
at the edges of the port's clock.

- When ``link_rst_n`` falls, ``link_ready`` and ``reply_valid`` fall at
  once.
- When ``core_rst_n`` falls alone, ``echo_valid`` falls at once. The link
  port runs on until ``link_side_rst_n`` takes effect, just after the 2nd
  ``link_clk`` edge after the fall (the 3rd when its synchronizer takes the
  fall late), and ``link_ready`` is low from just after that edge. A word
  can still move at that edge and at the ones before it. It counts for the
  framing flag (see Core reset alone) and is lost with the link FIFO.
- After the later release ``link_ready`` rises at the third ``link_clk``
  edge after both the third ``core_clk`` edge and the second ``link_clk``
  edge, and one edge later for each synchronizer that takes a change late.
  At the rated clocks that is the 5th ``link_clk`` edge after the release.
  The first word offered when ``link_ready`` rises is accepted in that
  cycle.

Data flow and timing of one pulse
---------------------------------

Data flow
~~~~~~~~~

Data moves west to east. Descriptors and configuration packets enter on the
west edge, cross into the core in the link FIFO, and are parsed by the
intake. The intake sends grid and motion words to a partition on its
configuration link, and sends a descriptor as one pulse start word on all
four configuration links in the same cycle. Each partition computes its
line and sends it on its line link. The sequencer drains the four line
links in target order into the IFFT, the accumulator adds the profiles into
the pulse's window, and the window manager reads the window out to the echo
port on the east edge.

Cycle numbering
~~~~~~~~~~~~~~~

Cycle 0 of a pulse is the core cycle that starts at the core clock edge at
which the intake takes the descriptor from the link FIFO. A signal is
asserted in cycle k when the register that drives it is updated at the edge
that starts cycle k.

With the link FIFO otherwise empty and the intake ready, the edge that
starts cycle 0 is the 4th or 5th rising edge of ``core_clk`` after the
rising edge of ``link_clk`` that transfers the descriptor. Three edges are
spent in the pointer synchronizer and one in the intake. The 5th edge occurs
when the first synchronizer stage catches the pointer change one edge late.
In zero-delay RTL simulation it is always the 4th.

Timeline
~~~~~~~~

The figures are for N = 32. The ones marked "about" are estimates from the
RTL's pipeline depths and are not seen at the ports. The others are fixed. All accumulation of a pulse ends
before the work budget, and the next descriptor can be taken from cycle
``PULSE_SPACING``.

================  ===============================================  ===============
cycle             step                                             unit
================  ===============================================  ===============
0                 descriptor taken, pulse start sent on all four   intake
                  configuration links
M                 ``echo_mark`` asserted for one cycle             echo output
about 5 to 60     motion latched and advanced, three CORDIC runs   partition
about 60 to 137   gather at two cycles a point, interpolation,     partition
                  rotation, line buffer filled
about 145 to 300  targets 0 to 3 drained in order, N words each    sequencer
about 150 to 345  IFFT, output in bit-reversed order               top
about 155 to 350  read, add and write into the window              accumulator
1,022             window readout starts at address 0               window manager
1,024 to 1,535    ``echo_valid``, ``echo_start`` in cycle 1,024    echo output
================  ===============================================  ===============

The intake takes a descriptor only when at least ``PULSE_SPACING`` cycles
have passed since it took the previous one, the windows are zeroed (``windows_ready``),
and all four configuration links have a credit. It asserts ``pulse_take``
for exactly cycle 0. At the sustained rate of one descriptor per
``PULSE_SPACING`` cycles at most three pulses are in flight, one per window.

Credit links
~~~~~~~~~~~~

Both link kinds use credits. A sender starts after reset with as many
credits as the receiver's buffer holds (``CFG_CREDITS`` or
``LINE_CREDITS``), spends one per word and regains one for each word that
the receiver takes out of its buffer. Both ends of each link are registered,
so a credit makes a round trip of about six cycles. The round trip must not
exceed ``LINE_CREDITS`` cycles, so that a full receiver can be popped every
cycle for a whole line.

The configuration link carries grid words, motion words and pulse start
words in link order. The partition applies them in that order with two
holds:

- After it takes a pulse start, it applies no further word until the gather
  of that pulse has ended. The words behind wait in the receive buffer and
  the credits stop.
- The gather of a pulse starts only once the last word of the previous
  line has been sent, and the words behind the start word keep waiting.
  The protocol model found that without this hold a late drain lets the
  next gather overwrite line words that were not yet sent.

Each pulse therefore uses exactly the grid and motion written by the
packets ahead of its descriptor, and none written behind it.

The line link carries one line a pulse, N words with ``line_first`` on word
k = 0 and ``line_delay`` valid with it. The partition sends the line once
the line buffer is complete, one word a cycle while credits last.

Drain and gap rule
~~~~~~~~~~~~~~~~~~

For each pulse the sequencer drains targets 0, 1, 2 and 3 in that order. It
starts a target when that target's receiver holds ``LINE_CREDITS`` words
(or the rest of the line), pops one word a cycle for N cycles without a
break, and then leaves at least the drain gap of idle cycles before the next
target.

The IFFT has a fixed latency. It keeps advancing every cycle while a line is
inside it, whether or not the next line has arrived, so each target's
profile leaves it in N consecutive cycles and the drain gap reaches the
accumulator unchanged.

The accumulator reads a window word on one port of the macro, registers the
read data, adds the profile sample with saturation, registers the sum and
writes it on the other port. The planned pipeline writes each sum 3 cycles
after its read. Within one target every bin has its own address, so only
two targets can meet on one address. Two rules follow, and both are checked
by the accumulator model:

- A sum must be written no more cycles after its read than the drain gap,
  so the next target's first read always sees it. The model shows that the
  planned 3-cycle pipeline needs a gap of at least 3 idle cycles, which
  leaves a margin of 5 cycles for added stages.
- One address is never read and written in the same cycle on the two ports,
  because the macro has no conflict handling.

Arithmetic
----------

The partition and the top are bit exact against the reference model
(model/isar_model.py). In this section sat16(v) clamps v to [-32768, 32767],
``>>>`` is an arithmetic shift right (a floor), and every angle is a 16-bit
unsigned number in units of 2 pi / 65536.

Number formats
~~~~~~~~~~~~~~

- Samples (grid, line, profile, echo) are 16-bit two's complement I and Q,
  packed as one 32-bit word ``{I[15:0], Q[15:0]}`` with I high.
- ``RANGE`` R is a signed 32-bit number in 1/256 sample (8 fraction bits).
  Its fraction is f = R[7:0].
- Sine and cosine leave the CORDIC as 16-bit signed values in
  [-32767, 32767], scaled by 32768.
- The CORDIC works on 20-bit signed x, y and z. The angle z is in units of
  2 pi / 2^20.

CORDIC
~~~~~~

The CORDIC runs one iteration a cycle, 16 iterations a run, and is shared by
the three runs of a pulse. For an input angle A:

1. q = ((A + 8192) mod 65536) >> 14, and r = A - 16384 q taken mod 65536 as
   a signed 16-bit number, so r lies in [-8192, 8191]. Then z = 16 r.
2. x = 159183, y = 0.
3. For i = 0 to 15, with T = [131072, 77376, 40884, 20753, 10417, 5213,
   2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5]:

   - if z >= 0, then x, y, z = x - (y >>> i), y + (x >>> i), z - T[i],
   - otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + T[i].

4. The quadrant gives (c, s) = (x, y) for q = 0, (-y, x) for q = 1,
   (-x, -y) for q = 2 and (y, -x) for q = 3.
5. cos = clamp((c + 4) >>> 3, -32767, 32767) and
   sin = clamp((s + 4) >>> 3, -32767, 32767).

Motion and the three runs
~~~~~~~~~~~~~~~~~~~~~~~~~

When the partition takes a pulse start, the pulse uses the current motion
register values. In the same step the registers advance for the next pulse:
the aspect angle a by its rate (mod 2^16), the Doppler phase phi by its
rate (mod 2^16), and R by ``RANGE_RATE`` with saturation to the signed
32-bit range. The three CORDIC runs are:

1. aspect a, giving (ca, sa),
2. start angle alpha = (phi + 128 f) mod 65536, giving the first phasor P0,
3. step angle theta = (-(256 / N) f) mod 65536, giving the phasor step S.

Stepper and footprint
~~~~~~~~~~~~~~~~~~~~~

The line is centred on grid point (32, 16). For t = -N/2 to N/2 - 1 in that
order (line index k = t + N/2):

- xt = 32 x 32768 + t ca and yt = 16 x 32768 + t sa, as exact integers that
  fit 22-bit signed registers,
- ix = xt >>> 15, fx = xt & 32767, iy = yt >>> 15, fy = yt & 32767.

The footprint is s00 = G(ix, iy), s10 = G(ix+1, iy), s01 = G(ix, iy+1) and
s11 = G(ix+1, iy+1). G(x, y) is the stored sample when 0 <= x <= 63 and
0 <= y <= 31, and 0 otherwise. The footprint can cross the grid edge, and every
sample outside the grid reads as zero. At N = 32 the line stays within x = 16
to 48, and only iy + 1 leaves the grid (it reaches 32 at t = -16 when
sa <= -30,720, an aspect within about 20 degrees of 270). At N = 64 ix + 1
reaches 64 and iy runs from -16 to 47. Note that at N = 32 the columns x < 16
and x > 48 are never read, so the host keeps the spectrum's support within
the central 33 columns. The two banks and the two read cycles of a footprint are
given in memory_map.rst.

Interpolation
~~~~~~~~~~~~~

I and Q are interpolated separately with
lerp(a, b, w) = a + ((w (b - a) + 16384) >>> 15):

- r0 = lerp(s00, s10, fx),
- r1 = lerp(s01, s11, fx),
- v = lerp(r0, r1, fy).

The result always lies between the two inputs, so no saturation is needed.

Phasor and rotation
~~~~~~~~~~~~~~~~~~~

The complex product used throughout is
cmul(a, b) = (sat16((ar br - ai bi + 16384) >>> 15),
sat16((ar bi + ai br + 16384) >>> 15)).

The phasor starts at P0 from the second run and steps by
P(k+1) = cmul(P(k), S). The line sample is L(k) = cmul(v(k), P(k)).

A target whose ``CONTROL.enable`` is 0 when it takes the pulse start sends
L(k) = 0 for every k. It still sends N words and its ``line_delay``.

Coarse delay
~~~~~~~~~~~~

``line_delay`` = clamp(R >>> 8, -1024, 1023) as an 11-bit signed value, R
being the value that this pulse uses. The clamp keeps a target that has
walked far off either end of the window off it, since every address d + n
is then below 0 or above 511, and nothing folds back into range.

IFFT
~~~~

The IFFT is an N-point inverse transform, radix-2^2 single-path delay
feedback, taking the line in order k and giving its output in bit-reversed
order. Its arithmetic is defined as a flow graph on an array X[0..N-1] that
holds the line:

- Stage pairs run with block length L = N, N/4, and so on while L >= 4.
  When log2 N is odd (N = 32), one radix-2 stage with span 1 follows.
- In a stage pair, within each block of L elements (j = 0 to L-1):

  1. BF_I: for j < L/2, with a = X[j] and b = X[j + L/2],
     X[j] = half(a + b) and X[j + L/2] = half(a - b).
  2. The elements with j in [3L/4, L) are multiplied by +j, that is
     (re, im) becomes (sat16(-im), re).
  3. BF_II: the same butterfly within each half of the block, span L/4.
  4. When L > 4, element j = q (L/4) + r (q = 0 to 3) is multiplied by
     W^(r c(q)) with c = [0, 2, 1, 3] and W = exp(+j 2 pi / L). The
     multiply is cmul with the twiddle (round(32767 cos), round(32767 sin)),
     where round(v) = floor(v + 0.5).

- The final radix-2 stage maps each pair (X[2m], X[2m+1]) to
  (half(a + b), half(a - b)).
- half(v) = sat16((v + 1) >>> 1), taken on the sum or difference for I
  and Q separately. Only the difference 32767 - (-32768) reaches +32768 and
  saturates. The halving in every stage scales the whole transform by 1/N.
- X[p] holds bin n = bitrev(p), and p leaves in order 0 to N-1.

The first delay (N/2 samples) is held in the ``RM_IHPSG13_2P_256x32``, the
later delays in flip-flops. The two twiddle multipliers are the only
complex multipliers in the top.

Profile and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

The profile sample for bin n is X for that bin, negated (sat16(-v) for I
and Q) when n is odd. The line is centred on t = 0, and the negation undoes
the half-line shift.

Each pulse accumulates into its window W (512 words, ``{I, Q}``). For
target i = 0, 1, 2, 3 in that order and for each bin n, with d(i) the
target's ``line_delay``:

- addr = d(i) + n,
- if 0 <= addr <= 511, W[addr] = (sat16(W.I + p.I), sat16(W.Q + p.Q)),
- otherwise nothing is written, so a profile is clipped below address 0
  and past address 511 and never folds.

Because each addition saturates, the target order matters when a sum
saturates. The order is part of the specification.

Window rotation and zeroing
---------------------------

Pulse n (descriptors taken since the last core reset, counted from 0) uses
window n mod 3. At the sustained rate one window accumulates, one waits and
one is read out. The window is read from cycle 1,022 at address 0, one
address a cycle, and leaves as echo samples in cycles 1,024 to 1,535 in
address order. The window manager writes each address to zero a few cycles
after its read, on the other port. Pulse n + 3 uses the same window, is
taken no earlier than cycle 1,536 of pulse n, and starts accumulating near
its own cycle 215, long after the last zero write.

The zeroing after a core reset is described under "Core reset alone".

Floorplan
---------

Partition
~~~~~~~~~

The partition is near square (aspect 0.9 to 1.1) at 53% utilization, which
counts standard cells and macros over the core on the final database. All
its pins are on the south edge. The four macros lie horizontally, R0 or MX
only, because their supply pins are upright Metal4 and must cross the
Metal5 stripes. They form one stack against the north edge, away from the
pins, as two facing pairs. Each pair is one bank (its low and high macro).
Within a pair the upper macro is R0 and the lower MX, so both pin edges face
an 80 um channel that holds the bank's address registers (at the middle,
where the address pins are), the bank mux and the read-data registers. The
stepper and the interpolator sit in the column east of the stack, between
the mouths of the two channels, and the rotator, line buffer and port
registers lie toward the south edge. Signals use Metal1 to Metal5.

Top
~~~

The top has a 2:1 outline. The four partitions stand in one row along the
north edge, all R0, with channels of at most 40 um between them. Their pin
edges face a strip along the south edge that holds all of the top's own
logic. The link FIFOs and the intake sit at the west end of the strip beside
the link pins, the sequencer below the middle of the row, and the IFFT, the
accumulator and the three windows at the east end beside the echo pins, so
data moves west to east along the strip and no link crosses a channel
between partitions. Clock, reset and scan pins enter the strip from the
south edge. Signals go up to TopMetal1.

The compact derivative of release 1.4 keeps this arrangement in a strip of
400.68 um, with the four SRAMs in one row along the south edge. For it the
2:1 outline is replaced by a ceiling of 8.3 mm2 of die (change_1.4.rst).

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate was 17,000 cells for the partition and 16,000 for the
top's own logic, about 84,000 in all. The first synthesis at the slow corner
gave the counts below (runs/first_synthesis.rst), with buffers included.

=======================  ===============  ===============
level                    N = 64           N = 32
=======================  ===============  ===============
``isar_target``          17,439           16,382
``isar_echo`` own        25,920           24,670
all, with 4 partitions   95,676           90,198
=======================  ===============  ===============

N = 32 lies nearer the estimate, so ``LINE_POINTS`` is 32, and the N = 32
counts are the planned sizes in the level table above. The top's own logic
is about 8,700 cells over its first estimate, mostly the IFFT's two complex
multipliers and its flip-flop delays (1,400 flip-flops) and the four line
receivers (1,244 flip-flops).

The partition's area at N = 32 is 2,743 flip-flops (134,400 um2 before the
scan swap, about 174,000 um2 as scan flip-flops at 63.5 um2) and 13,100
other cells (124,600 um2), about 300,000 um2 of cells. The routed partition
of the first pass had 335,000 um2 of cells after scan, tree and repair
(runs/backend_first_pass.rst), which with the four macros of 784.48 x
118.78 um (372,700 um2) makes 708,000 um2. At 53% that needs a core of
1.336 mm2, so the core is 1,156.32 x 1,156.68 um (2,409 sites by 306 rows of
the kit's 0.48 x 3.78 um site). The macro stack is 784 um wide and, with 4 x
118.78 um of macros and two 80 um channels, about 640 um high. It leaves a
column about 372 um wide to the east and about 515 um to the south for the
logic.

The top is sized from the partition's die. Its width is four partitions,
three channels of 39.84 um (the 40 um limit rounded down to the 0.48 um
site grid) and two 9.6 um margins, 4,840.8 um, and the 2:1 outline sets its
height to 2,419.2 um (636 rows and two 7.56 um margins). The partition row
takes 1,171.8 um of that from the north edge of the core, which leaves a
strip of 1,232.28 um. The strip is far from full: the top's own cells (about
954,000 um2 with its macros at synthesis) take about 16% of its 5.9 mm2.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit e0dcbda on. Later RTL changes need a reason
from a report, a review or a failing test. The frozen outlines, in um, are:

=============  =========================  ====================================
level          die                        core
=============  =========================  ====================================
isar_target    1,175.52 x 1,171.80        (9.60, 7.56) to (1,165.92, 1,164.24),
                                          1,156.32 x 1,156.68
isar_echo      4,840.80 x 2,419.20        (9.60, 7.56) to (4,831.20, 2,411.64),
                                          4,821.60 x 2,404.08
isar_echo 1.4  4,840.80 x 1,587.60        (9.60, 7.56) to (4,831.20, 1,580.04),
                                          4,821.60 x 1,572.48
=============  =========================  ====================================

Power grid
----------

The static IR drop is within 3% a rail in all, shared as 1.5% in the
partition (fed at its pins) and 1.5% in the top (fed at the strap ends),
because the drops of the two levels add.

In the partition the grid is TopMetal1 straps (4 um at a 75.6 um pitch),
which carry the partition's supply pins and feed the Metal1 rails directly,
with one more strap of each net at the west and east edges. Metal5 stripes
(2 um at a 20 um pitch) run over each SRAM as a macro grid and cross its
upright Metal4 supply pins (VDDARRAY! joined to VDD). The plan had Metal5
stripes over the whole core, but the grid builder rejects Metal5 stripes
parallel to the Metal1 rails as the rails' next level (PDN-0179), so Metal5
stands only over the macros.

In the top the grid is TopMetal2 straps running east and west, fed at both
ends on the west and east edges, TopMetal1 straps over the strip, and a
Metal5 macro grid (stripes at a pitch of 20 um or less) over the top's four
SRAMs, whose supply pins are also upright Metal4. The top joins each
partition's TopMetal1 pins from TopMetal2.

Scan and clock gating
---------------------

The design has full scan with the kit's scan flip-flops. The RTL carries
the scan ports with their outputs tied to 0. The flow swaps the flops after
the floorplan and stitches the chains by placement after a first global
placement.

==============================  ======================  ==========
chains                          ports                   clock
==============================  ======================  ==========
6 a partition (partition i)     ``scan_in[6i+5:6i]``    core_clk
7 in the top core               ``scan_in[30:24]``      core_clk
1 in the top link side          ``scan_in[31]``         link_clk
==============================  ======================  ==========

``scan_out`` has the same mapping. A chain holds at most 800 flops (about
570 in each partition chain), never mixes clock domains and never ends on a
synchronizer's first stage. The partitions' chains run straight to the top's
scan ports. ``scan_en`` and ``core_rst_n`` enter the partitions unregistered,
since a registered scan enable would lag the capture cycle.

Clock gates are ``sg13g2_slgcp_1`` behind the ``isar_clock_gate`` wrapper,
with the test enable on ``scan_en``. They gate the partition's line buffer,
the partition's motion and configuration registers, the top's IFFT
flip-flop delays, and the accumulator when it is idle.

Verification
------------

The specification and the bit-exact reference model (model/isar_model.py)
come first. The case generator (model/make_cases.py) writes each run's
inputs and expected outputs into tests/cases/NAME/, and the self-checking
testbench (tb/isar_echo_tb.sv) runs them with ``+test=NAME``. The testbench
is written from this specification and interface.rst by someone other than
the RTL's author. The partitions are tested where they stand, by the top's
testbench, and the partition testbench (tb/isar_target_tb.sv) adds the one
case that the top's ports cannot force, a late line drain.

On every echo the testbench checks all 512 samples, that ``echo_valid`` is
high for exactly 512 consecutive cycles with ``echo_start`` on the first,
and that ``echo_start`` comes exactly ``ECHO_LATENCY`` - M cycles after the
``echo_mark`` that belongs to it. For a descriptor sent with the engine
idle it also checks the crossing, so ``echo_start`` comes ``ECHO_LATENCY``
plus 4 or 5 core clock edges after the link edge that transferred the
descriptor. Every reply word is checked, and no echo or reply may appear
that was not expected.

================  ==============================================================
run               what it exercises
================  ==============================================================
``workload``      four moving targets at the full pulse rate. It prints
                  ``FIGURE pulse_cycles`` (mean cycles between consecutive
                  ``echo_mark`` pulses) and ``FIGURE echo_latency_cycles`` and
                  gives the switching activity for power.
``behind``        grid and motion writes right ahead of and right behind a
                  descriptor, each pulse checked against the model, then grid
                  writes behind each descriptor to the samples that the last
                  quarter of a line reads, which the gather must not see
``core_reset``    core reset in mid grid load, with pulses in flight and with a
                  reply half taken, then reload and checked pulses, and a word
                  offered in the first cycle after ``link_ready`` rises, then a
                  core reset with the link idle and the next packet taken whole,
                  a core reset 2.0 ns before the edge of a ``link_last`` word
                  with the host sampling ``link_ready`` 5.0 ns after each edge,
                  and a core reset just before the last word of a reply
``link_reset``    link reset in mid packet and with replies held, echoes in
                  flight still on their cycle, a word in the first cycle after
                  ``link_ready`` rises
``framing``       every malformed packet code, a header with ``link_last``, a
                  grid write cut short, each followed by a checked pulse
``reply_stall``   reads with ``reply_ready`` dropped at random, replies checked
                  by tag
``clip``          delays at 0, 480 and 511, targets walking past both ends of
                  the window, delay clamping
``angles``        aspect angles in all quadrants and at the CORDIC's quadrant
                  boundaries, footprints across the grid edge
``two_targets``   two enabled and two disabled targets on shared window
                  addresses, with saturation
``random``        seeded random packets, pulses and resets
``short_reset``   in test mode, core resets with no clock edge inside them at
                  chosen cycles of a pulse, then reload and checked pulses
================  ==============================================================

Every run also checks that ``link_ready`` and the reply outputs change only
at ``link_clk`` edges and the echo outputs only at ``core_clk`` edges, and
that the host and the port agree on every transfer. ``make reset-check``
binds register checkers into ``core_reset``, ``link_reset``,
``reply_stall`` and ``random``. They check that the registers of each FIFO
side, the intake's state and the configuration links change only at edges
of their own clock when the other domain's reset is asserted alone.

The protocol models give two rules that the testbench must watch as
assertions in every run, because neither can be forced from the top's
ports:

- a partition's gather never writes a line word that has not been sent,
- no window macro and no IFFT delay RAM is read and written at one address
  in the same cycle.

The second rule is asserted in the RTL (``a_ports_apart`` in the window
manager, ``a_ram_ports_apart`` in the butterflies). The first has no
assertion, and no run of the top's testbench reaches it, because the
sequencer drains all four lines by about cycle 300 of a pulse and the next
gather starts after cycle 567. At the partition's own ports ``line_credit``
is an input, so the partition testbench (tb/isar_target_tb.sv, run by
``make partition-test`` in CI) forces the late drain. It sends two pulse
starts back to back with every line credit withheld, then returns one
credit every five cycles. Both lines must match, word for word and with
their delays, a run of the same configuration in which every line is
drained at once, and the second line must start only after the first has
ended. Removing the gather's hold fails this test (tests/cases/README.rst).

The project's own scripts cover what the sign-off command does not:

- a search of every netlist, DEF and GDS for the withdrawn 512x64 macro,
- a scan shift simulation through every chain at both levels,
- a short four-state simulation in which no control output is unknown
  after reset,
- flat timing across both levels,
- a floorplan check in CI (utilization, aspect, keep-outs, pin sides,
  macro orientation, chains, routing layers).

``make model`` runs the two Murphi models (murphi/README.rst) outside CI.
They are listed below with the figures of their last run on two threads.

================  =====================================  ==========  =========
model             what it checks                         states      time
================  =====================================  ==========  =========
credit links      configuration and line links, hold     10,907,136  about 130 s
                  rules, drain order, window rotation
accumulator       read-add-write pipeline and gap rule   7,236       under 1 s
================  =====================================  ==========  =========
