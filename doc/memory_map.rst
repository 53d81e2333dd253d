Memory map
==========

Each partition stores its target's 64 x 32 grid in two tile banks laid out
as a checkerboard, so that the four samples of every bilinear footprint
fall two in each bank and are read in two cycles at any angle. Each bank is
two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros holding two samples a word.
The top holds the IFFT's first delay in one ``RM_IHPSG13_2P_256x32_c2_bm_bist``
and the three echo windows in three ``RM_IHPSG13_2P_512x32_c2_bm_bist``.
Target t (t = 0 to 3) is the partition ``u_target<t>``, so the grid of
target t lies in the four macros of that partition.

Tile banks
----------

A grid sample is addressed by x = 0 to 63 and y = 0 to 31, or by its index
i = 64 y + x (x = i[5:0], y = i[10:6]). The sample word is ``{I[15:0],
Q[15:0]}``.

================  =========================================================
item              rule
================  =========================================================
bank              b = (x + y) & 1
macro             m = y[4], low for y = 0 to 15, high for y = 16 to 31
word address      a = {y[3:0], x[5:2]}, 8 bits
word half         h = x[1]
bit lanes         sample bit j is word bit 2j + h (j = 0 to 31)
================  =========================================================

A word holds the two samples of one row y that share x[5:2] and lie in the
same bank. They differ only in x[1], so one sits on the even bit lanes and
the other on the odd ones. The bits of the two samples are interleaved
because that puts the half select next to the macro's data pins.

Every (bank, macro, word, half) holds exactly one sample, so the 2,048
samples fill all 256 words of all four macros. Going back from a word of a
macro to its sample, as memory test and debug need:

- y = 16 m + a[7:4],
- x = 4 a[3:0] + 2 h + (b XOR a[4]), since a[4] is y[0].

Macros
~~~~~~

The instance names below are inside ``isar_target``. In the top each is
prefixed by its partition, for example
``u_target2/u_bank_read.g_bank[1].u_bank.g_macro[0].u_sram.u_macro``.
Every macro is behind the ``isar_sram_1p256x64`` wrapper, with ``A_DLY``
tied to 1 and every BIST input tied to 0.

The placements are those of the partition's final DEF in the release run of
671f8dd, as origins in the partition's own frame. The partitions stand R0
in the top, so a macro's place in the top is its partition's origin plus
the offset below (integration.rst gives the partition origins).

.. list-table::
   :header-rows: 1

   * - macro
     - samples
     - instance
     - origin (um), orientation
   * - bank 0 low
     - y = 0 to 15, x + y even (512)
     - ``u_bank_read.g_bank[0].u_bank.g_macro[0].u_sram.u_macro``
     - (9.60, 1,043.28), R0
   * - bank 0 high
     - y = 16 to 31, x + y even (512)
     - ``u_bank_read.g_bank[0].u_bank.g_macro[1].u_sram.u_macro``
     - (9.60, 842.94), MX
   * - bank 1 low
     - y = 0 to 15, x + y odd (512)
     - ``u_bank_read.g_bank[1].u_bank.g_macro[0].u_sram.u_macro``
     - (9.60, 703.08), R0
   * - bank 1 high
     - y = 16 to 31, x + y odd (512)
     - ``u_bank_read.g_bank[1].u_bank.g_macro[1].u_sram.u_macro``
     - (9.60, 502.74), MX

The macros are 784.48 x 118.78 um. Each bank's pair faces its own channel,
the upper macro R0 and the lower MX.

Grid writes
~~~~~~~~~~~

Each grid word on the configuration link writes one sample. The write puts
the sample on both lanes of every bit (``A_DIN`` bits 2j and 2j + 1 both
carry sample bit j) and sets the bit mask on the 32 lanes of its half
only, so the other sample of the word is kept. The macros are single
ported. Grid writes and gather reads never share a cycle, because the
partition applies no configuration word while a gather runs.

Footprint reads
~~~~~~~~~~~~~~~

A footprint at (ix, iy) reads one sample from each bank in each of two
cycles:

- cycle A reads (ix, iy) and (ix + 1, iy),
- cycle B reads (ix, iy + 1) and (ix + 1, iy + 1).

The two samples of one cycle differ by one in x, so they always lie in
different banks. A sample outside the grid is not read from any macro and
is replaced by zero. The bank read takes one cycle from the address
register to the read-data register, and the macro select, the half select
and the outside-grid zero all lie within that cycle.

Worked example
~~~~~~~~~~~~~~

Sample (x, y) = (37, 22) has index 22 x 64 + 37 = 1445.

- bank b = (37 + 22) & 1 = 1,
- macro m = y[4] = 1, so bank 1 high,
- word address = {y[3:0], x[5:2]} = {6, 9} = 0x69 (105),
- half h = x[1] = 0, so the sample is on the even lanes.

