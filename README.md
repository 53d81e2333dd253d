# ISAR echo generator

The ISAR echo generator is the engine of a radar target simulator chip on
IHP SG13G2 at 117.5 MHz. For every pulse it reads four stored target models
(64 x 32 grids of complex spectrum samples) along lines at each target's
aspect angle, interpolates, rotates for Doppler and sub-sample delay,
inverse-transforms the lines into range profiles and adds them into a
512-sample echo window that leaves exactly 1,024 core cycles after the
pulse descriptor crossed into the core clock domain. The top `isar_echo`
holds the link crossing, packet intake, a streaming IFFT and three echo
windows; the partition `isar_target`, hardened once and placed four times,
holds one target's gather, interpolation and rotation. The design has 20
SRAMs and about 90,000 cells at a line length of 32 points.

![Routed partition isar_target](runs/isar_target_final.png)

## Targets and measured results

Figures come from the release run, `make signoff` on a clean clone of
commit 22b93b5, which rebuilt both levels from synthesis to GDS and gave
SIGNOFF PASS at both levels (runs/signoff_isar_target.rst,
runs/signoff_isar_echo.rst), unless the row names another run. Its figures
are recorded in runs/signoff.csv. A second release run, on a clean clone of
commit 671f8dd, gave the same verdicts, the same own-check results and the
same recorded figures in every digit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.51 ns, slack >= 0 | partition +0.093 ns, top +0.629 ns | sign-off slack, both levels |
| hold, slow and fast | slack >= 0 | partition +0.064 ns, top +0.056 ns after the hold ECO (5 buffers) | sign-off slack, both levels |
| pulse rate | one descriptor per 512 cycles | 512 cycles (bench_pulse_cycles) | sign-off bench and goals |
| echo latency | exactly 1,024 cycles | 1,024 on every echo (bench_echo_latency_cycles) | sign-off bench and goals |
| partition utilization | 53% | 53.0% (cells 336,001 um2 and macros 372,722 um2 over a 1,337,494 um2 core) | sign-off placement |
| partition aspect | near-square | 1.003 (die 1,175.52 x 1,171.80 um) | floorplan check |
| top outline | 2:1, channels <= 40 um | 2.001 (4,840.8 x 2,419.2 um), channels 39.84 um | floorplan check |
| static IR drop | 1.5% per level | partition 0.11%, top 0.060% | sign-off ir |
| flat timing, both levels | slack >= 0 | setup +0.093 ns, hold +0.050 ns; boundary paths +0.888 ns setup, +0.173 ns hold | runs/flat_timing.rst |
| withdrawn 512x64 | in no netlist, DEF or GDS | none found | scripts/check_no_512x64.sh |
| DRC, LVS, antennas | clean, no waiver | 0 violations at both levels (kit's main rules) | sign-off drc, lvs, antenna |
| power | - | partition 11.3 mW, top 68.3 mW with the four partitions, at the workload | sign-off power |
| cells | about 90,000 planned (partition 16,400, top's own 24,700) | 86,652 over both levels after layout, 90,198 at the first synthesis (N = 32) | sign-off size; runs/first_synthesis.rst |

## Status

The design is signed off: the release run of commit 22b93b5 gave SIGNOFF
PASS at both levels, and the own checks passed on its layouts (the 512x64
search, the floorplan and scan check of both levels, the scan flush through
all 32 chains, the four-state check on the RTL and the netlists, and flat
timing across the hierarchy). `make views` wrote the hand-off views of both
levels from it. The RTL is frozen (doc/plan.rst, "RTL freeze and outlines"),
with the partition's die at 1,175.52 x 1,171.80 um and the top's at 4,840.8
x 2,419.2 um.

The commits after 22b93b5 add the partition testbench and documents only,
and the second release run of 671f8dd judged the design again after them.

Closed: the specification (doc/), the bit-exact reference model, the RTL of
both levels at full size, the top-level testbench (twelve runs, coverage
100% of lines at both levels), the partition testbench with a late line
drain, the constraints of both levels in both modes, synthesis with the
equivalence proof of the partition's netlist, both levels routed to GDS with
the top's hold ECO by `make`, the top's LEF and Liberty views, and flat
timing, whose earlier miss came from the kit's older cell Liberty
(runs/flat_timing.rst).

Open, and not judged by the sign-off run:

- The kit's extra DRC rules and its density rules were not run, since the
  sign-off leaves them out for designs of over 10,000 cells.
- The sign-off mutation run leaves five survivors at each level. Two of the
  partition's are caught by the partition testbench, and the other eight
  are explained in tests/cases/README.rst as changes that no run can show.
- 305 of the top's 14,940 compare points in the rtl check, and 180 of the
  partition's, rest on 20,000 random cycles instead of a proof, as the
  check's notes say.
- The top's Liberty views leave out the set_max_delay exceptions of the
  clock crossings, so they are tighter than the top (doc/integration.rst).

## Use

The test command, which CI runs, is `make ci`. It runs the model's
self-checks, the partition testbench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
synthesis, the equivalence proof, the partition through global placement
with the floorplan check, and `signoff run --early` on both levels.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make partition-test` | the partition testbench, lines drained late |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through placement |
| `make signoff` | every level from a clean checkout, then the sign-off, the own checks and the views |
| `make views` | the hand-off views of both levels in build/views/ (GDS, LEF, Liberty of three corners, netlist, SPEF, SDC) |

Needed tools: the project's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools named in tools/README.rst. `build/` is created at run
time and never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level and partition testbenches, the four-state bench and a cell model for own simulations |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases, one folder per bench run |
| murphi/ | the two protocol models |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off design files, configurations, locked limits and the pending list |
| flow/ | floorplan, power grid, scan, placement and routing scripts by level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | own checks: 512x64 search, floorplan, scan flush, flat timing, platform setup |
| doc/ | plan, interface, memory map, review table |
| runs/ | runs table and run records |
