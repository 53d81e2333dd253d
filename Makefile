SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := isar_target isar_echo
# Sign-off configurations: both 1.0 levels, the release 1.1 ECO of the top
# the release 1.2 spares of both levels and the release 1.3 metal-only change.
# The release 1.4 compact top is judged with the 1.2 partition by a target of
# its own.
COMPACT_CONFIGS := isar_target_spares isar_echo_compact
CONFIGS := isar_target isar_echo isar_echo_eco isar_target_spares isar_echo_spares isar_echo_metal

# A checkout or copy gives every file a new date. Unchanged files get their
# earlier dates back, so that a stage is redone only when an input's content
# changes.
CONTENT_DATES := $(shell mkdir -p build && $(PYTHON) scripts/content_dates.py build/content_dates.json)

# RELEASE 1.1
# The patched sources under build/eco/src, and the ECO layout's folder
ECO_SOURCE := build/eco/src
ECO_DIR := build/isar_echo_eco
ECO_MODULE := isar_intake
ECO_INSTANCE := u_intake

# RELEASE 1.3
# The release 1.1 and 1.3 patches applied to another copy, and the folder of
# the metal-only change of the top
ECO13_SOURCE := build/eco13/src
METAL_DIR := build/isar_echo_metal

# RELEASE 1.2
# Spare clusters: the reach from a register to its cluster, half of it for
# control logic, and one cluster's cell area (doc/change_1.2.rst)
SPARE_REACH_UM := 300
SPARE_CONTROL_REACH_UM := 150
# The plan keeps 10 um in hand for legalization, which moves each cluster's
# mean place from its planned centre.
SPARE_PLAN_REACH_UM := 290
SPARE_PLAN_CONTROL_REACH_UM := 140
SPARE_CLUSTER_AREA_UM2 := 430
SPARE_MARGIN_UM := 5
SPARE_FLOPS := 2
SPARE_FLOP_WIDTH_UM := 16.8
SPARE_LEAF_REACH_UM := 30
SPARE_CONTROL_isar_target := u_control u_cfg_receiver
SPARE_CONTROL_isar_echo := u_intake u_datapath.u_sequencer u_datapath.u_window_manager
# Registers of a planned fix (release 1.3) get a cluster of their own
SPARE_GROUP_isar_target :=
SPARE_GROUP_isar_echo := u_intake.late_

# RELEASE 1.4
# The compact top takes the spare method of 1.2 with the same reach. The 1.3
# fix is in its RTL, so no registers get a cluster of their own.
SPARE_CONTROL_isar_echo_compact := $(SPARE_CONTROL_isar_echo)
SPARE_GROUP_isar_echo_compact :=
FLOORPLAN_CHECK_ARGS_isar_echo_compact := --compact

include tools/tools.mk
include tools/flow.mk


.PHONY: help cases model-test model bench partition-test gate-check gate-mutants fourstate fourstate-netlists check-512x64 \
        check-floorplan scan-flush flat-timing own-checks early ci ci-signoff ci-layout \
        signoff signoff-levels eco-top eco-source eco eco-check eco-bench eco-model-test release views clean \
        check-floorplan-eco scan-flush-eco fourstate-eco flat-timing-eco \
        spare-reach spare-tables spare-figures check-floorplan-spares spare-check-fails scan-flush-spares fourstate-spares flat-timing-spares \
        eco13-source eco13-bench eco13-cross eco13-mutants metal metal-figures check-floorplan-metal scan-flush-metal fourstate-metal flat-timing-metal metal-masks metal-masks-fails \
        check-floorplan-compact compact-check-fails scan-flush-compact fourstate-compact flat-timing-compact release-layouts \
        check-512x64-compact own-checks-compact signoff-compact release-compact signoff-2to1

