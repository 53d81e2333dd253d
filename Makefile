SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := isar_target isar_echo
# Sign-off configurations: the partition as routed and with its spare cells
# (release 1.2), the 2:1 top and the compact top, both with the partition's
# spares
CONFIGS := isar_target isar_target_spares isar_echo isar_echo_compact

# A checkout or copy gives every file a new date. Unchanged files get their
# earlier dates back, so that a stage is redone only when an input's content
# changes.
CONTENT_DATES := $(shell mkdir -p build && $(PYTHON) scripts/content_dates.py build/content_dates.json)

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
SPARE_GROUP_isar_target :=
SPARE_GROUP_isar_echo :=
# The window stack's channels hold the window registers at the macro pins
# and have three gaps of a flop's width at most near some of them, so a
# cluster there is planned with one and a half gaps per spare flop.
SPARE_PLAN_ARGS_isar_echo := --wide-factor 1.5

# RELEASE 1.4
# The compact top takes the spare method of 1.2 with the same reach.
SPARE_CONTROL_isar_echo_compact := $(SPARE_CONTROL_isar_echo)
SPARE_GROUP_isar_echo_compact :=
FLOORPLAN_CHECK_ARGS_isar_echo_compact := --compact

include tools/tools.mk
include tools/flow.mk


.PHONY: help cases model-test model bench partition-test gate-check reset-check gate-mutants fourstate fourstate-netlists check-512x64 \
        check-floorplan scan-flush flat-timing own-checks early ci ci-signoff ci-layout \
        signoff signoff-levels release views clean \
        spare-reach spare-tables spare-figures check-floorplan-spares spare-check-fails \
        check-floorplan-compact compact-check-fails first-stage-check-fails scan-flush-compact fourstate-compact flat-timing-compact release-layouts

help:
	@echo "make bench        the testbench's runs on the RTL"
	@echo "make partition-test  the partition testbench on the RTL, lines drained late"
	@echo "make gate-check    the gated-clock checker bound into three testbench runs"
	@echo "make reset-check   the reset-domain checkers bound into four testbench runs"
	@echo "make gate-mutants  the gated-clock check on the real RTL and on its two mutants"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model        the Murphi protocol models (outside CI)"
	@echo "make synth        synthesis of both levels"
	@echo "make layout       both levels through placement"
	@echo "make layout-final both levels to routed databases and GDS"
	@echo "make spares       the spare cells of the partition and the 2:1 top"
	@echo "make compact      the compact top to its database with spares"
	@echo "make views        the hand-off views of each level under build/views"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to GDS, the sign-off, the own checks and the views"
	@echo "make release      the same under the release bars"

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

model:
	murphi/run.sh

# SIMULATION
bench:
	tb/run_bench.sh

partition-test:
	tb/run_partition.sh

gate-check:
	tb/run_gates.sh

reset-check:
	tb/run_reset_check.sh

gate-mutants:
	tb/run_gate_mutants.sh

fourstate:
	tools/fourstate.sh

fourstate-netlists: build/isar_echo_spares/final.def build/isar_target_spares/final.def
	tools/fourstate.sh build/isar_echo_spares/final.v build/isar_target_spares/final.v

# OWN CHECKS
check-512x64:
	scripts/check_no_512x64.sh build $(foreach c,$(CONFIGS),signoff/$(c).toml)

check-floorplan: check-floorplan-isar_target

scan-flush: build/isar_target/final.def build/isar_target_spares/final.def build/isar_echo_spares/final.def
	$(PYTHON) scripts/scan_flush.py isar_target build/isar_target/final.v --name isar_target
	$(PYTHON) scripts/scan_flush.py isar_target build/isar_target_spares/final.v --name isar_target_spares
	$(PYTHON) scripts/scan_flush.py isar_echo build/isar_echo_spares/final.v build/isar_target_spares/final.v --name isar_echo

# Flat timing reads the parasitics that the sign-off run extracted.
flat-timing:
	mkdir -p build/owncheck/spef
	for level in isar_echo isar_target_spares; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        ln -sfn ../../signoff/$$level/parasitics/$$corner.spef build/owncheck/spef/$${level}_$${corner%%_*}.spef; \
	    done; \
	done
	scripts/flat_timing.sh build/isar_echo_spares/final.v build/isar_target_spares/final.v \
	    'build/owncheck/spef/isar_echo_{corner}.spef' 'build/owncheck/spef/isar_target_spares_{corner}.spef'

# The floorplan check must fail on a 2:1 top whose link chain ends on a flop
# that samples a reset pin.
first-stage-check-fails: build/isar_echo_spares/final.def
	mkdir -p build/owncheck/first_stage_bad
	$(PYTHON) scripts/first_stage_bad_layout.py build/isar_echo_spares/final.def build/owncheck/first_stage_bad/final.def
	if $(PYTHON) scripts/check_floorplan.py --def build/owncheck/first_stage_bad/final.def --config flow/isar_echo/config.mk \
	    $(addprefix --lef ,$(SPARE_LEFS_isar_echo)) > build/owncheck/first_stage_bad/check.txt; then \
	    echo "first-stage-check-fails: the check passed a bad layout"; exit 1; fi
	grep -E "^FAIL chain scan_in\[31\] to scan_out\[31\].*ends on a synchronizer's first stage" build/owncheck/first_stage_bad/check.txt

# The spare clusters of both levels against their plan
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

