Release notes
=============

1.0
---

Release 1.0 of the ISAR echo generator is commit dfc3ccf, tagged
``v1.0``. It is the first release to chip integration, and the hand-off
level is the top ``isar_echo`` with its four placements of ``isar_target``.

Sign-off
~~~~~~~~

``make release SIGNOFF_CORES=8`` on a clean clone of dfc3ccf rebuilt
both levels from synthesis to GDS, ran the top's hold ECO, and judged each
level with ``signoff run --release``, under which nothing may be open, and
against the figures that the confirming run of dfc3ccf recorded in
runs/signoff.csv. The own checks and the views followed. The run is
recorded in runs/release_1.0.rst.

===============  ==============================================================
level            result
===============  ==============================================================
``isar_target``  SIGNOFF PASS under ``--release``, 30 checks, record compared
``isar_echo``    SIGNOFF PASS under ``--release``, 31 checks, record compared
own checks       all seven pass, flat timing among them
views            all 11 view files of each level written
===============  ==============================================================

The run took 63 minutes on 8 cores. The main figures are in the README's
table and in runs/release_1.0.rst, among them setup slack at the slow
corner of +0.093 ns in the partition and +0.629 ns at the top, hold slack
of +0.064 ns and +0.056 ns, and 68.3 mW at the workload.

Views
~~~~~

``make views`` writes the views of each level under ``build/views/LEVEL/``:
the final database, GDS, abstract LEF, Liberty at the slow, typical and fast
corners, the final netlist with and without supply pins, the SPEF of the
final extraction and the standalone SDC of the functional and shift modes.
integration.rst describes each file and what it was made from.

Changes since the signed-off design of 671f8dd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the layout scripts are unchanged, and the final DEF files of
both levels equal those of 671f8dd byte for byte.

- The sign-off limits carry each level's frozen die area as a goal, within
  1%.
- interface.rst settles two framing points as the RTL behaves: the word
  that shows a short or long packet is written, and on a word with two
  faults the earlier check wins (code 4). The model follows, and the
  framing run tests both.
- A gated-clock check (``make gate-check``) binds a checker into every
  clock gate, and ``make gate-mutants`` shows that it catches the two
  clock-gating survivors of the sign-off mutation run.
- ``make release`` and the full view set, with standalone SDC files.
- The plan states one planned size for each level.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules are not part of the release bars for designs of
  this size. In runs of their own on the release layouts, the partition's
  passed with no marker, and the top's had found no marker in 681 of 862
  rules when this release was made (runs/drc_extra_rules.rst).
- The kit's density rules were not run, because the GDS holds no metal
  fill. The chip's fill and density check must cover the block.
- The top's Liberty views leave out the set_max_delay exceptions of the
  clock crossings, so they are tighter than the block (integration.rst).
- The sign-off mutation check leaves five survivors at each level, within
  its bars. Four are caught by the project's own checks (the gated-clock
  check and the partition testbench), and tests/cases/README.rst gives the
  reasons for the rest.
- The rtl check rests a few hundred compare points of each level on 20,000
  random cycles instead of a proof.
- The SRAMs have no test access but the function, and the BIST ports are
  tied off (memory_map.rst).
