Sign-off of the partition
=========================

The confirming run, ``make signoff SIGNOFF_CORES=8`` on a clean clone of
commit dfc3ccf, rebuilt the partition from synthesis to GDS and judged it
whole under the final limits, with the kit's main DRC rules (the extra
rules are left out for designs over 10,000 cells, as at a release)::

    PASS  bench        15 of 15 items passed, 28 s
    PASS  slack        42 of 42 items passed, 81 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  lvs          10 of 10 items passed, 352 s
    PASS  drc          3 of 3 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS isar_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the frozen outline (die area 1,377,474 um2, within 1%
of 1,175.52 x 1,171.80 um). The 14 figures that it wrote to
runs/signoff.csv equal the record of the earlier release runs (22b93b5 and
671f8dd) in every digit, and its final DEF equals theirs byte for byte, as
the flow runs at a fixed thread count and seed. The record check is not
applicable in a run with ``--record``, which writes the figures instead of
comparing them. The top's run with the kit's extra DRC rules shared the
machine (runs/signoff_isar_echo.rst). The release run on the same commit is
recorded in runs/release_1.0.rst.

Figures
-------

=============================  ==========================================
figure                         value
=============================  ==========================================
setup slack, func slow         +0.093 ns (stepper to interpolator product)
setup slack, func fast / typ   +2.855 / +2.107 ns
hold slack, func fast          +0.064 ns
hold slack, shift fast         +0.064 ns
clock latency (slow, mean)     1.342 ns
clock skew / port skew         0.180 / 0.086 ns
clock slew (typical)           63 ps
utilization                    52.99%
die / core                     1,175.52 x 1,171.80 / 1,156.32 x 1,156.68 um
placed cells / logic cells     20,015 / 15,846
power at the workload          11.31 mW (clock 3.15, macros 1.40)
static IR drop                 1.4 mV (0.11%), limit 1.5%
wire length                    1,091,266 um (Metal2 to Metal5)
router and DRC violations      0 and 0
coverage lines / branches      100% / 99.4%
mutants all / control          93.3% / 85%
=============================  ==========================================

The setup slack at the slow corner is set by the interpolator's first
multiplier stage, from ``u_stepper.fraction_x_delay`` to
``u_interpolator.g_component[0].row_product[30]``, with a data path of
7.82 ns. The reset input, whose budget gives the top's synchronizer and wire
4.0 ns of the period, has +0.75 ns. The 180 compare points of the interpolator's
products rest on 20,000 random cycles in the rtl check, as its note says;
the equiv check proved the final netlist equal to the synthesized one,
and the equivalence proof of ``make equivalence`` proves the synthesized
netlist equal to the RTL.

What was not run here: the kit's extra DRC rules, which ran in a run of
their own with no marker (runs/drc_extra_rules.rst), its density rules,
because the GDS holds no metal fill, the stricter antenna deck of the kit,
and flat timing across the levels, which is a run of its own
(runs/flat_timing.rst).
