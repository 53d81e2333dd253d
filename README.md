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

Figures come from the sign-off runs of commit 3ff78c3 (partition and top
rebuilt from synthesis to GDS; the partition's passing run is recorded at
commit bfa9def) unless the row names another run. The top's figures are
from its whole sign-off run on that layout, which passed every check that
finished but was killed before its verdict (see Status). The run records are in
runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.51 ns, slack >= 0 | partition +0.093 ns, top +0.454 ns | sign-off, both levels |
| hold, slow and fast | slack >= 0 | partition +0.064 ns, top +0.054 ns after the hold ECO | sign-off; top ECO log |
| pulse rate | one descriptor per 512 cycles | 512 cycles (bench_pulse_cycles) | sign-off bench |
| echo latency | exactly 1,024 cycles | 1,024 on every echo (bench_echo_latency_cycles) | sign-off bench |
| partition utilization | 53% | 53.0% (cells 336,001 um2 and macros 372,722 um2 over a 1,337,494 um2 core) | sign-off placement |
| partition aspect | near-square | 1.003 (die 1,175.52 x 1,171.80 um) | floorplan |
| top outline | 2:1, channels <= 40 um | 2.001 (4,840.8 x 2,419.2 um), channels 39.84 um | floorplan check |
| static IR drop | 1.5% per level | partition 0.11%; top passes its 1.5% bar | sign-off ir |
| flat timing, both levels | slack >= 0 | boundary paths +0.788 ns setup, +0.140 ns hold; -0.180 ns inside each partition (open) | runs/flat_timing.rst |
| withdrawn 512x64 | in no netlist, DEF or GDS | none found | scripts/check_no_512x64.sh |
| partition power | - | 11.3 mW at the workload | sign-off power |
| cells | about 84,000 planned | 90,198 at synthesis (N = 32); plan corrected to 90,000 | runs/first_synthesis.rst |

## Status

The RTL is frozen (doc/plan.rst, "RTL freeze and outlines"), with the
partition's die at 1,175.52 x 1,171.80 um and the top's at 4,840.8 x
2,419.2 um.

Closed: the specification (doc/), the bit-exact reference model, the RTL of
both levels at full size, the testbench (twelve runs, coverage 100% of lines
at both levels, 27 of 30 and 16 of 20 mutants caught), the constraints of
both levels in both modes, synthesis with equivalence of the partition's
netlist proved, both levels routed to GDS by `make`, and the partition's
sign-off: `signoff run signoff/isar_target.toml` gives SIGNOFF PASS
(runs/signoff_isar_target.rst). The own checks pass on the routed levels:
the 512x64 search, the floorplan and scan check of both levels, the
four-state check on the RTL and the netlists, and the scan flush through all
32 chains.

Open:

- The top's whole sign-off run (layout of commit 3ff78c3) passed every
  check that finished, 27 of them, LVS and IR included, but gave no
  verdict: the machine ran out of memory after 94 minutes, with a second
  run beside it, and killed it while the DRC was being judged
  (runs/signoff_isar_echo.rst). The DRC decks' own reports held no marker.
  The top is not signed off.
- Commit efeb559 moves the top's core reset synchronizer (flat timing's
  tightest boundary path rose from +0.33 to +0.79 ns); no whole sign-off
  run of that layout has finished.
- Flat timing fails by 0.180 ns at the slow corner on the interpolator's
  first multiplier stage inside each partition, which has +0.093 ns in the
  partition's own sign-off; the cause is not found (signoff/pending,
  runs/flat_timing.rst).
- `make signoff` as a single run from a clean checkout has not been run;
  its stages were run one by one on this machine.

## Use

The test command, which CI runs, is `make ci`. It runs the model's
self-checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
synthesis, the equivalence proof, the partition through global placement
with the floorplan check, and `signoff run --early` on both levels.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through placement |
| `make signoff` | every level from a clean checkout, then the sign-off |

Needed tools: the project's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools named in tools/README.rst. `build/` is created at run
time and never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, the four-state bench and a cell model for own simulations |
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