With I = 0x1234 and Q = 0xABCD, the sample 0x1234ABCD lies on the even
lanes as 0x0104_0510_4445_5051. The write drives ``A_DIN`` =
0x030C_0F30_CCCF_F0F3 with ``A_BM`` = 0x5555_5555_5555_5555. Q[0] lands
on word bit 0 and I[15] on word bit 62. The odd lanes of the same word hold
sample (39, 22), which the inverse rule gives from b = 1, m = 1, a = 0x69,
h = 1: y = 16 + 6 = 22 and x = 36 + 2 + (1 XOR 0) = 39.

The footprint at (ix, iy) = (37, 22) reads:

=====  ==========  =============  ====  ====
cycle  sample      macro          word  half
=====  ==========  =============  ====  ====
A      (37, 22)    bank 1 high    0x69  0
A      (38, 22)    bank 0 high    0x69  1
B      (37, 23)    bank 0 high    0x79  0
B      (38, 23)    bank 1 high    0x79  1
=====  ==========  =============  ====  ====

Top memories
------------

In each two-port macro port A only reads and port B only writes, with the
full bit mask. Every SRAM output is registered before any logic. The
placements are those of the top's final DEF in the release run of 671f8dd.

.. list-table::
   :header-rows: 1

   * - memory
     - instance, wrapper
     - origin (um), orientation
     - words used and contents
   * - window 0
     - ``u_datapath.u_window_manager.g_window[0].u_window.u_macro``,
       ``isar_sram_2p512x32``
     - (4,105.44, 26.46), MX
     - words 0 to 511. Word a is echo sample a, ``{I[15:0], Q[15:0]}``,
       of every pulse n with n mod 3 = 0.
   * - window 1
     - ``u_datapath.u_window_manager.g_window[1].u_window.u_macro``
     - (4,105.44, 306.18), R0
     - as window 0, for n mod 3 = 1
   * - window 2
     - ``u_datapath.u_window_manager.g_window[2].u_window.u_macro``
     - (4,105.44, 544.32), MX
     - as window 0, for n mod 3 = 2
   * - IFFT first delay
     - ``u_datapath.u_ifft.g_pair[0].u_first.g_ram_delay.u_delay_ram.u_macro``,
       ``isar_sram_2p256x32``
     - (4,088.16, 824.04), R0
     - words 0 to N/2 - 1 (0 to 15 at N = 32), the rest unused. See below.

Pulse n counts the descriptors taken since the last core reset from 0, and
``PULSE_COUNT`` reads n + 1 once pulse n is taken, so the latest pulse used
window (``PULSE_COUNT`` - 1) mod 3 until the counter wraps at 2^32. A
window word goes through these contents for its pulse:

- zero, from the readout of pulse n - 3 or the zeroing after a core reset,
  which writes all 512 words of all three windows at once,
- the saturated sum of the profiles of targets 0 to 3 that reach address
  a, added in that order between about cycles 155 and 350 of the pulse
  (plan.rst, Profile and accumulation),
- read at cycle 1,022 + a, leaving as the echo sample at cycle 1,024 + a,
  and written to zero two cycles after its read.

The IFFT delay holds no state beyond one line. Its write address counts the
cycles of the IFFT's gated clock from core reset, modulo N/2, and the read
address runs three words ahead of it, so each word is read 13 cycles after
its write and rewritten 3 cycles later. A word written in the first half
of a butterfly block holds the input sample ``{I, Q}``, and one written in
the second half holds the butterfly's halved difference.

The window's read port serves the accumulator's reads and the readout, and
its write port the sums and the zero writes. No macro is read and written
at one address in the same cycle.

Test and debug access
---------------------

The macros have no test access of their own. Their BIST inputs are tied to
0, the host has no register that reads a grid or window word, and the scan
chains hold none of the macro contents. The macros are therefore tested
through the function: load a grid, send descriptors and compare the echoes
with the reference model, as the testbench does. A failing echo sample
leads back to a window word by its address and pulse number as above, and
a failing line to grid samples through the footprint rules.

Withdrawn macro
---------------

The single-port ``RM_IHPSG13_1P_512x64_c2_bm_bist`` is withdrawn and is used
nowhere. The flow's setup drops it from the memory views taken from the
PDK, so the kit's decks apply unchanged. Its absence is shown two ways:

- A script in scripts/ searches every netlist, DEF and GDS that the flow
  writes at both levels for the macro's name and fails on a hit, and also
  when a file that it expects is missing.
- The testbench checks the cycle of every echo against its ``echo_mark``
  and, for a descriptor sent with the engine idle, against the link
  crossing, together with every sample. This shows that the rebanked read
  left the echo latency where it was.
