Sign-off of the top, first whole run
====================================

``signoff run signoff/isar_echo.toml --record`` judged the top of commit
3ff78c3 (rebuilt from synthesis to GDS, with the hold ECO) against the
partition's passing run. It passed every check that finished:

::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  slack        48 of 48 items passed, 997 s
    PASS  clocks       13 of 13 items passed, 1508 s
    PASS  ir           2 of 2 items passed, 2047 s
    PASS  lvs          12 of 12 items passed, 2809 s

lock, design, size, coverage, structure, equiv, rtl, crossings, gatesim,
placement, macros, grid, routing, antenna, power, parasitics, corners,
electrical, sdc, constrained and exceptions passed too. The run gave no
verdict: after 94 minutes the machine ran out of memory and killed it
(11 GB resident), because a second whole run of the top, on the layout of
commit efeb559, and a CI trial ran beside it. At that point the DRC's two
tiled decks (front and back end) had finished with no marker, and its
well and connectivity deck, which runs on one core over the whole die,
took 4,156 s and also wrote no marker; the sign-off had not judged them
and the levels and record checks had not run.

Figures from the flow and the timing runs of that layout: setup +0.454 ns
and hold +0.054 ns after the ECO at the sign-off's parasitics, clock
insertion 3.09 ns (core) and 2.99 ns (link) at the slow corner.

What follows: one whole run of the top at a time, on the layout of the
current commit. The top is not signed off.