# Figures of the partition before and after its spares, and the power split
spare-figures:
	$(PYTHON) scripts/compare_reports.py build/signoff/isar_target/report.json build/signoff/isar_target_spares/report.json
	$(PYTHON) scripts/power_split.py build/signoff/isar_target_spares/power/instances.tsv build/signoff/isar_echo/power/instances.tsv

# The same checks on the compact top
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

# The compact check must fail on the 2:1 top: its die is over the ceiling
# and its SRAMs stand in a stack.
compact-check-fails: build/isar_echo_spares/final.def
	mkdir -p build/owncheck/compact_bad
	if $(PYTHON) scripts/check_floorplan.py --def build/isar_echo_spares/final.def --config flow/isar_echo_compact/config.mk \
	    $(addprefix --lef ,$(COMPACT_LEFS)) --compact > build/owncheck/compact_bad/check.txt; then \
	    echo "compact-check-fails: the check passed the 2:1 top"; exit 1; fi
	test $$(grep -cE '^FAIL (compact die area|SRAMs in one row)' build/owncheck/compact_bad/check.txt) = 2

# The partition's rebuilt layouts must equal those of release 1.2.
release-layouts:
	sha256sum --check --strict runs/release_layouts.sha256

own-checks:
	status=0; \
	for check in check-512x64 check-floorplan-isar_target check-floorplan-isar_echo check-floorplan-spares spare-check-fails \
	             first-stage-check-fails \
	             scan-flush fourstate fourstate-netlists flat-timing release-layouts \
	             check-floorplan-compact scan-flush-compact fourstate-compact flat-timing-compact compact-check-fails; do \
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
# The spares configuration judges the design files of isar_target, and the
# compact top those of isar_echo, whose bench, coverage and mutants run
# above them, so CI checks their lock and design only.
CI_FULL_CONFIGS := isar_target isar_echo
CI_LAYOUT_CONFIGS := isar_target_spares isar_echo_compact

ci-signoff:
	for level in $(CI_FULL_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	        --out build/signoff/$$level.ci -j $(SIGNOFF_CORES); \
	done
	for level in $(CI_LAYOUT_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design --out build/signoff/$$level.ci -j $(SIGNOFF_CORES); \
	done

ci-layout: platform synth equivalence place-isar_target check-floorplan early

CI_STAGES := tools-check model-test partition-test gate-check reset-check gate-mutants ci-signoff ci-layout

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

# The two tops are judged side by side, each with its own log.
signoff-levels:
	status=0; \
	for level in $(filter isar_target%,$(SIGNOFF_ORDER)); do \
	    $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_BARS) \
	        || status=1; \
	done; \
	pids=""; \
	for level in $(filter-out isar_target%,$(SIGNOFF_ORDER)); do \
	    $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_BARS) \
	        > build/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(filter-out isar_target%,$(SIGNOFF_ORDER)); do cat build/signoff_$$level.log; done; \
	exit $$status

# HOLD ECO
# The hold ECO of each top reads the parasitics of a sign-off timing run of
# its routed layout.
$(TOP_PARASITICS)/.done: build/isar_echo/final.def signoff/isar_echo.toml signoff/isar_echo.common.toml signoff/isar_echo.checks.toml
	$(SIGNOFF) run signoff/isar_echo.toml --only parasitics -D layout=isar_echo \
	    --out build/signoff/isar_echo_timing -j $(SIGNOFF_CORES)
	test -d $(TOP_PARASITICS)
	touch $@

$(COMPACT_PARASITICS)/.done: build/$(COMPACT)/final.def signoff/isar_echo_compact.toml signoff/isar_echo.checks.toml
	$(SIGNOFF) run signoff/isar_echo_compact.toml --only parasitics -D layout=$(COMPACT) \
	    --out build/signoff/isar_echo_compact_timing -j $(SIGNOFF_CORES)
	test -d $(COMPACT_PARASITICS)
	touch $@

.PHONY: compact compact-timing top-timing
top-timing: $(TOP_PARASITICS)/.done
compact-timing: $(COMPACT_PARASITICS)/.done
compact: $(COMPACT_SPARE_DIR)/final.def

# Every configuration from the checkout: both levels to GDS, the spare
# cells, the hold ECO of each top, the sign-off of each configuration, the
# own checks and the views.
signoff:
	rm -rf build/platform build/synth $(EQUIVALENCE_DIR) build/isar_target build/isar_echo build/signoff build/views \
	    build/isar_target_spares build/isar_echo_eco build/isar_echo_spares \
	    build/$(COMPACT) $(COMPACT_ECO_DIR) $(COMPACT_SPARE_DIR)
	$(MAKE) --no-print-directory platform synth
	$(MAKE) --no-print-directory spares compact
	status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views views-compact || status=1; \
	exit $$status

# RELEASE
# The sign-off target under the release bars: every configuration from the
# checkout, each judged against the figures that an earlier make signoff
# recorded, then the own checks and the views.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release

# HAND-OFF VIEWS
# Each level's views are collected under build/views/LEVEL. A view that
# is missing or empty fails the target.
VIEW_CORNERS := slow typ fast

# Both levels' views come from their databases with spares.
VIEW_SOURCE_isar_target := build/isar_target_spares
VIEW_SOURCE_isar_echo := build/isar_echo_spares

views: build/isar_target_spares/final.def build/isar_echo_spares/final.def abstract-isar_target_spares abstract-isar_echo \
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
