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
