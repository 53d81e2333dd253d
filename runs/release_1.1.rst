Release 1.1 runs
================

Release 1.1 was judged by two runs on clean clones, ``make signoff`` on
commit d4899df and ``make release`` on commit e58d2f3, which adds only the
figures that the first run recorded for ``isar_echo-eco`` to
runs/signoff.csv. Both rebuilt both 1.0 levels from synthesis to GDS with
the top's hold ECO, ran the release 1.1 ECO (``make eco``) and judged
``isar_target``, ``isar_echo`` and ``isar_echo-eco`` in turn.

make signoff of d4899df
-----------------------

The run started at 03:06 and ended with exit status 0 at 05:06, two hours
on 8 cores. Its final DEF files of both 1.0 levels are byte-equal to
release 1.0's (sha256 41b5ffb9... for the partition and b3db9e4c... for the
top), and its ECO DEF to that of the last ECO trial (ca3c0ac7...).

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 2712 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_echo: 30 passed; not applicable: frozen, rebuilt, faults, record

    PASS  frozen       6 of 6 items passed, 305 s
    PASS  drc          3 of 3 items passed, 2690 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isar_echo-eco: 31 passed; not applicable: rebuilt, faults, record

    OWN check-512x64 PASS
    OWN check-floorplan-isar_target PASS
    OWN check-floorplan-isar_echo PASS
    OWN scan-flush PASS
    OWN fourstate PASS
    OWN fourstate-netlists PASS
    OWN flat-timing PASS
    OWN eco-check PASS
    OWN check-floorplan-eco PASS
    OWN scan-flush-eco PASS
    OWN fourstate-eco PASS
    OWN flat-timing-eco PASS

The figures written for ``isar_target`` and ``isar_echo`` equal the 1.0
record in every digit, so runs/signoff.csv changed only by the 15 new rows
of ``isar_echo-eco``. ``make views`` then wrote the 11 view files of each
level, the top's from the ECO database.

Flat timing of the ECO layout with the partitions (own check, slow and fast
corners, both modes):

==========  =============  ============  ==========================
mode        corner         setup (ns)    hold (ns)
==========  =============  ============  ==========================
func        slow           +0.093        +0.146
func        fast           +3.992        +0.051
shift       slow           +15.009       +0.146
shift       fast           +20.224       +0.052
==========  =============  ============  ==========================

The worst setup path lies inside the partitions, as in 1.0 (+0.093 ns), and
the boundary paths have +0.890 ns setup and +0.173 ns hold.

What shared the machine: the second run of the kit's extra DRC rules on
the top (runs/drc_extra_rules.rst) throughout, and a CI trial from 04:30
to 04:44. An earlier sign-off run of the ECO layout beside this one was
ended by the kernel's out-of-memory killer at 03:23, 16 minutes in; this
run was not touched.

make release of e58d2f3
-----------------------

The run started at 04:49 with ``SIGNOFF_CORES=12``. Under ``--release``
each figure is compared with runs/signoff.csv. The first two levels passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isar_target: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo: 31 passed; not applicable: frozen, rebuilt, faults

The ECO's configuration passed under the release bars too, its figures
compared with the record that make signoff of d4899df wrote::

    PASS  frozen       6 of 6 items passed, 280 s
    PASS  lvs          12 of 12 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 2758 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isar_echo-eco: 32 passed; not applicable: rebuilt, faults

All twelve own checks passed, and ``make views`` wrote the 11 view files of
each level. The run ended with exit status 0 at 06:50, two hours after its
start on 12 cores, beside the extra-rules DRC run.

CI trial
--------

``.ci/run`` on a clean clone of d4899df, with ``env -i`` and an empty
``HOME``, printed ``ci: 8 passed, 0 failed`` after 13 minutes 20 seconds.
It now runs the patched model's self-test and the bench, coverage and
mutants of ``isar_echo-eco`` besides the 1.0 stages.
