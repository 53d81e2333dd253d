Runs
====

One row for each run that decided something. Slack is at the slow corner
in ns; hold at the fast corner. Overflow is global-route overflow tracks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - N = 64 synthesis (498ca25)
     - isar_target
     - synthesis
     - (estimate met)
     - -
     - -
     - -
     - -
     - 687,211
     - first_synthesis.rst
   * - N = 64 synthesis (498ca25)
     - isar_echo
     - synthesis
     - (estimate met)
     - -
     - -
     - -
     - -
     - 989,547
     - first_synthesis.rst
   * - N = 32 synthesis (db194ac)
     - isar_target
     - synthesis
     - (estimate met)
     - -
     - -
     - -
     - -
     - 636,599
     - first_synthesis.rst
   * - N = 32 synthesis (db194ac)
     - isar_echo
     - synthesis
     - (estimate met)
     - -
     - -
     - -
     - -
     - 953,675
     - first_synthesis.rst
   * - N = 64 placement trial (92d598b)
     - isar_target
     - global placement, legalized
     - -0.202
     - -0.691
     - not run
     - 2,191
     - not run
     - 393,000 cells
     - placement_trial.rst
   * - N = 64 placement trial (92d598b)
     - isar_echo
     - global placement, legalized
     - +0.644
     - 0
     - not run
     - 13
     - not run
     - -
     - placement_trial.rst
   * - first pass to GDS (7383524)
     - isar_target
     - routed, GDS
     - +1.060
     - 0
     - +0.024
     - 971 (adjusted)
     - 0 router
     - 335,220 cells
     - backend_first_pass.rst
   * - first pass to GDS with ECO (7383524)
     - isar_echo
     - routed, GDS, hold ECO
     - +0.493
     - 0
     - +0.054
     - 5
     - 0 router
     - -
     - backend_first_pass.rst
   * - sign-off on the frozen outline (e0dcbda, 3ff78c3)
     - isar_target
     - SIGNOFF PASS
     - +0.093
     - 0
     - +0.064
     - -
     - 0 (DRC and router)
     - 336,001 cells
     - signoff_isar_target.rst
   * - flat timing (bfa9def, efeb559)
     - both
     - flat STA, four copies
     - -0.180
     - -
     - +0.005
     - -
     - -
     - -
     - flat_timing.rst
   * - whole sign-off run (3ff78c3)
     - isar_echo
     - 27 checks passed, killed before the verdict
     - +0.454
     - 0
     - +0.054
     - 5
     - decks' reports 0, not judged
     - -
     - signoff_isar_echo.rst
   * - release run, make signoff (22b93b5)
     - isar_target
     - SIGNOFF PASS
     - +0.093
     - 0
     - +0.064
     - 1,834 (adjusted, after the last repair)
     - 0 (DRC and router)
     - 336,001 cells
     - signoff_isar_target.rst
   * - release run, make signoff (22b93b5)
     - isar_echo
     - SIGNOFF PASS, hold ECO (5 buffers)
     - +0.629
     - 0
     - +0.056
     - 1 (adjusted)
     - 0 (DRC and router)
     - 523,692 cells
     - signoff_isar_echo.rst
   * - flat timing on the release layouts (22b93b5)
     - both
     - flat STA, four copies, PASS
     - +0.093
     - -
     - +0.050
     - -
     - -
     - -
     - flat_timing.rst
   * - second release run, make signoff (671f8dd)
     - both
     - SIGNOFF PASS at both levels, own checks pass
     - +0.093 / +0.629
     - 0
     - +0.064 / +0.056
     - 1,834 / 1 (adjusted)
     - 0 (DRC and router)
     - as the first
     - signoff_isar_echo.rst
   * - extra DRC rules, partition (671f8dd layout)
     - isar_target
     - drc with the kit's extra rules, PASS
     - -
     - -
     - -
     - -
     - 0 of 862 rules
     - -
     - drc_extra_rules.rst
   * - confirming run, make signoff (dfc3ccf)
     - both
     - SIGNOFF PASS at both levels under the final limits, own checks pass
     - +0.093 / +0.629
     - 0
     - +0.064 / +0.056
     - 1,834 / 1 (adjusted)
     - 0 (DRC and router)
     - as the first
     - signoff_isar_echo.rst
   * - release 1.0, make release (dfc3ccf)
     - both
     - SIGNOFF PASS at both levels under --release, record compared, own checks pass, views
     - +0.093 / +0.629
     - 0
     - +0.064 / +0.056
     - 1,834 / 1 (adjusted)
     - 0 (DRC and router)
     - as the first
     - release_1.0.rst
   * - extra DRC rules, top (671f8dd layout, equal to dfc3ccf's)
     - isar_echo
     - drc with the kit's extra rules, 7 of 9 groups finished
     - -
     - -
     - -
     - -
     - 0 in 681 of 862 rules
     - -
     - drc_extra_rules.rst
   * - release 1.1 ECO trials (8e1e60f and later, on the 1.0 layout)
     - isar_echo-eco
     - functional ECO routed; first trial missed setup by 1.83 ns and left
       43 nets with partial parasitics (unescaped names), both mended
     - +0.558
     - 0
     - +0.061
     - 0 after rerouting
     - 0 (drc, lvs)
     - 532,412 cells
     - eco_1.1.rst
   * - release 1.1, make signoff (d4899df)
     - all three
     - SIGNOFF PASS for isar_target, isar_echo and isar_echo-eco, twelve own
       checks pass, views
     - +0.093 / +0.629 / +0.558
     - 0
     - +0.064 / +0.056 / +0.061
     - -
     - 0 (DRC and router)
     - as above
     - release_1.1.rst
   * - release 1.1, make release (e58d2f3)
     - all three
     - SIGNOFF PASS for isar_target, isar_echo and isar_echo-eco under --release, record compared; twelve own checks pass, views
     - +0.093 / +0.629 / +0.558
     - 0
     - +0.064 / +0.056 / +0.061
     - -
     - 0 (DRC and router)
     - as above
     - release_1.1.rst
   * - extra DRC rules, top, second run (1.0 layout rebuilt from dfc3ccf)
     - isar_echo
     - drc with the kit's extra rules, 7 of 9 groups finished, extra 0 and 4 running
     - -
     - -
     - -
     - -
     - 0 in 681 of 862 rules
     - -
     - drc_extra_rules.rst
   * - release 1.2 spares, first trial (7da2784 to b97970b)
     - isar_target, isar_echo
     - spares routed; partition sign-off passed but for the goal on
       rerouted nets (no trial behind it yet); top killed after LVS
     - +0.110 / -
     - 0
     - +0.054 / -
     - -
     - 0 (router)
     - 343,771 / -
     - spares_1.2.rst
   * - release 1.2 spares, clock-policy trials (partition, 078dced)
     - isar_target
     - clocks and slack: clock skew 0.212 ns with new leaves at the
       clusters, 0.189 ns with new leaves beside the buffers they copy
     - +0.110
     - 0
     - +0.054 / +0.064
     - -
     - -
     - -
     - spares_1.2.rst
   * - release 1.3 metal-only trial (e7f928f on the 1.2 layouts of 078dced)
     - isar_echo
     - metal stage routed clean; sign-off --only without decks: frozen
       (base layers, TopVia1 to TopMetal2), equiv, rtl, slack pass
     - +0.554
     - 0
     - +0.061
     - -
     - 0 (router)
     - as 1.2
     - metal_1.3.rst
   * - releases 1.2 and 1.3, make signoff (5230a38, configurations in the
       order spares, metal, 1.0, 1.1)
     - all six
     - SIGNOFF PASS for isar_target, isar_echo, isar_echo-eco,
       isar_target-spares, isar_echo-spares and isar_echo-metal; 24 own
       checks pass, views
     - +0.110 / +0.560 / +0.554 (1.2 partition / 1.2 top / 1.3 top)
     - 0
     - +0.064 / +0.061 / +0.061
     - -
     - 0 (DRC and router)
     - 343,890 / 547,615 / 547,615
     - spares_1.2.rst, metal_1.3.rst
   * - extra DRC rules, 1.2 partition (layout of the 5230a38 sign-off run)
     - isar_target
     - drc with the kit's extra rules, 862 rules, no marker, 1,267 s
     - -
     - -
     - -
     - -
     - 0
     - as 1.2
     - drc_extra_rules.rst
   * - releases 1.2 and 1.3, make release (a03e5bb)
     - all six
     - SIGNOFF PASS for all six under --release, records compared; 24 own
       checks pass, views
     - +0.110 / +0.560 / +0.554
     - 0
     - +0.064 / +0.061 / +0.061
     - -
     - 0 (DRC and router)
     - as above
     - spares_1.2.rst
   * - 1.4 compact outline, attempt 1 (SRAM row 20 um up)
     - isar_echo_compact
     - routed, 0 router violations
     - +0.381 (global route)
     - 0
     - -
     - 7
     - 0 (router)
     - 7,685,254 die
     - compact_1.4.rst
   * - 1.4 compact outline, attempt 2 (row 10 um up), build of 13792d7
     - isar_echo_compact
     - sign-off, every check passed but record (no row yet); own checks pass
     - +0.262
     - 0
     - +0.062
     - 3
     - 0 (DRC and router)
     - 7,685,254 die
     - compact_1.4.rst
   * - 1.4 outline trial, 411 rows
     - isar_echo_compact
     - global route
     - +0.300 (global route)
     - 0
     - -
     - 24
     - -
     - 7,593,763 die
     - compact_1.4.rst
   * - 1.4 outline trial, 406 rows
     - isar_echo_compact
     - global route
     - +0.228 (global route)
     - 0
     - -
     - 227
     - -
     - 7,502,273 die
     - compact_1.4.rst
   * - 1.4 make signoff-compact and make release-compact (2dbb239)
     - isar_target-spares, isar_echo_compact
     - SIGNOFF PASS for both in both runs, the release run's records compared; 5 own checks pass, views
     - +0.110 / +0.262 (partition / compact top)
     - 0
     - +0.064 / +0.062
     - 3
     - 0 (DRC and router)
     - 7,685,254 die
     - compact_1.4.rst
   * - 1.4 make signoff then make signoff-compact, one clean clone (3b2804e)
     - all seven configurations
     - SIGNOFF PASS for all seven; 31 own checks pass; views of three levels; records equal to runs/signoff.csv
     - +0.110 / +0.554 / +0.262 (partition / 1.3 top / compact top)
     - 0
     - +0.064 / +0.061 / +0.062
     - 3 (compact)
     - 0 (DRC and router)
     - 7,685,254 die (compact)
     - compact_1.4.rst
   * - 1.4 make release then make release-compact, one clean clone (3b2804e)
     - all seven configurations
     - SIGNOFF PASS for all seven under the release bars, every figure compared with the record; 31 own checks pass; views
     - +0.110 / +0.554 / +0.262
     - 0
     - +0.064 / +0.061 / +0.062
     - 3 (compact)
     - 0 (DRC and router)
     - 7,685,254 die (compact)
     - compact_1.4.rst
   * - 1.5 first build of the mended RTL (bcbabaf)
     - isar_echo
     - stopped in the spare plan: no candidate within 140 um of a window register
     - -
     - -
     - -
     - -
     - -
     - -
     - reset_1.5.rst
   * - 1.5 make signoff, clean clone (4d73a35)
     - isar_target, isar_target-spares, isar_echo, isar_echo_compact
     - SIGNOFF PASS for all four; 15 own checks pass; views of three levels; partition layouts byte-equal to 1.2
     - +0.110 / +0.569 / +0.390 (partition / 2:1 top / compact top)
     - 0
     - +0.064 / +0.055 / +0.051
     - 1 / 11 (2:1 / compact, before the router)
     - 0 (DRC and router)
     - 11,710,863 / 7,685,254 die
     - reset_1.5.rst
   * - 1.5 make release, clean clone (df98038)
     - isar_target, isar_target-spares, isar_echo, isar_echo_compact
     - SIGNOFF PASS for all four under the release bars, every figure compared with the record; 15 own checks pass; views
     - +0.110 / +0.569 / +0.390
     - 0
     - +0.064 / +0.055 / +0.051
     - 1 / 11
     - 0 (DRC and router)
     - 11,710,863 / 7,685,254 die
     - reset_1.5.rst