help:
	@echo "make bench        the testbench's twelve runs on the RTL"
	@echo "make partition-test  the partition testbench on the RTL, lines drained late"
	@echo "make gate-check    the gated-clock checker bound into three testbench runs"
	@echo "make gate-mutants  the gated-clock check on the real RTL and on its two mutants"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model        the Murphi protocol models (outside CI)"
	@echo "make synth        synthesis of both levels"
	@echo "make layout       both levels through placement"
	@echo "make layout-final both levels to routed databases and GDS"
	@echo "make eco          the release 1.1 ECO of the top on the routed 1.0 layout"
	@echo "make eco-bench    the testbench's twelve runs on the patched RTL"
	@echo "make spares       the release 1.2 spare cells of both levels on their released layouts"
	@echo "make metal        the release 1.3 metal-only change on the routed 1.2 top"
	@echo "make eco13-bench  the testbench's twelve runs on the release 1.3 RTL"
	@echo "make views        the hand-off views of each level under build/views"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to GDS, the sign-off and the own checks"
	@echo "make release      the same under the release bars, then the views"
	@echo "make signoff-2to1  the 1.0 to 1.3 configurations of make signoff alone"
	@echo "make signoff-compact  the 1.4 compact top and the 1.2 partition judged, own checks, views"
	@echo "make release-compact  the same under the release bars"

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

eco-model-test: eco-source eco13-source
	cd build/eco/src && $(PYTHON) model/test_model.py
	cd $(ECO13_SOURCE) && $(PYTHON) model/test_model.py

model:
	murphi/run.sh

# SIMULATION
bench:
	tb/run_bench.sh

partition-test:
	tb/run_partition.sh

gate-check:
	tb/run_gates.sh

gate-mutants:
	tb/run_gate_mutants.sh

fourstate:
	tools/fourstate.sh

fourstate-netlists: build/isar_echo/final.def build/isar_target/final.def
	tools/fourstate.sh build/isar_echo/final.v build/isar_target/final.v

eco-bench: eco-source
	build/eco/src/tb/run_bench.sh

eco13-bench: eco13-source
	$(ECO13_SOURCE)/tb/run_bench.sh

# The 1.1 bench fails on the 1.3 RTL at the hold test alone, and the 1.3
# bench fails on the 1.1 RTL.
eco13-cross:
	scripts/eco13_cross.sh build/eco13/cross

# Mutants of the 1.3 step line; survivors must be proved equal to the patch
eco13-mutants: eco13-source
	scripts/eco13_mutants.sh $(ECO13_SOURCE) build/eco13/mutants

# OWN CHECKS
check-512x64:
	scripts/check_no_512x64.sh build $(foreach c,$(CONFIGS),signoff/$(c).toml)

check-floorplan: check-floorplan-isar_target

scan-flush: build/isar_echo/final.def build/isar_target/final.def
	$(PYTHON) scripts/scan_flush.py isar_target build/isar_target/final.v --name isar_target
	$(PYTHON) scripts/scan_flush.py isar_echo build/isar_echo/final.v build/isar_target/final.v --name isar_echo

# Flat timing reads the parasitics that the sign-off run extracted.
flat-timing:
	mkdir -p build/owncheck/spef
	for level in $(LEVELS); do \
	    ln -sfn ../../signoff/$$level/parasitics/slow_1p08V_125C.spef build/owncheck/spef/$${level}_slow.spef; \
	    ln -sfn ../../signoff/$$level/parasitics/fast_1p32V_m40C.spef build/owncheck/spef/$${level}_fast.spef; \
	done
	scripts/flat_timing.sh build/isar_echo/final.v build/isar_target/final.v \
	    'build/owncheck/spef/isar_echo_{corner}.spef' 'build/owncheck/spef/isar_target_{corner}.spef'

# The same checks on the ECO layout of the top
check-floorplan-eco: build/isar_echo_eco/final.def
	$(PYTHON) scripts/check_floorplan.py --def build/isar_echo_eco/final.def --config flow/isar_echo/config.mk \
	    $(addprefix --lef ,$(LAYOUT_LEFS_isar_echo))

scan-flush-eco: build/isar_echo_eco/final.def
	$(PYTHON) scripts/scan_flush.py isar_echo build/isar_echo_eco/final.v build/isar_target/final.v --name isar_echo_eco

fourstate-eco: build/isar_echo_eco/final.def
	FOURSTATE_OUT=build/owncheck/fourstate_eco tools/fourstate.sh --rtl build/eco/src
	FOURSTATE_OUT=build/owncheck/fourstate_eco tools/fourstate.sh build/isar_echo_eco/final.v build/isar_target/final.v

flat-timing-eco:
	mkdir -p build/owncheck/spef
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    ln -sfn ../../signoff/isar_echo_eco/parasitics/$$corner.spef build/owncheck/spef/isar_echo_eco_$${corner%%_*}.spef; \
	done
	FLAT_OUT=build/owncheck/flat_eco scripts/flat_timing.sh build/isar_echo_eco/final.v build/isar_target/final.v \
	    'build/owncheck/spef/isar_echo_eco_{corner}.spef' 'build/owncheck/spef/isar_target_{corner}.spef'

