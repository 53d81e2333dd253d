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

![Routed top isar_echo of release 1.3 with its four partitions, the spare clusters highlighted](runs/isar_echo_metal_final.png)

Release 1.4 is a compact derivative of the top: the 1.3 function and the
1.2 partition in a die of 4,840.8 x 1,587.6 um (7.69 mm2, 34% less than
the 2:1 top's 11.71 mm2), with the SRAMs in one row along the south edge
(doc/change_1.4.rst, runs/compact_1.4.rst, picture
runs/isar_echo_compact_final.png). It is tagged `v1.4`. On clean clones
of 3b2804e, `make signoff` with `make signoff-compact` gave SIGNOFF PASS
for all seven configurations (the six of 1.0 to 1.3 and
`isar_echo_compact`, whose die is 7,685,254 um2 under the locked ceiling of
8,300,000 um2) with all 31 own checks, and `make release` with `make
release-compact` passed the same way under the release bars, every figure
compared with the record (runs/compact_1.4.rst, One checkout). The commits
after 3b2804e change documents and run records only.

Release 1.3 is commit a03e5bb (tag `v1.3`). It stops the read register
`LATE_COUNT` at 0xFFFF by a metal-only change of the routed 1.2 top, which
rewires ten spare cells and leaves every base layer as it was
(doc/change_1.3.rst, runs/metal_1.3.rst). Release 1.2, the same commit
(tag `v1.2`), adds spare cells to both levels (doc/change_1.2.rst,
runs/spares_1.2.rst). Release 1.1 is commit e58d2f3 (tag `v1.1`), which
added `LATE_COUNT` as a functional ECO of the top (doc/change_1.1.rst), and
release 1.0 is commit dfc3ccf (tag `v1.0`). doc/release_notes.rst lists
what each contains, and doc/integration.rst is what chip integration reads
first.

## Targets and measured results

Figures come from `make signoff` on a clean clone of 5230a38, which rebuilt
1.0, the 1.1 ECO, the 1.2 spares and the 1.3 change from synthesis (final
DEF files of 1.0 and 1.1 byte-equal to their releases') and gave SIGNOFF
PASS for all six configurations, with all own checks passing
(runs/spares_1.2.rst, runs/metal_1.3.rst). `make signoff` on a clean
clone of 3b2804e recorded the same figures in every digit, the 1.4 rows'
among them, so runs/signoff.csv did not change (runs/compact_1.4.rst). The
partition is that of 1.2, the top that of 1.3. A row names another run
where it has one.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.51 ns, slack >= 0 | partition +0.110 ns (1.0: +0.093 ns), top +0.554 ns (1.2: +0.560 ns, 1.1: +0.558 ns) | sign-off slack |
| hold, slow and fast | slack >= 0 | partition +0.064 ns, top +0.061 ns | sign-off slack |
| pulse rate | one descriptor per 512 cycles | 512 cycles (bench_pulse_cycles) | sign-off bench and goals |
| echo latency | exactly 1,024 cycles | 1,024 on every echo (bench_echo_latency_cycles) | sign-off bench and goals |
| `LATE_COUNT` (1.1, held at 0xFFFF from 1.3) | interface.rst, Late descriptors | reads of 0xFFFE, 0xFFFF, 0xFFFF after more held descriptors and 0 after a core reset pass on the 1.3 RTL and netlist; the 1.1 bench fails on the 1.3 RTL at that test alone | sign-off bench of `isar_echo-metal`, `make eco13-cross` |
| 1.3 metal-only | no cell added, removed, moved or resized; base layers and TopVia1 to TopMetal2 unchanged | 0 cells, 0 layer changes; 32 nets rerouted (at most 40); nine masks changed (Metal1 to Metal5, Via1 to Via4) | sign-off frozen and goals, `make metal-masks` |
| 1.2 spares frozen | ports, pins, pin order, outline, placement | unchanged at both levels; no cell moved or removed | sign-off frozen and goals |
| 1.2 spares count | the plan's count | partition 585 cells added (at most 666), top 1,118 (at most 1,258); 18 and 34 clusters; every register within 300 um of a cluster, control registers within 150 um | sign-off goals, floorplan check |
| partition outline | 1,175.52 x 1,171.80 um within 1% | 1,377,474 um2 (die 1,175.52 x 1,171.80 um), aspect 1.003 | sign-off goals |
| partition utilization | 53% | 53.6% with the spares (1.0: 53.0%; cells 343,890 um2 and macros 372,722 um2 over a 1,337,492 um2 core) | sign-off placement |
| top outline | 4,840.80 x 2,419.20 um within 1%, 2:1, channels <= 40 um | 11,710,863 um2, aspect 2.001, channels 39.84 um | sign-off goals, floorplan check |
| static IR drop | 1.5% per level | partition 0.114%, top 0.085% | sign-off ir |
| flat timing, both levels | slack >= 0 | 1.3 top with the 1.2 partitions: setup +0.110 ns, hold +0.051 ns; paths through the 1.3 nets +2.864 ns setup, +0.187 ns hold; boundary paths +0.877 ns setup, +0.179 ns hold | own check |
| withdrawn 512x64 | in no netlist, DEF or GDS | none found | scripts/check_no_512x64.sh |
| DRC, LVS, antennas | clean, no waiver | 0 violations on every layout of 1.0 to 1.3 (kit's main rules) | sign-off drc, lvs, antenna |
| kit's extra DRC rules | clean | 1.0 and 1.2 partition 0 markers in 862 rules; top (1.0 layout) 0 markers in 681 of 862 rules, two groups unfinished after more than five hours; not run on the 1.1, 1.2 or 1.3 top | runs/drc_extra_rules.rst |
| power | - | partition 11.59 mW (1.0: 11.31 mW), top 70.28 mW with the four partitions (1.1: 68.51 mW), at the workload (typical corner, an estimate) | sign-off power |
| 1.4 compact outline | at most 8,300,000 um2 (locked), planned 4,840.8 x 1,587.6 um within 1% | 7,685,254 um2; strip 400.68 um; 3 gcell edges over the adjusted capacity at global route, no router violation | `make signoff-compact` of 2dbb239 and of 3b2804e, runs/compact_1.4.rst |
| 1.4 compact timing | setup and hold slack >= 0 in every mode and corner | setup +0.262 ns (reset into partition 3), hold +0.062 ns; flat with the 1.2 partitions +0.110 / +0.050 ns | the same run |
| 1.4 compact IR drop, power | 1.5% | 0.040% (straps ideal; about 0.15% along the strip's straps by hand estimate); 69.91 mW at the workload (estimate) | the same |
| cells | about 90,000 planned (partition 16,400, top's own 24,700) | 86,892 logic cells over both levels in 1.3 (buffers, ties and spares aside), 90,198 at the first synthesis (N = 32) | sign-off size; runs/first_synthesis.rst |

## Status

Releases 1.2 and 1.3 are signed off as far as these runs go: `make
signoff` on a clean clone of 5230a38 gave SIGNOFF PASS for `isar_target`,
`isar_echo`, `isar_echo-eco`, `isar_target-spares`, `isar_echo-spares` and
`isar_echo-metal`, and all own checks passed on the 1.0, 1.1, 1.2 and 1.3
layouts (the 512x64 search, the floorplan, scan and spare-reach checks, the
scan flushes through all 32 chains, the four-state checks on the RTL and
the netlists, the ECO's removed-cell list, flat timing of every top with
its partitions, the 1.1 and 1.3 benches on each other's RTL, and the masks
of the metal-only change). `make release` on a clean clone of a03e5bb, which adds only those
records, gave SIGNOFF PASS for all six configurations under the release
bars, every figure compared with the record, and all own checks passed
(runs/spares_1.2.rst). The 1.0 and 1.1 RTL and layout
scripts are unchanged, `make` still rebuilds the 1.0 and 1.1 final DEF
files byte-equal to their releases', and the 1.1 and 1.3 changes live in
eco/ as patches that the build applies to copies under build/.

Closed: the specification (doc/), the bit-exact reference model, the RTL of
both levels at full size, the top-level testbench (twelve runs, coverage
100% of lines at both levels), the partition testbench with a late line
drain, the gated-clock check, the constraints of both levels in both modes,
synthesis with the equivalence proof of the partition's netlist, both
levels routed to GDS with the top's hold ECO by `make`, the release 1.1 ECO,
the release 1.2 spare cells and the release 1.3 metal-only change, each
with its own sign-off configuration, tests and review (doc/design_review.rst,
rows 11.1 to 11.15, 12.1 to 12.14 and 13.1 to 13.7), the hand-off views of
both levels (the partition's from 1.2, the top's from 1.3), and flat timing.

Release 1.4 is signed off as far as these runs go. On two clean clones of
3b2804e, run side by side: `make signoff` then `make signoff-compact` gave
SIGNOFF PASS for `isar_target`, `isar_target-spares`, `isar_echo`,
`isar_echo-eco`, `isar_echo-spares`, `isar_echo-metal` and
`isar_echo_compact`, and all 31 own checks passed (the 26 of 1.0 to 1.3
with the compact check's failure on the 2:1 top and the digests of the 1.0
to 1.3 layouts, and the five of the derivative: 512x64 search, floorplan
and scan in the compact mode with the spare reach, scan flush of 32
chains, four-state, flat timing with the 1.2 partitions); `make release`
then `make release-compact` gave the same under the release bars with
every figure compared with the record. Sign-off of every configuration
took 3 h 55 min in that checkout, so the derivative keeps its own target
(runs/compact_1.4.rst, One checkout).

Open, and not judged by the sign-off run:

- The kit's extra DRC rules and density rules on the 1.4 derivative: not
  asked for at that level and not run.
- Antennas are judged by the sign-off's antenna and drc checks with the
  kit's deck, which credits a diode that only a higher metal joins. A
  stricter session copy of the deck found no marker on the compact top,
  the 1.3 top and the 1.2 partition of the 3b2804e run, but it is a probe,
  not a check of the project (runs/compact_1.4.rst).
- The kit's extra DRC rules at the top. The release configuration keeps them off, as the release bars do for designs of over 10,000 cells, because they run flat on one thread a group and take hours at the top. In a second run on the rebuilt 1.0 layout, seven of nine groups (681 of 862 rules) finished with no marker, and extra 0 and extra 4 were still running after more than five hours (runs/drc_extra_rules.rst). They were not run on the 1.1, 1.2 or 1.3 top. The partition's runs (1.0 and 1.2) passed with no marker.
- The kit's density rules were not run, because the GDS holds no metal
  fill. The chip's fill and density check must cover the block, and after
  the 1.3 change the fill of Metal1 to Metal5 must be made again.
- No capture cycle through the 1.3 gates is simulated at gate level with
  scan patterns; the sign-off's equiv and rtl checks compare the routed
  1.3 top with the synthesized 1.3 RTL, and that with the RTL.
- The spares are 2.3% of the partition's logic cells and 2.8% of the top's,
  above the usual 1%, because the reach from every register sets their
  number (doc/change_1.2.rst). A fix larger than one cluster, a hold miss
  over a whole bus, or one that needs an SRAM, a clock gate or a
  synchronizer cannot be made in metal only.
- The sign-off mutation run leaves five survivors at each level, within
  its bars, none in the release 1.1 or 1.3 logic. The gated-clock check
  catches target 9 and top 22, and the partition testbench targets 103 and
  109 (tests/cases/README.rst). The other six are explained there as
  changes that no run can show. Of the 21 mutants of the 1.3 step line, two
  survive the bench and are proved equal to the patch (`make eco13-mutants`).
- About 200 to 300 of the top's compare points in the rtl check (302 at
  1.3), and 172 of the partition's, rest on 20,000 random cycles instead
  of a proof, as the check's notes say.
- `LATE_COUNT` is not specified, and not tested, for a descriptor within
  two core cycles of a cause's end, for a link reset in a descriptor's
  first held cycle, or after a scan shift (interface.rst). A host cannot
  tell 1.3 from 1.1 or 1.2 by `ID`.
- The top's Liberty views leave out the set_max_delay exceptions of the
  clock crossings, so they are tighter than the top (doc/integration.rst).

## Use

The test command, which CI runs, is `make ci`. It runs the model's
self-checks (1.0, 1.1 and 1.3), the partition testbench, the gated-clock
check and its two mutants, `signoff run --only lock,design,bench,coverage,mutants`
for `isar_target`, `isar_echo`, `isar_echo-eco` and `isar_echo-metal`, `--only
lock,design` for the two spares configurations and `isar_echo_compact` (whose
design files are those of `isar_target`, `isar_echo-eco` and `isar_echo-metal`,
judged above), synthesis, the
equivalence proof, the partition through global placement with the
floorplan check, and `signoff run --early` on both levels.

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
| `make eco-bench` | the testbench's twelve runs on the release 1.1 RTL |
| `make spares` | the release 1.2 spare cells of both levels on their released layouts, under build/isar_target_spares and build/isar_echo_spares |
| `make spare-tables` | the cluster tables doc/spare_clusters_*.rst from the 1.2 layouts |
| `make eco13-bench`, `make eco13-cross`, `make eco13-mutants` | the testbench's twelve runs on the release 1.3 RTL; the 1.1 and 1.3 benches on each other's RTL; the mutants of the 1.3 step line |
| `make metal` | the release 1.3 metal-only change on the routed 1.2 top, under build/isar_echo_metal |
| `make metal-masks` | the layers that the 1.3 change touched, from the 1.2 and 1.3 GDS |
| `make spare-figures`, `make metal-figures` | start and final sign-off figures side by side, after `make signoff` |
| `make compact` | the release 1.4 compact top from the 1.3 netlist and the 1.2 partition: stages, hold ECO, spares, under build/isar_echo_compact* |
| `make views-compact` | the compact top's views in build/views/isar_echo_compact/ |
| `make release-layouts` | the rebuilt final DEF files of 1.0 to 1.3 against the digests of their releases |
| `make signoff` | `make signoff-2to1` then `make signoff-compact`: every configuration but the extra-rules variants, from a clean checkout |
| `make signoff-2to1` | both 1.0 levels, the 1.1 ECO, the 1.2 spares and the 1.3 change from a clean checkout, then the sign-off of those six configurations with `--record`, the own checks and the views |
| `make signoff-compact` | in the same checkout after `make signoff-2to1`: the 1.4 compact top built again, `isar_target-spares` and `isar_echo_compact` judged with `--record`, the compact top's own checks and views |
| `make release` | `make signoff` under the release bars (`signoff run --release`), compared with the recorded figures |
| `make release-compact` | `make signoff-compact` under the release bars |
| `make views` | the hand-off views of both levels in build/views/ (database, GDS, LEF, Liberty of three corners, netlist with and without supply pins, SPEF, SDC of each mode) |
| `signoff run signoff/LEVEL_extra.toml --only drc --out build/signoff/LEVEL_extra` | the drc check with the kit's extra rules (`isar_target_spares_extra.toml` for the 1.2 partition) |

`make signoff` takes about 3 h 45 min on 14 cores alone on the machine
(runs/spares_1.2.rst). The partly finished run of 13792d7, which held the
compact top too and shared the machine, was on course for about six hours,
so the compact top got its own target in the same checkout; on 3b2804e,
`make signoff` (then the six configurations) and `make signoff-compact`
took 3 h 29 min and 26 min on 8 cores with a release run beside them
(runs/compact_1.4.rst). Since that is under five hours, `make signoff` now
runs both parts in that order (`make signoff-2to1`, the former `make
signoff`, then `make signoff-compact`), and `make release` does the same
under the release bars. The two parts ran on 3b2804e as two commands in one
checkout; the joined target has not itself been run whole. `CONFIGS` on its command line sets the order in which
the configurations are judged, except that the partition's configurations
always go first, because the tops' levels, drc and lvs checks read their
reports.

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
| designs/, signoff/ | sign-off design files, configurations (a common part, the top's checks without limits, the release variant and the extra-rules variant of each level, and those of the 1.1 ECO, the 1.2 spares, the 1.3 change and the 1.4 compact top), locked limits and the pending list |
| eco/ | release 1.1 as patches of the intake RTL, the testbench, the model and the cases; eco/1.3/ the release 1.3 patches on top of them |
| flow/ | floorplan, power grid, scan, placement and routing scripts by level, the hold ECO, the release 1.1 functional ECO, the spare-cell stage, the metal-only stage and the 1.4 compact top's variant |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | own checks (512x64 search, floorplan and spare reach, scan flush, flat timing, the ECO's removed cells, the masks of a metal-only change), platform setup, the ECO's source copy, register comparison and cone edits, the spare plan and tables |
| doc/ | plan, interface, memory map, integration notes, release notes, review table |
| runs/ | runs table, run records, layout pictures (written by `scripts/render_layout.tcl` in the build) and the digests of the released layouts |
