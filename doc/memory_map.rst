Memory map
==========

Each partition stores its target's 64 x 32 grid in two tile banks laid out
as a checkerboard, so that the four samples of every bilinear footprint
fall two in each bank and are read in two cycles at any angle. Each bank is
two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros holding two samples a word.
The top holds the IFFT's first delay in one ``RM_IHPSG13_2P_256x32_c2_bm_bist``
and the three echo windows in three ``RM_IHPSG13_2P_512x32_c2_bm_bist``.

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
word address      {y[3:0], x[5:2]}, 8 bits
word half         h = x[1]
bit lanes         sample bit j is word bit 2j + h (j = 0 to 31)
================  =========================================================

A word holds the two samples of one row y that share x[5:2] and lie in the
same bank. They differ only in x[1], so one sits on the even bit lanes and
the other on the odd ones. The bits of the two samples are interleaved
because that puts the half select next to the macro's data pins.

The instance names are set in the RTL. This note calls the four macros by
bank and half.

==============  ====  ==========  ===============================
macro           bank  rows y      samples
==============  ====  ==========  ===============================
bank 0 low      0     0 to 15     (x + y) even, 512 samples
bank 0 high     0     16 to 31    (x + y) even, 512 samples
bank 1 low      1     0 to 15     (x + y) odd, 512 samples
bank 1 high     1     16 to 31    (x + y) odd, 512 samples
==============  ====  ==========  ===============================

Every macro is behind the ``isar_sram_1p256x64`` wrapper, with ``A_DLY``
tied to 1 and every BIST input tied to 0. All 256 words of each macro are
used.

Grid writes
~~~~~~~~~~~

Each grid word on the configuration link writes one sample. The write
drives the sample onto the lanes of its half and sets the bit mask on those
32 lanes only, so the other sample of the word is kept. The macros are
single ported. Grid writes and gather reads never share a cycle, because the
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

With I = 0x1234 and Q = 0xABCD, the sample 0x1234ABCD is written as data
0x0104_0510_4445_5051 with mask 0x5555_5555_5555_5555. Q[0] lands on word
bit 0 and I[15] on word bit 62. The odd lanes of the same word hold sample
(39, 22).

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

.. list-table::
   :header-rows: 1

   * - memory
     - macro and wrapper
     - words used
     - contents
   * - IFFT first delay
     - ``RM_IHPSG13_2P_256x32``, ``isar_sram_2p256x32``
     - 0 to N/2 - 1, the rest unused
     - one delayed sample ``{I, Q}`` a word. The slot is the input sample
       count mod N/2, and a slot is read before it is rewritten.
   * - window 0, 1, 2
     - ``RM_IHPSG13_2P_512x32``, ``isar_sram_2p512x32``
     - 0 to 511
     - word a is echo sample a ``{I, Q}``. Pulse n uses window n mod 3.

In each two-port macro one port only reads and the other only writes. The
window's read port serves the accumulator's reads and the readout, and its
write port the sums and the zero writes. No macro is read and written at
one address in the same cycle. Every SRAM output is registered before any
logic.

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