# The same checks on the release 1.2 layouts, and the spare clusters
# against their plan
SPARE_CHECK_ARGS = --spares $(1)/clusters.tcl --reach $(SPARE_REACH_UM) --control-reach $(SPARE_CONTROL_REACH_UM) \
  $(addprefix --control ,$(SPARE_CONTROL_$(2))) $(addprefix --group ,$(SPARE_GROUP_$(2)))

spare-reach:
	$(PYTHON) scripts/spare_reach.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-floorplan-spares: build/isar_target_spares/final.def build/isar_echo_spares/final.def
	$(PYTHON) scripts/check_floorplan.py --def build/isar_target_spares/final.def --config flow/isar_target/config.mk \
	    $(addprefix --lef ,$(LAYOUT_LEFS_isar_target)) $(call SPARE_CHECK_ARGS,build/isar_target_spares,isar_target)
	$(PYTHON) scripts/check_floorplan.py --def build/isar_echo_spares/final.def --config flow/isar_echo/config.mk \
	    $(addprefix --lef ,$(SPARE_LEFS_isar_echo)) $(call SPARE_CHECK_ARGS,build/isar_echo_spares,isar_echo)

# The spare check must fail on a layout with one spare moved 100 um from its
# cluster, one spare input taken off its tie and one spare flop behind a
# clock gate.
spare-check-fails: build/isar_target_spares/final.def
	mkdir -p build/owncheck/spare_bad
	$(PYTHON) scripts/spare_bad_layout.py build/isar_target_spares/final.def build/owncheck/spare_bad/final.def
	if $(PYTHON) scripts/check_floorplan.py --def build/owncheck/spare_bad/final.def --config flow/isar_target/config.mk \
	    $(addprefix --lef ,$(LAYOUT_LEFS_isar_target)) $(call SPARE_CHECK_ARGS,build/isar_target_spares,isar_target) \
	    > build/owncheck/spare_bad/check.txt; then \
	    echo "spare-check-fails: the check passed a bad layout"; exit 1; fi
	test $$(grep -cE '^FAIL (every spare within|every spare input|spare flops on)' build/owncheck/spare_bad/check.txt) = 3

# The cluster tables of doc/integration.rst, written from the 1.2 layouts
spare-tables: build/isar_target_spares/final.def build/isar_echo_spares/final.def
	$(PYTHON) scripts/spare_table.py --def build/isar_target_spares/final.def --clusters build/isar_target_spares/clusters.tcl \
	    $(addprefix --lef ,$(LAYOUT_LEFS_isar_target)) --title "Clusters of isar_target" --out doc/spare_clusters_isar_target.rst
	$(PYTHON) scripts/spare_table.py --def build/isar_echo_spares/final.def --clusters build/isar_echo_spares/clusters.tcl \
	    $(addprefix --lef ,$(SPARE_LEFS_isar_echo)) --title "Clusters of isar_echo" --out doc/spare_clusters_isar_echo.rst

# Start and 1.2 figures of each level from the sign-off reports
spare-figures:
	$(PYTHON) scripts/compare_reports.py build/signoff/isar_target/report.json build/signoff/isar_target_spares/report.json
	$(PYTHON) scripts/compare_reports.py build/signoff/isar_echo_eco/report.json build/signoff/isar_echo_spares/report.json
	$(PYTHON) scripts/power_split.py build/signoff/isar_target_spares/power/instances.tsv build/signoff/isar_echo_spares/power/instances.tsv

# 1.2 and 1.3 figures of the top from the sign-off reports
metal-figures:
	$(PYTHON) scripts/compare_reports.py build/signoff/isar_echo_spares/report.json build/signoff/isar_echo_metal/report.json

scan-flush-spares: build/isar_target_spares/final.def build/isar_echo_spares/final.def
	$(PYTHON) scripts/scan_flush.py isar_target build/isar_target_spares/final.v --name isar_target_spares
	$(PYTHON) scripts/scan_flush.py isar_echo build/isar_echo_spares/final.v build/isar_target_spares/final.v --name isar_echo_spares

fourstate-spares: build/isar_target_spares/final.def build/isar_echo_spares/final.def
	FOURSTATE_OUT=build/owncheck/fourstate_spares tools/fourstate.sh build/isar_echo_spares/final.v build/isar_target_spares/final.v

