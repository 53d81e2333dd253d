The kit's extra DRC rules
=========================

Both levels had been judged with the kit's main DRC rules only, because
sign-off leaves the extra rules out for designs of over 10,000 cells, as at
a release. Chip integration runs them, so we ran the drc check once at each
level with them on, through the configuration variants
signoff/isar_target_extra.toml and signoff/isar_echo_extra.toml::

    signoff run signoff/LEVEL_extra.toml --only drc --out build/signoff/LEVEL_extra -j 14

Both runs read the GDS and database of the second release run (a clean
clone of 671f8dd). The layouts of the later release run are compared with
these below.

Partition
---------

The partition's run took 1,702 s (28 minutes) and passed. It ran 862 KLayout
rules in nine groups, the main rules in tiles and the extra rules flat on
one thread each, and found no marker.

::

    PASS  drc          3 of 3 items passed, 1702 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

==========  ======  =======
group       rules   markers
==========  ======  =======
front       41      0
back        540     0
wells       9       0
extra 0     179     0
extra 1     1       0
extra 2     1       0
extra 3     1       0
extra 4     2       0
extra 5     88      0
==========  ======  =======

The longest groups were extra 4 (27 minutes) and extra 0 (22 minutes).
For its first 20 minutes only light work shared the machine (testbench
builds and runs of two threads, and short sign-off checks of placement and
goals). In its last 8 minutes the top's run below was reading its layout,
and a CI trial ran for the last 4.

Top
---

The top's run started at 17:55 and was still running at 22:57,
when this record was last updated. Its seven finished groups, 681 of its 862
rules, found no marker. The two longest extra groups were still running,
each flat on one thread: extra 0 (179 rules, 22 minutes at the partition)
and extra 4 (2 rules, 27 minutes at the partition), both past 289
minutes of processor time. The top's die is 8.5 times the partition's, and
its finished extra groups took 5 to 14 times as long as at the partition.
The partitions and the kit's SRAMs are black boxes at this level, so the
rules run on the top's own cells and wiring over the whole die.

==========  ======  =======  ===============
group       rules   markers  time
==========  ======  =======  ===============
front       41      0        1,036 s
back        540     0        687 s
wells       9       0        2,782 s
extra 1     1       0        5,094 s
extra 2     1       0        1,780 s
extra 3     1       0        1,669 s
extra 5     88      0        771 s
extra 0     179     -        running
extra 4     2       -        running
==========  ======  =======  ===============

The top's run did not have the machine alone. The confirming run and the
release run of dfc3ccf (runs/release_1.0.rst) ran beside it, because the
extra rules at the top take longer than the time between those runs
allowed.

Top, second run
---------------

The second run of the top started at 00:50 on 22 December as the first
run of a session, on the 1.0 top layout that ``make`` had rebuilt from a
clean clone of dfc3ccf (its DEF byte-equal to the release's, sha256
b3db9e4c...). It was started as::

    signoff run signoff/isar_echo_extra.toml --only drc --out build/signoff/isar_echo_extra -j 10

The check read the layout until 00:58 and then ran the groups, at most four
at a time whatever the thread count, each extra group flat on one thread.

==========  ======  =======  ==========  ==========  ===============
group       rules   markers  start       end         time
==========  ======  =======  ==========  ==========  ===============
extra 2     1       0        00:58:54    01:18:54    1,200 s
extra 3     1       0        01:18:55    01:37:49    1,134 s
extra 5     88      0        01:37:50    01:46:17    507 s
extra 1     1       0        00:58:54    01:55:50    3,416 s
wells       9       0        01:46:18    02:16:24    1,806 s
front       41      0        01:55:51    02:06:33    642 s
back        540     0        02:06:35    02:14:56    501 s
extra 0     179     -        00:58:54    running     past 5 h
extra 4     2       -        00:58:54    running     past 5 h
==========  ======  =======  ==========  ==========  ===============

The seven finished groups, 681 of the 862 rules, found no marker, as in the
first run. Extra 0 and extra 4 were still running at 06:56, each flat on one thread
for more than five hours, when this record was last updated. The release 1.1
runs shared the machine with it to the end.

What shared the machine, all of it for release 1.1: one layout run of four
threads at a time (the ECO trials, about a minute each), ``signoff run
--only`` runs of four to six threads on the ECO layout (timing, logic
checks, bench and mutants, decks), the release 1.1 testbench work of two
threads, a rebuild of both 1.0 levels from 01:49 to 01:54, and from 03:06
``make signoff`` of release 1.1 on eight cores, followed by ``make
release``. From 03:10 to 03:23 a second sign-off run of the ECO layout ran
too, until the kernel's out-of-memory killer ended it; the extra-rules run
was not touched.

Because no group at either level has found a marker, no flow script was
changed for the extra rules, and signoff/pending has no row for them. The
release configuration keeps them off, as the release bars do for designs of
over 10,000 cells: at the top they take hours on one thread each.

What was not run
----------------

- The kit's density rules (``decks.density``), because neither level's GDS
  holds metal fill. The flow's fill step passes the routed database through
  unchanged, so the chip's fill and density check must cover the block.
- DRC inside the kit's SRAMs, which the check treats as black boxes.

Partition, release 1.2
----------------------

The variant signoff/isar_target_spares_extra.toml runs the drc check with
the extra rules on the partition's 1.2 layout (spare cells). It ran on the
layout that ``make signoff`` of 5230a38 built on a clean clone (final DEF
sha256 1403ac26...), in that clone after its sign-off had ended, beside a
release run::

    signoff run signoff/isar_target_spares_extra.toml --only drc --out build/signoff/isar_target_spares_extra -j 4

It took 1,267 s (21 minutes), ran all 862 rules and found no marker. The
database and the GDS agreed shape for shape.

::

    PASS  drc          3 of 3 items passed, 1267 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

An earlier run on the trial layout of 078dced took 1,062 s, with the same
result.

The extra rules were not run on the top's 1.2 or 1.3 layouts. At the top
they stay as recorded above for the 1.0 layout.
