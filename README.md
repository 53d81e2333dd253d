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

![Routed 2:1 top isar_echo of release 1.5 with its four partitions, the spare clusters highlighted](runs/isar_echo_1.5_final.png)

Release 1.5 mends the resets at the link crossing. A reset of one clock
domain alone used to clear the other domain's FIFO side between that
domain's clock edges, so a host that samples `link_ready` late could lose a
packet after a core reset, and a link reset could corrupt configuration.
Each FIFO side now takes the other domain's reset pin through a two-flop
synchronizer of its own clock, the FIFO pointers cross in three flops, and
a reset pin asserted alone must stay low for three periods of the other
clock (doc/plan.rst, Reset synchronizers and Ports during reset;
doc/integration.rst, Clocks and resets; runs/reset_1.5.rst). Both
delivered tops, the 2:1 block and the compact block of 1.4 (picture
runs/isar_echo_compact_1.5_final.png), are laid out again from the RTL, which
now holds the 1.1, 1.3 and 1.5 changes in place. The partition is that of
1.2 and rebuilds byte-equal to it.

Release 1.5 is signed off as far as these runs go: `make signoff` on a
clean clone of 4d73a35 gave SIGNOFF PASS for `isar_target`,
`isar_target-spares`, `isar_echo` and `isar_echo_compact`, with all 15 own
checks and the views of the three levels, and `make release` on a clean
clone of df98038 (those records) passed the same way under the release
bars, every figure compared with the record (runs/reset_1.5.rst). Release
1.5 is tagged `v1.5`.

Earlier releases: 1.4 (tag `v1.4`, c8bbaca) added the compact top; 1.3
(tag `v1.3`, a03e5bb) held `LATE_COUNT` at 0xFFFF by a metal-only change of
the routed 1.2 top; 1.2 (tag `v1.2`, the same commit) added spare cells to
both levels; 1.1 (tag `v1.1`, e58d2f3) added `LATE_COUNT` as a functional
ECO; 1.0 is dfc3ccf (tag `v1.0`). The ECO and metal-only stages of 1.1 and
1.3 and their checks (eco/, the patches; scripts/eco_*.py,
scripts/eco_source.sh, scripts/eco13_*.sh, scripts/eco_check.py,
scripts/gds_layers_diff.py; flow/common/functional_eco.tcl,
flow/common/metal_eco.tcl, flow/isar_echo/late_count_hold.tcl;
signoff/isar_echo_eco.toml, isar_echo_spares.toml, isar_echo_metal.toml;
designs/isar_echo_eco.json and isar_echo_metal.json) are kept but are
outside the build and CI, because both tops are now laid out from RTL that
holds those changes. They run at tag `v1.4` (c8bbaca); the patches in eco/
no longer apply to rtl/, which carries them. doc/release_notes.rst lists
what each release contains, and doc/integration.rst is what chip
integration reads first.

## Targets and measured results