flat-timing-spares:
	mkdir -p build/owncheck/spef
	for level in isar_target isar_echo; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        ln -sfn ../../signoff/$${level}_spares/parasitics/$$corner.spef build/owncheck/spef/$${level}_spares_$${corner%%_*}.spef; \
	    done; \
	done
	FLAT_OUT=build/owncheck/flat_spares scripts/flat_timing.sh build/isar_echo_spares/final.v build/isar_target_spares/final.v \
	    'build/owncheck/spef/isar_echo_spares_{corner}.spef' 'build/owncheck/spef/isar_target_spares_{corner}.spef'

# The same checks on the release 1.3 layout. Cluster c04's spares that the
# change takes are no longer spares, so the spare check leaves them out.
METAL_USED := $(shell sed -n 's/^ *{\(spare_c[0-9]*_[a-z0-9_]*\) .*/\1/p' flow/isar_echo/late_count_hold.tcl | sort -u)

check-floorplan-metal: $(METAL_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(METAL_DIR)/final.def --config flow/isar_echo/config.mk \
	    $(addprefix --lef ,$(SPARE_LEFS_isar_echo)) $(call SPARE_CHECK_ARGS,build/isar_echo_spares,isar_echo) \
	    $(addprefix --used ,$(METAL_USED))

scan-flush-metal: $(METAL_DIR)/final.def build/isar_target_spares/final.def
	$(PYTHON) scripts/scan_flush.py isar_echo $(METAL_DIR)/final.v build/isar_target_spares/final.v --name isar_echo_metal

fourstate-metal: $(METAL_DIR)/final.def build/isar_target_spares/final.def eco13-source
	FOURSTATE_OUT=build/owncheck/fourstate_metal tools/fourstate.sh --rtl $(ECO13_SOURCE)
	FOURSTATE_OUT=build/owncheck/fourstate_metal tools/fourstate.sh $(METAL_DIR)/final.v build/isar_target_spares/final.v

flat-timing-metal:
	mkdir -p build/owncheck/spef
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    ln -sfn ../../signoff/isar_echo_metal/parasitics/$$corner.spef build/owncheck/spef/isar_echo_metal_$${corner%%_*}.spef; \
	done
	FLAT_OUT=build/owncheck/flat_metal FLAT_THROUGH='u_intake.late_count* u_intake.late_step eco13_lc_*' \
	    scripts/flat_timing.sh $(METAL_DIR)/final.v build/isar_target_spares/final.v \
	    'build/owncheck/spef/isar_echo_metal_{corner}.spef' 'build/owncheck/spef/isar_target_spares_{corner}.spef'

# Masks that the metal-only change touched: layers whose shapes differ
# between the 1.2 and 1.3 GDS
metal-masks: $(METAL_DIR)/final.gds build/isar_echo_spares/final.gds
	$(PYTHON_EXE) scripts/gds_layers_diff.py build/isar_echo_spares/final.gds $(METAL_DIR)/final.gds \
	    --out $(METAL_DIR)/masks.txt

# The mask comparison must fail where cells were added (1.1 against 1.2).
metal-masks-fails: build/isar_echo_eco/final.gds build/isar_echo_spares/final.gds
	mkdir -p build/owncheck/masks_bad
	if $(PYTHON_EXE) scripts/gds_layers_diff.py build/isar_echo_eco/final.gds build/isar_echo_spares/final.gds \
	    --out build/owncheck/masks_bad/masks.txt; then \
	    echo "metal-masks-fails: the comparison passed a change of base layers"; exit 1; fi
	grep -E '^placed cells of the top: .* [1-9][0-9]* differ' build/owncheck/masks_bad/masks.txt

# The same checks on the release 1.4 compact top
COMPACT_LEFS = $(SPARE_LEFS_isar_echo)

check-floorplan-compact: $(COMPACT_SPARE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_SPARE_DIR)/final.def --config flow/isar_echo_compact/config.mk \
	    $(addprefix --lef ,$(COMPACT_LEFS)) --compact $(call SPARE_CHECK_ARGS,$(COMPACT_SPARE_DIR),isar_echo_compact)

scan-flush-compact: $(COMPACT_SPARE_DIR)/final.def build/isar_target_spares/final.def
	$(PYTHON) scripts/scan_flush.py isar_echo $(COMPACT_SPARE_DIR)/final.v build/isar_target_spares/final.v --name isar_echo_compact

fourstate-compact: $(COMPACT_SPARE_DIR)/final.def build/isar_target_spares/final.def
	FOURSTATE_OUT=build/owncheck/fourstate_compact tools/fourstate.sh $(COMPACT_SPARE_DIR)/final.v build/isar_target_spares/final.v

flat-timing-compact:
	mkdir -p build/owncheck/spef
	for level in isar_echo_compact isar_target_spares; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        ln -sfn ../../signoff/$$level/parasitics/$$corner.spef build/owncheck/spef/$${level}_$${corner%%_*}.spef; \
	    done; \
	done
	FLAT_OUT=build/owncheck/flat_compact scripts/flat_timing.sh $(COMPACT_SPARE_DIR)/final.v build/isar_target_spares/final.v \
	    'build/owncheck/spef/isar_echo_compact_{corner}.spef' 'build/owncheck/spef/isar_target_spares_{corner}.spef'

# The compact check must fail on the 2:1 top of 1.3: its die is over the
# ceiling and its SRAMs stand in a stack.
compact-check-fails: $(METAL_DIR)/final.def
	mkdir -p build/owncheck/compact_bad
	if $(PYTHON) scripts/check_floorplan.py --def $(METAL_DIR)/final.def --config flow/isar_echo_compact/config.mk \
	    $(addprefix --lef ,$(COMPACT_LEFS)) --compact > build/owncheck/compact_bad/check.txt; then \
	    echo "compact-check-fails: the check passed the 2:1 top"; exit 1; fi
	test $$(grep -cE '^FAIL (compact die area|SRAMs in one row)' build/owncheck/compact_bad/check.txt) = 2

# The rebuilt layouts of 1.0 to 1.3 must equal those of their releases.
release-layouts:
	sha256sum --check --strict runs/release_layouts.sha256

own-checks:
	status=0; \
	for check in check-512x64 check-floorplan-isar_target check-floorplan-isar_echo scan-flush \
	             fourstate fourstate-netlists flat-timing \
	             eco-check check-floorplan-eco scan-flush-eco fourstate-eco flat-timing-eco \
	             check-floorplan-spares spare-check-fails scan-flush-spares fourstate-spares flat-timing-spares \
             eco13-cross check-floorplan-metal scan-flush-metal fourstate-metal flat-timing-metal metal-masks metal-masks-fails \
             compact-check-fails release-layouts; do \
	    if $(MAKE) --no-print-directory $$check; then echo "OWN $$check PASS"; \
	    else echo "OWN $$check FAIL"; status=1; fi; \
	done; \
	exit $$status

check-512x64-compact:
	scripts/check_no_512x64.sh build $(foreach c,$(COMPACT_CONFIGS),signoff/$(c).toml)

own-checks-compact:
	status=0; \
	for check in check-512x64-compact check-floorplan-compact scan-flush-compact fourstate-compact flat-timing-compact; do \
	    if $(MAKE) --no-print-directory $$check; then echo "OWN $$check PASS"; \
	    else echo "OWN $$check FAIL"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF, EARLY
early: build/isar_target/placed.def $(SYNTH_DIR)/isar_echo/synth.v
	$(SIGNOFF) run signoff/isar_target.toml --early build/isar_target/placed.def \
	    --out build/signoff/isar_target.early -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/isar_echo.toml --early $(SYNTH_DIR)/isar_echo/synth.v \
	    --out build/signoff/isar_echo.early -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
# The spares configurations judge the design files of isar_target and
# isar_echo-eco, whose bench, coverage and mutants run above them, so CI
# checks their lock and design only.
CI_FULL_CONFIGS := isar_target isar_echo isar_echo_eco isar_echo_metal
CI_LAYOUT_CONFIGS := isar_target_spares isar_echo_spares isar_echo_compact

ci-signoff: eco-source eco13-source
	for level in $(CI_FULL_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	        --out build/signoff/$$level.ci -j $(SIGNOFF_CORES); \
	done
	for level in $(CI_LAYOUT_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design --out build/signoff/$$level.ci -j $(SIGNOFF_CORES); \
	done

ci-layout: platform synth equivalence place-isar_target check-floorplan early

CI_STAGES := tools-check model-test eco-model-test partition-test gate-check gate-mutants ci-signoff ci-layout

# Make reaches this recipe only when every stage has passed.
ci: $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

# SIGN-OFF
# Both levels are rebuilt from the checkout, the partition first since the
# top reads its views, and each is judged whole.
# Both levels run even when the first fails; the target fails if either does.
# --record writes each run's figures to runs/signoff.csv. SIGNOFF_BARS=--release
# applies the release bars, under which nothing may be open. A release run
# compares its figures with that record, so it writes none of its own.
SIGNOFF_BARS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_BARS)),,--record)

