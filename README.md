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

![Routed top isar_echo of release 1.1 with its four partitions](runs/isar_echo_eco_final.png)

Release 1.1 is commit e58d2f3 (tag `v1.1`). It adds the read register
`LATE_COUNT` (0x05) to the top as a functional ECO on the released 1.0
database (doc/change_1.1.rst, runs/eco_1.1.rst). Release 1.0 is commit
dfc3ccf (tag `v1.0`). doc/release_notes.rst lists what each contains, and
doc/integration.rst is what chip integration reads first.

## Targets and measured results

Figures of the top come from the release 1.1 run of d4899df, `make
signoff` on a clean clone of that commit, which rebuilt both 1.0 levels
from synthesis to GDS (final DEF files byte-equal to release 1.0's), ran the
ECO and gave SIGNOFF PASS for `isar_target`, `isar_echo` (1.0) and
`isar_echo-eco` (runs/release_1.1.rst). The partition's figures are the
same in that run and in the release 1.0 run of dfc3ccf. A row names
another run where it has one. The layout picture above is of the ECO
layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.51 ns, slack >= 0 | partition +0.093 ns, top +0.558 ns (1.0: +0.629 ns) | sign-off slack |
| hold, slow and fast | slack >= 0 | partition +0.064 ns, top +0.061 ns (1.0: +0.056 ns after its hold ECO) | sign-off slack |
| pulse rate | one descriptor per 512 cycles | 512 cycles (bench_pulse_cycles) | sign-off bench and goals |
| echo latency | exactly 1,024 cycles | 1,024 on every echo (bench_echo_latency_cycles) | sign-off bench and goals |
| `LATE_COUNT` (release 1.1) | interface.rst, Late descriptors | 35 exact reads of 0x05 in the twelve bench runs, the wrap included | sign-off bench on the patched RTL and the ECO netlist |
| ECO frozen against 1.0 | ports, pins, pin order, outline, placement | unchanged; 157 start gates removed (listed), none moved or resized | sign-off frozen |
| ECO size | cells added at most 1,826, none moved, nets rerouted at most 2,640 | 952 added, 0 moved, 2,138 rerouted | sign-off goals, runs/eco_1.1.rst |
| partition outline | 1,175.52 x 1,171.80 um within 1% | 1,377,474 um2 (die 1,175.52 x 1,171.80 um), aspect 1.003 | sign-off goals |
| partition utilization | 53% | 53.0% (cells 336,001 um2 and macros 372,722 um2 over a 1,337,492 um2 core) | sign-off placement |
| top outline | 4,840.80 x 2,419.20 um within 1%, 2:1, channels <= 40 um | 11,710,863 um2, aspect 2.001, channels 39.84 um | sign-off goals, floorplan check |
| static IR drop | 1.5% per level | partition 0.11%, top 0.060% | sign-off ir |
| flat timing, both levels | slack >= 0 | ECO top with partitions: setup +0.093 ns, hold +0.051 ns; boundary paths +0.890 ns setup, +0.173 ns hold | own check, runs/release_1.1.rst |
| withdrawn 512x64 | in no netlist, DEF or GDS | none found | scripts/check_no_512x64.sh |
| DRC, LVS, antennas | clean, no waiver | 0 violations at both levels and on the ECO layout (kit's main rules) | sign-off drc, lvs, antenna |
| kit's extra DRC rules | clean | partition 0 markers in 862 rules; top (1.0 layout) 0 markers in 681 of 862 rules, two groups unfinished after more than five hours; not run on the ECO layout | runs/drc_extra_rules.rst |
| power | - | partition 11.3 mW, top 68.5 mW with the four partitions (1.0: 68.3 mW), at the workload (typical corner, an estimate) | sign-off power |
| cells | about 90,000 planned (partition 16,400, top's own 24,700) | 86,872 logic cells over both levels after the ECO (buffers and ties aside), 90,198 at the first synthesis (N = 32) | sign-off size; runs/first_synthesis.rst |

## Status

Release 1.2, spare cells at both levels (doc/change_1.2.rst), is built by
`make spares` on the released databases and judged by `isar_target-spares`
and `isar_echo-spares`; its sign-off run from a clean checkout and its
figures are not yet recorded. The figures below are those of release 1.1.

Release 1.1 is signed off as far as these runs go: `make signoff` on a
clean clone of d4899df gave SIGNOFF PASS for `isar_target`, `isar_echo` and
`isar_echo-eco`, and all twelve own checks passed on its layouts, those of
the ECO among them (the 512x64 search, the floorplan and scan checks, the
scan flushes through all 32 chains, the four-state checks on the RTL and
the netlists, the ECO's removed-cell list, and flat timing of both tops).
`make release` on a clean clone of e58d2f3 gave SIGNOFF PASS under the release bars, records compared, for all three configurations (runs/release_1.1.rst). The 1.0 RTL and layout scripts are unchanged, `make` still
rebuilds both 1.0 databases byte-equal to release 1.0's, and the change
lives in eco/ as patches that the build applies under build/eco/.

Closed: the specification (doc/), the bit-exact reference model, the RTL of
both levels at full size, the top-level testbench (twelve runs, coverage
100% of lines at both levels), the partition testbench with a late line
drain, the gated-clock check, the constraints of both levels in both modes,
synthesis with the equivalence proof of the partition's netlist, both
levels routed to GDS with the top's hold ECO by `make`, the release 1.1 ECO
with its own sign-off configuration, tests and review (doc/design_review.rst,
rows 11.1 to 11.15), the hand-off views of both levels, and flat timing.

Open, and not judged by the sign-off run:

- The kit's extra DRC rules at the top. The release configuration keeps them off, as the release bars do for designs of over 10,000 cells, because they run flat on one thread a group and take hours at the top. In a second run from a session's start on the rebuilt 1.0 layout, seven of nine groups (681 of 862 rules) finished with no marker, and extra 0 and extra 4 were still running after more than five hours (runs/drc_extra_rules.rst). The partition's run passed with no marker.
- The kit's extra DRC rules were not run on the ECO layout of release 1.1.
- The kit's density rules were not run, because the GDS holds no metal
  fill. The chip's fill and density check must cover the block.
- The sign-off mutation run leaves five survivors at each level, within
  its bars, none in the release 1.1 logic. The gated-clock check catches
  target 9 and top 22, and the partition testbench targets 103 and 109
  (tests/cases/README.rst). The other six are explained there as changes
  that no run can show.
- About 200 to 300 of the top's compare points in the rtl check (308 at
  the ECO), and 172 of the partition's, rest on 20,000 random cycles instead
  of a proof, as the check's notes say.
- `LATE_COUNT` is not specified, and not tested, for a descriptor within
  two core cycles of a cause's end, for a link reset in a descriptor's
  first held cycle, or after a scan shift (interface.rst).
- The top's Liberty views leave out the set_max_delay exceptions of the
  clock crossings, so they are tighter than the top (doc/integration.rst).

## Use

The test command, which CI runs, is `make ci`. It runs the model's
self-checks (1.0 and patched), the partition testbench, the gated-clock
check and its two mutants, `signoff run --only lock,design,bench,coverage,mutants`
for `isar_target`, `isar_echo` and `isar_echo-eco`, `--only lock,design` for
the two spares configurations (whose design files are those of `isar_target`
and `isar_echo-eco`),
synthesis, the equivalence proof, the partition through global placement
with the floorplan check, and `signoff run --early` on both levels.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make partition-test` | the partition testbench, lines drained late |
| `make gate-check` | the gated-clock checker bound into three testbench runs |
| `make gate-mutants` | the gated-clock check on the RTL and on the two clock-gating survivors |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through placement |
| `make eco` | the release 1.1 ECO on the routed 1.0 top, under build/isar_echo_eco |
| `make eco-bench` | the testbench's twelve runs on the patched RTL |
| `make spares` | the release 1.2 spare cells of both levels on their released layouts, under build/isar_target_spares and build/isar_echo_spares |
| `make signoff` | both 1.0 levels, the 1.1 ECO and the 1.2 spares from a clean checkout, then the sign-off of all five configurations with `--record`, the own checks and the views |
| `make release` | the same under the release bars (`signoff run --release`), compared with the recorded figures |
| `make views` | the hand-off views of both levels in build/views/ (database, GDS, LEF, Liberty of three corners, netlist with and without supply pins, SPEF, SDC of each mode) |
| `signoff run signoff/LEVEL_extra.toml --only drc --out build/signoff/LEVEL_extra` | the drc check with the kit's extra rules |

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
| tests/cases/ | generated cases, one folder per bench run, and the survivor changes that the gated-clock check replays |
| murphi/ | the two protocol models |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off design files, configurations (a common part, the release variant and the extra-rules variant of each level, and the ECO's `isar_echo_eco.toml`), locked limits and the pending list |
| eco/ | release 1.1 as patches of the intake RTL, the testbench, the model and the cases |
| flow/ | floorplan, power grid, scan, placement and routing scripts by level, the hold ECO and the release 1.1 functional ECO |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | own checks (512x64 search, floorplan, scan flush, flat timing, the ECO's removed cells), platform setup, and the ECO's source copy, register comparison and cone edits |
| doc/ | plan, interface, memory map, integration notes, release notes, review table |
| runs/ | runs table and run records |