Figures come from `make signoff` on a clean clone of 4d73a35, whose design
files, scripts and configurations are those of the commits after it up to
this README, which add the own check `make first-stage-check-fails` and
otherwise change documents and run records only. The partition is
that of 1.2; its figures are the same as in every run since 1.2. A row
names another run where it has one.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.51 ns, slack >= 0 | partition +0.110 ns (1.0 layout: +0.093 ns), 2:1 top +0.569 ns, compact top +0.390 ns | sign-off slack |
| hold, slow and fast | slack >= 0 | partition +0.064 ns, 2:1 top +0.055 ns, compact top +0.051 ns | sign-off slack |
| pulse rate | one descriptor per 512 cycles | 512 cycles (bench_pulse_cycles) | sign-off bench and goals |
| echo latency | exactly 1,024 cycles after the crossing | 1,024 on every echo (bench_echo_latency_cycles); the crossing takes 4 or 5 core edges (1,028 measured from the descriptor's link edge in every timed run) | sign-off bench and goals |
| resets of one domain alone | take effect at an edge of the other domain's clock; host and port agree on every transfer (plan.rst, Ports during reset) | bench port and transfer checks pass in all twelve runs on the RTL and on both tops' synthesized and final netlists; `make reset-check` passes in four runs; each new check fails on the RTL before the mend | sign-off bench and gatesim, `make reset-check`, runs/reset_1.5.rst |
| `LATE_COUNT` (held at 0xFFFF) | interface.rst, Late descriptors | reads of 0xFFFE, 0xFFFF, 0xFFFF after more held descriptors and 0 after a core reset pass on the RTL and both tops' netlists | sign-off bench and gatesim |
| mutants | the locked bars | 27 of 30 caught at the top (90%, control 90%), 28 of 30 at the partition (93%); the same five survivors as 1.4, none in the reset logic | sign-off mutants |
| partition outline | 1,175.52 x 1,171.80 um within 1% | 1,377,474 um2 (die 1,175.52 x 1,171.80 um), aspect 1.003 | sign-off goals |
| partition utilization | 53% | 53.6% with the spares (1.0 layout: 53.0%) | sign-off placement |
| partition unchanged | byte-equal to 1.2 | final DEF of the 1.0 and 1.2 partition equal to their releases' digests | `make release-layouts` |
| 2:1 top outline | 4,840.80 x 2,419.20 um within 1%, 2:1, channels <= 40 um | 11,710,863 um2, aspect 2.001, channels 39.84 um | sign-off goals, floorplan check |
| compact top outline | at most 8,300,000 um2 (locked), planned 4,840.8 x 1,587.6 um within 1% | 7,685,254 um2 | sign-off goals, compact floorplan check |
| spares | every register within 300 um of a cluster, control registers within 150 um | partition 18 clusters (585 cells), 2:1 top 34 clusters (1,177 cells), compact top 26 clusters | floorplan check with the spare reach |
| static IR drop | 1.5% per level | partition 0.114%, 2:1 top 0.038%, compact top 0.035% | sign-off ir |
| flat timing, both levels | slack >= 0 | 2:1 top with the 1.2 partitions: setup +0.110 ns (inside the partition), hold +0.043 ns, boundary paths +1.134 ns setup and +0.158 ns hold; compact top: +0.110 / +0.030 ns, boundary +0.507 / +0.176 ns | own check |
| withdrawn 512x64 | in no netlist, DEF or GDS | none found | scripts/check_no_512x64.sh |
| DRC, LVS, antennas | clean, no waiver | 0 violations on every layout (kit's main rules) | sign-off drc, lvs, antenna |
| power | - | partition 11.59 mW, 2:1 top 70.18 mW and compact top 70.31 mW with the four partitions, at the workload (typical corner, an estimate) | sign-off power |
| cells | about 90,000 planned (partition 16,400, top's own 24,700) | 86,880 logic cells over both levels (buffers, ties and spares aside); top synthesized 24,703, partition 16,378 | sign-off size |

## Status

`make signoff` on a clean clone of 4d73a35 rebuilt every level from
synthesis, judged the partition as routed and with its spares, then the 2:1
top and the compact top side by side, and gave SIGNOFF PASS for all four
configurations. All 15 own checks passed: the 512x64 search, the floorplan
checks of the partition and of the 2:1 top with the spare reach and its
failure on a bad layout, the scan flushes through all chains of the
partition and both tops, the four-state checks on the RTL and the
netlists, flat timing of both tops with the 1.2 partitions, the digests of
the partition's 1.0 and 1.2 layouts, the compact floorplan check with its
failure on the 2:1 top, and the views of the three levels were written.
A sixteenth own check, `make first-stage-check-fails`, was added after
that run: the floorplan check must fail on a copy of the 2:1 layout whose
link chain ends on a flop that samples `core_rst_n`. Run on the layout of
that run, it failed the copy as required ("ends on a synchronizer's first
stage"), where the check before 1.5 passed it.
`make release` on a clean clone of df98038, which adds only the records of
that run, gave SIGNOFF PASS for all four configurations under the release
bars, each figure compared with the record (16 at the partition, 17 at
each top), with the same 15 own checks passing and the views written, in
1 h 36 min. CI's command, `make ci`, passed on a clean clone of 5c9917b
with an empty HOME ("ci: 8 passed, 0 failed", 16 min).

Closed: the specification (doc/), the bit-exact reference model, the RTL of
both levels at full size with the 1.1, 1.3 and 1.5 changes, the top-level
testbench (twelve runs with the port and transfer checks of 1.5, line
coverage 100%), the reset-domain checkers (`make reset-check`), the
partition testbench with a late line drain, the gated-clock check, the
constraints of both levels in both modes, synthesis with the equivalence
proof of the partition's netlist, both levels and the compact top routed
to GDS with the hold ECO and spare cells by `make`, the hand-off views of
the three levels, and flat timing. doc/design_review.rst lists every
finding with its test or run (rows 15.1 to 15.7 for release 1.5).

Open, and not judged by the sign-off run:

- The minimum width of a reset asserted alone (three periods of the other
  clock) is a requirement on the chip. The block does not detect a shorter
  pulse, which can reset one FIFO side and not the other, and no run uses
  one.
- Zero-delay simulation never takes a synchronizer change late. The
  ordering that the three-flop pointer synchronizers give (a pointer that
  a reset clears is seen on the other side no earlier than that reset) is
  reasoned, not simulated. The configuration-output checker of `make
  reset-check` cannot fail in zero-delay simulation, and the register
  checkers run outside the sign-off's bench and mutation run
  (tests/cases/README.rst, Reset checks).
- The layout figures of doc/integration.rst (pin wire lengths, clock
  arrivals, IR drop, power split, port budgets' arrivals) were measured on
  the 1.0 to 1.4 layouts that each table names, and were not measured again
  on the 1.5 layouts. The floorplan, pin places and straps are unchanged;
  the sign-off figures of the 1.5 layouts are in the table above and in
  runs/signoff.csv.
- The kit's extra DRC rules were not run on the 1.5 layouts, nor on the 1.1
  to 1.4 tops. On the 1.0 top seven of nine groups (681 of 862 rules)
  finished with no marker and two were still running after more than five
  hours (runs/drc_extra_rules.rst); the partition's runs (1.0 and 1.2)
  passed with no marker. The release configuration keeps them off, as the
  release bars do above 10,000 cells.
- The kit's density rules were not run, because the GDS holds no metal
  fill. The chip's fill and density check must cover the block.
- Antennas are judged by the sign-off's antenna and drc checks with the
  kit's deck, which credits a diode that only a higher metal joins. A
  stricter session copy of that deck found no marker on the 1.3 and 1.4
  tops and the 1.2 partition (runs/compact_1.4.rst); it was not run on the
  1.5 tops and is a probe, not a check of the project.
- No capture cycle is simulated at gate level with scan patterns.
- The spares (585 cells in the partition, 1,177 in the 2:1 top) are well
  above the usual 1% of the logic, because the reach from every register
  sets their number (doc/change_1.2.rst). A fix larger than one cluster, a hold
  miss over a whole bus, or one that needs an SRAM, a clock gate or a
  synchronizer cannot be made in metal only.
- The sign-off mutation run leaves five survivors at each level, within its
  bars, none in the reset logic. The gated-clock check catches target 9
  and top 22, and the partition testbench targets 103 and 109
  (tests/cases/README.rst). The others are explained there as changes that
  no run can show.
- About 200 to 300 of the top's compare points in the rtl check, and 180 of
  the partition's, rest on 20,000 random cycles instead of a proof, as the
  check's notes say.
- `LATE_COUNT` is not specified, and not tested, for a descriptor within
  two core cycles of a cause's end, for a link reset that falls between
  the 1st and 3rd `core_clk` edges after the descriptor's `link_clk` edge,
  or after a scan shift (interface.rst). A host cannot tell the releases
  apart by `ID`.
- The Liberty views of both tops leave out the set_max_delay exceptions of
  the clock crossings, so they are tighter than the tops
  (doc/integration.rst).

## Use

The test command, which CI runs, is `make ci`. It runs the model's
self-checks, the partition testbench, the gated-clock check and its two
mutants, the reset-domain checkers, `signoff run --only
lock,design,bench,coverage,mutants` for `isar_target` and `isar_echo`,
`--only lock,design` for `isar_target-spares` and `isar_echo_compact`
(whose design files are those of `isar_target` and `isar_echo`, judged
above), synthesis, the equivalence proof, the partition through global
placement with the floorplan check, and `signoff run --early` on both
levels.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make partition-test` | the partition testbench, lines drained late |
| `make gate-check` | the gated-clock checker bound into three testbench runs |
| `make gate-mutants` | the gated-clock check on the RTL and on the two clock-gating survivors |
| `make reset-check` | the reset-domain checkers bound into four testbench runs |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through placement |
| `make layout-final` | the partition and the 2:1 top routed to GDS |
| `make spares` | the partition's spare cells, its views, and the 2:1 top's hold ECO and spare cells, under build/isar_target_spares, build/isar_echo_eco and build/isar_echo_spares |
| `make compact` | the compact top: stages, hold ECO, spares, under build/isar_echo_compact* |
| `make spare-tables` | the cluster tables doc/spare_clusters_*.rst from the layouts with spares |
| `make views`, `make views-compact` | the hand-off views of the partition and the 2:1 top in build/views/, and the compact top's in build/views/isar_echo_compact/ (database, GDS, LEF, Liberty of three corners, netlist with and without supply pins, SPEF, SDC of each mode) |
| `make release-layouts` | the partition's rebuilt final DEF files of 1.0 and 1.2 against the digests of their releases |
| `make own-checks` | the project's own checks on the built layouts |
| `make signoff` | every configuration from a clean checkout: synthesis, both levels and the compact top to GDS with hold ECO and spares, the sign-off of `isar_target`, `isar_target-spares`, then `isar_echo` and `isar_echo_compact` side by side, with `--record`, the own checks and the views |
| `make release` | `make signoff` under the release bars (`signoff run --release`), compared with the recorded figures |
| `signoff run signoff/LEVEL_extra.toml --only drc --out build/signoff/LEVEL_extra` | the drc check with the kit's extra rules (`isar_target_spares_extra.toml` for the 1.2 partition) |

`make signoff` took 1 h 39 min on a clean clone of 4d73a35 with
`SIGNOFF_CORES=7`, the two tops judged side by side (runs/reset_1.5.rst). `CONFIGS` on its command line sets the configurations; the
partition's always go first, because the tops' levels, drc and lvs checks
read their reports.

Needed tools: the project's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools named in tools/README.rst. `build/` is created at run
time and never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level and partition testbenches, the reset-domain checkers, the four-state bench and a cell model for own simulations |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases, one folder per bench run, and the survivor changes that the gated-clock check replays |
| murphi/ | the two protocol models |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off design files, configurations (a common part, the top's checks without limits, the extra-rules variants, the partition with spares and the compact top, and those of the 1.1 to 1.3 stages, outside the build), locked limits and the pending list |
| eco/ | the release 1.1 and 1.3 patches (outside the build, run at `v1.4`) |
| flow/ | floorplan, power grid, scan, placement and routing scripts by level, the hold ECO, the spare-cell stage, the compact top's variant, and the 1.1 and 1.3 stages (outside the build) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | own checks (512x64 search, floorplan and spare reach, scan flush, flat timing), platform setup, the spare plan and tables, and the 1.1 and 1.3 ECO scripts (outside the build) |
| doc/ | plan, interface, memory map, integration notes, release notes, review table |
| runs/ | runs table, run records, layout pictures (written by `scripts/render_layout.tcl` in the build) and the digests of the partition's released layouts |