# A top's levels, drc and lvs checks read the report of the partition's own
# run, so the partition's configurations go first whatever the order given.
SIGNOFF_ORDER = $(filter isar_target%,$(CONFIGS)) $(filter-out isar_target%,$(CONFIGS))

signoff-levels:
	status=0; \
	for level in $(SIGNOFF_ORDER); do \
	    $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_BARS) \
	        || status=1; \
	done; \
	exit $$status

# The top's hold ECO reads the parasitics of a sign-off timing run.
eco-top:
	$(SIGNOFF) run signoff/isar_echo.toml --only parasitics \
	    --out build/signoff/isar_echo_timing -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory eco-isar_echo

# RELEASE 1.4 COMPACT TOP
# Its hold ECO reads the parasitics of a sign-off timing run of the routed
# layout before it.
$(COMPACT_PARASITICS)/.done: build/$(COMPACT)/final.def signoff/isar_echo_compact.toml signoff/isar_echo.checks.toml
	$(SIGNOFF) run signoff/isar_echo_compact.toml --only parasitics -D layout=$(COMPACT) \
	    --out build/signoff/isar_echo_compact_timing -j $(SIGNOFF_CORES)
	test -d $(COMPACT_PARASITICS)
	touch $@

.PHONY: compact compact-timing
compact-timing: $(COMPACT_PARASITICS)/.done
compact: $(COMPACT_SPARE_DIR)/final.def

# RELEASE 1.1 ECO
# The patches apply to a copy of the 1.0 sources. The registers whose next
# state the patch changes are found by function, and their cones from the
# patched netlist become the edits of the routed 1.0 top.
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  build/isar_target/abstract/isar_target_slow.lib

eco-source: $(ECO_SOURCE)/.done
eco13-source: $(ECO13_SOURCE)/.done

$(ECO13_SOURCE)/.done: $(wildcard eco/*.patch eco/1.3/*.patch) scripts/eco_source.sh $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py)
	scripts/eco_source.sh $(ECO13_SOURCE) eco eco/1.3
	touch $@

$(ECO_SOURCE)/.done: $(wildcard eco/*.patch) scripts/eco_source.sh $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py)
	scripts/eco_source.sh $(ECO_SOURCE)
	touch $@

$(ECO_DIR)/changed.txt: $(ECO_SOURCE)/.done scripts/eco_registers.py
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_registers.py --top $(ECO_MODULE) --instance $(ECO_INSTANCE) \
	    --old rtl/isar_pkg.sv rtl/$(ECO_MODULE).sv --new $(ECO_SOURCE)/rtl/isar_pkg.sv $(ECO_SOURCE)/rtl/$(ECO_MODULE).sv \
	    --out $@

$(ECO_DIR)/edits.tcl: $(ECO_SYNTH) $(ECO_DIR)/changed.txt build/isar_echo/final.def scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SYNTH) --start build/isar_echo/final.v --top isar_echo \
	    --changed $(ECO_DIR)/changed.txt $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbp_1=sg13g2_sdfrbp_1 \
	    --tcl $@ --report $(ECO_DIR)/cones.txt

eco: eco-functional
	$(MAKE) --no-print-directory eco-check

# The cells that the ECO removed must be the ones that the configuration
# lets the frozen check pass.
eco-check:
	$(PYTHON) scripts/eco_check.py --config signoff/isar_echo_eco.toml \
	    --removed build/isar_echo_eco/reports/removed_cells.txt --report build/isar_echo_eco/cones.txt

# Every configuration but the extra-rules variants: the 2:1 top's levels of
# 1.0 to 1.3, then the 1.4 compact top in the same checkout. The two parts
# together took about four hours beside a release run.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-2to1 || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	exit $$status

signoff-2to1:
	rm -rf build/platform build/synth $(EQUIVALENCE_DIR) build/isar_target build/isar_echo build/signoff build/views \
	    build/eco build/isar_echo_eco build/isar_target_spares build/isar_echo_spares build/eco13 $(METAL_DIR) \
	    build/$(COMPACT) $(COMPACT_ECO_DIR) $(COMPACT_SPARE_DIR)
	$(MAKE) --no-print-directory platform synth layout-final
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory metal
	status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# RELEASE 1.4 SIGN-OFF
# The derivative's part of make signoff, which also runs alone after
# make signoff-2to1. It builds what it needs that is missing, judges the 1.2
# partition again (the top's checks read that report) and the compact top,
# then its own checks and views.
signoff-compact:
	rm -rf build/$(COMPACT) $(COMPACT_ECO_DIR) $(COMPACT_SPARE_DIR) build/signoff/isar_echo_compact_timing \
	    build/views/isar_echo_compact
	$(MAKE) --no-print-directory platform compact
	status=0; \
	$(MAKE) --no-print-directory signoff-levels CONFIGS="$(COMPACT_CONFIGS)" || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	$(MAKE) --no-print-directory views-compact || status=1; \
	exit $$status

# RELEASE
# The sign-off target under the release bars: every level from the checkout
# to GDS with the top's ECO, the compact top included, each judged against
# the figures that an earlier make signoff recorded, then the own checks and
# the views.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release

release-compact:
	$(MAKE) --no-print-directory signoff-compact SIGNOFF_BARS=--release

# HAND-OFF VIEWS
# Each level's views are collected under build/views/LEVEL. A view that
# is missing or empty fails the target.
VIEW_CORNERS := slow typ fast

# The partition's views come from its release 1.2 database, the top's from
# its release 1.3 database.
VIEW_SOURCE_isar_target := build/isar_target_spares
VIEW_SOURCE_isar_echo := $(METAL_DIR)

views: build/isar_target_spares/final.def $(METAL_DIR)/final.def abstract-isar_target_spares abstract-isar_echo \
       views-isar_target views-isar_echo
	for level in $(LEVELS); do \
	    folder=build/views/$$level; \
	    source=$$(case $$level in isar_target) echo $(VIEW_SOURCE_isar_target);; *) echo $(VIEW_SOURCE_isar_echo);; esac); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    for view in odb gds v spef; do cp $$source/final.$$view $$folder/$$level.$$view; done; \
	    cp $$source/abstract/$$level.lef $$folder/; \
	    for corner in $(VIEW_CORNERS); do cp $$source/abstract/$${level}_$$corner.lib $$folder/; done; \
	    cp $$source/views/$${level}_power.v $$source/views/$${level}_*.sdc $$folder/; \
	    for view in $$level.odb $$level.gds $$level.v $${level}_power.v $$level.spef $$level.lef \
	                $(foreach c,$(VIEW_CORNERS),$${level}_$(c).lib) \
	                $(foreach m,$(VIEW_MODES),$${level}_$(m).sdc); do \
	        test -s $$folder/$$view || { echo "views: $$folder/$$view is missing or empty"; exit 1; }; \
	    done; \
	done
	ls -l build/views/*

# The compact top's views go to a folder of their own. Its cell is named
# isar_echo like the 2:1 top's, so a chip library holds one of the two.
COMPACT_VIEW_FILES := isar_echo.odb isar_echo.gds isar_echo.v isar_echo_power.v isar_echo.spef isar_echo.lef \
  $(foreach c,$(VIEW_CORNERS),isar_echo_$(c).lib) $(foreach m,$(VIEW_MODES),isar_echo_$(m).sdc)

.PHONY: views-compact
views-compact: $(COMPACT_VIEWS) $(COMPACT_SPARE_DIR)/views/isar_echo_power.v \
               $(foreach m,$(VIEW_MODES),$(COMPACT_SPARE_DIR)/views/isar_echo_$(m).sdc)
	rm -rf build/views/isar_echo_compact
	mkdir -p build/views/isar_echo_compact
	for view in odb gds v spef; do cp $(COMPACT_SPARE_DIR)/final.$$view build/views/isar_echo_compact/isar_echo.$$view; done
	cp $(COMPACT_VIEWS) $(COMPACT_SPARE_DIR)/views/isar_echo_power.v $(COMPACT_SPARE_DIR)/views/isar_echo_*.sdc build/views/isar_echo_compact/
	for view in $(COMPACT_VIEW_FILES); do \
	    test -s build/views/isar_echo_compact/$$view || { echo "views: isar_echo_compact/$$view is missing or empty"; exit 1; }; \
	done
	ls -l build/views/isar_echo_compact

clean:
	rm -rf build/*
