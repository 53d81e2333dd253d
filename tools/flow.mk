# LAYOUT
# OpenROAD-flow-scripts runs with laypnr in place of openroad, in one work
# folder per level under build/. Each stage's database and a DEF of it are
# copied to build/<level>/. Pictures come from openroad, which reads the DEF.

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_THREADS ?= 8
PYTHON ?= python3

LAYOUT_NETLIST_isar_target ?= build/synth/isar_target/synth.v
LAYOUT_NETLIST_isar_echo ?= build/synth/isar_echo/synth.v
LAYOUT_SDC_isar_target ?= constraints/isar_target_func.sdc
LAYOUT_SDC_isar_echo ?= constraints/isar_echo_func.sdc
LAYOUT_PLATFORM ?= build/platform

ABSTRACT_DIR := build/isar_target/abstract
ABSTRACT_CORNERS := slow typ fast
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/isar_target.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/isar_target_$(corner).lib)

# Both tops place the partition with its spare cells (release 1.2).
SPARE_PARTITION_DIR := build/isar_target_spares
SPARE_PARTITION_VIEWS := $(SPARE_PARTITION_DIR)/abstract/isar_target.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(SPARE_PARTITION_DIR)/abstract/isar_target_$(corner).lib)

layout_results = build/$(1)/results/ihp-sg13g2/$(1)/$(if $(2),$(2),base)
layout_reports = build/$(1)/reports/ihp-sg13g2/$(1)/$(if $(2),$(2),base)
layout_logs = build/$(1)/logs/ihp-sg13g2/$(1)/$(if $(2),$(2),base)

# laypnr's hold repair pads ends that already meet the margin too, which an
# ECO keeps to the ends that miss it.
LAYOUT_ECO_REPAIR_ARGS ?= -hold_missed_only

# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ns).
LAYOUT_SKEW_isar_target ?= 0.1
LAYOUT_SKEW_isar_echo ?= 0.1

# One call of the stock flow for level $(1); the stages follow as targets.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_$(1))) \
  SDC_FILE=$(abspath $(LAYOUT_SDC_$(1))) \
  LAYOUT_TREE_ARGS="-max_skew $(LAYOUT_SKEW_$(1))"

layout_def = ODB_FILE=$(1) DEF_FILE=$(2) \
  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

layout_picture = RENDER_DEF=$(CURDIR)/$(1) RENDER_PNG=$(CURDIR)/$(2) \
  RENDER_LEFS="$(3)" RENDER_HIGHLIGHT="$(4)" QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) scripts/render_layout.tcl

LAYOUT_LEFS_isar_target = $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_tech.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_stdcell.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LAYOUT_LEFS_isar_echo = $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_tech.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_stdcell.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(abspath $(SPARE_PARTITION_DIR))/abstract/isar_target.lef

# Scripts of the stages after placement are left out of the floorplan's inputs.
LAYOUT_LATE_isar_target = flow/isar_target/abstract.tcl flow/isar_target/eco.tcl
LAYOUT_LATE_isar_echo = flow/isar_echo/antennas.tcl flow/isar_echo/link_tree.tcl flow/isar_echo/eco.tcl \
  flow/isar_echo/abstract.tcl flow/isar_echo/late_count_hold.tcl
LAYOUT_LATE_COMMON = flow/common/report_placed.tcl flow/common/clock_tree.tcl flow/common/eco.tcl flow/common/functional_eco.tcl \
  flow/common/view_netlist.tcl flow/common/view_sdc.tcl flow/common/spare_cells.tcl flow/common/metal_eco.tcl
LAYOUT_HOOKS_isar_target = $(filter-out $(LAYOUT_LATE_COMMON) $(LAYOUT_LATE_isar_target),$(wildcard flow/isar_target/*.tcl flow/common/*.tcl))
LAYOUT_HOOKS_isar_echo = $(filter-out $(LAYOUT_LATE_COMMON) $(LAYOUT_LATE_isar_echo),$(wildcard flow/isar_echo/*.tcl flow/common/*.tcl))

# Final views of one flow variant, copied next to the stage databases
layout_final = for view in odb def v spef sdc gds; do \
    cp $(call layout_results,$(1),$(2))/6_final.$$$$view build/$(1)/final.$$$$view; \
  done; cp $(call layout_logs,$(1),$(2))/6_report.log build/$(1)/final_report.log

# STAGES OF ONE LEVEL
define LAYOUT_LEVEL
.PHONY: layout-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1)
layout-$(1): build/$(1)/floorplan.def build/$(1)/placed.def build/$(1)/placed_timing.rpt \
  build/$(1)/placed.png build/$(1)/floorplan_check.txt
floorplan-$(1): build/$(1)/floorplan.def
place-$(1): build/$(1)/placed.def
check-floorplan-$(1): build/$(1)/floorplan_check.txt

build/$(1)/synth.odb: $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) flow/$(1)/config.mk $(2)
	mkdir -p $(call layout_results,$(1))
	cp $(LAYOUT_NETLIST_$(1)) $(call layout_results,$(1))/1_2_yosys.v
	cp $(LAYOUT_SDC_$(1)) $(call layout_results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1)) do-1_synth
	cp $(call layout_results,$(1))/1_synth.odb $$@

build/$(1)/floorplan.odb: build/$(1)/synth.odb $(LAYOUT_HOOKS_$(1))
	$(call layout_flow,$(1)) do-floorplan
	cp $(call layout_results,$(1))/2_floorplan.odb $$@

build/$(1)/placed.odb: build/$(1)/floorplan.odb
	$(call layout_flow,$(1)) do-place
	cp $(call layout_results,$(1))/3_place.odb $$@

build/$(1)/%.def: build/$(1)/%.odb
	$(call layout_def,$$<,$$@)

build/$(1)/placed_timing.rpt: build/$(1)/placed.odb flow/common/report_placed.tcl
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_placed_report
	cp $(call layout_reports,$(1))/placed_timing.rpt $$@
	cp $(call layout_reports,$(1))/placed_congestion.rpt build/$(1)/placed_congestion.rpt
	cp build/$(1)/logs/ihp-sg13g2/$(1)/base/3_placed_report.log build/$(1)/placed_report.log

build/$(1)/%.png: build/$(1)/%.def scripts/render_layout.tcl
	$(call layout_picture,$$<,$$@,$(LAYOUT_LEFS_$(1)))

# CLOCK TREE, ROUTING AND FINISH
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/routed.odb
final-$(1): build/$(1)/final.def build/$(1)/final.gds build/$(1)/final.png

build/$(1)/cts.odb: build/$(1)/placed.odb flow/common/clock_tree.tcl $(5)
	$(call layout_flow,$(1)) do-cts
	cp $(call layout_results,$(1))/4_cts.odb $$@
	cp $(call layout_reports,$(1))/clock_tree.rpt build/$(1)/clock_tree.rpt

build/$(1)/grt.odb: build/$(1)/cts.odb $(3)
	$(call layout_flow,$(1)) do-5_1_grt
	cp $(call layout_results,$(1))/5_1_grt.odb $$@
	cp $(call layout_logs,$(1))/5_1_grt.log build/$(1)/grt.log

build/$(1)/routed.odb: build/$(1)/grt.odb
	$(call layout_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call layout_results,$(1))/5_route.odb $$@
	cp $(call layout_logs,$(1))/5_2_route.log build/$(1)/route.log

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.gds &: build/$(1)/routed.odb $(4)
	$(call layout_flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call layout_final,$(1),base)

build/$(1)/floorplan_check.txt: build/$(1)/placed.def flow/$(1)/config.mk scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $$< --config flow/$(1)/config.mk \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$(1))) $(FLOORPLAN_CHECK_ARGS_$(1)) > $$@.tmp || (cat $$@.tmp; exit 1)
	mv $$@.tmp $$@
endef

$(eval $(call LAYOUT_LEVEL,isar_target,,,,))
$(eval $(call LAYOUT_LEVEL,isar_echo,$(SPARE_PARTITION_VIEWS),flow/isar_echo/antennas.tcl,$(SPARE_PARTITION_DIR)/final.gds,flow/isar_echo/link_tree.tcl))

# PARTITION ABSTRACT
# Written from the routed database with its extracted wires, each corner in
# a session of its own.
$(ABSTRACT_VIEWS) &: build/isar_target/final.odb flow/isar_target/abstract.tcl
	mkdir -p $(ABSTRACT_DIR)
	for corner in $(ABSTRACT_CORNERS); do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) \
	  ABSTRACT_DB=$(abspath build/isar_target/final.odb) \
	  ABSTRACT_SPEF=$(abspath build/isar_target/final.spef) \
	  ABSTRACT_SDC=$(abspath $(LAYOUT_SDC_isar_target)) \
	  $(call layout_flow,isar_target) run RUN_SCRIPT=$(CURDIR)/flow/isar_target/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: abstract-isar_target abstract-isar_echo layout layout-final
abstract-isar_target: $(ABSTRACT_VIEWS)
layout: layout-isar_target layout-isar_echo
layout-final: final-isar_target abstract-isar_target_spares final-isar_echo

# HAND-OFF VIEWS
# The netlist with supply pins and each mode's constraints, written from the
# final database, each in a layout session of its own.
VIEW_MODES := func shift

# $(2) is the folder of the level's final database, $(3) what its session
# reads in place of the level's settings.
define LEVEL_VIEWS
.PHONY: views-$(1)
views-$(1): $(2)/views/$(1)_power.v $(foreach m,$(VIEW_MODES),$(2)/views/$(1)_$(m).sdc)

$(2)/views/$(1)_power.v: $(2)/final.odb flow/common/view_netlist.tcl
	mkdir -p $(2)/views
	$(call layout_flow,$(1)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/common/view_netlist.tcl \
	  RUN_LOG_NAME_STEM=view_netlist VIEW_DB=$(abspath $(2)/final.odb) \
	  VIEW_NETLIST=$(abspath $$@.tmp)
	mv $$@.tmp $$@

$(2)/views/$(1)_%.sdc: $(2)/final.odb constraints/$(1)_%.sdc flow/common/view_sdc.tcl
	mkdir -p $(2)/views
	$(call layout_flow,$(1)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/common/view_sdc.tcl \
	  RUN_LOG_NAME_STEM=view_sdc_$$* VIEW_DB=$(abspath $(2)/final.odb) \
	  VIEW_CORNER=slow VIEW_SPEF=$(abspath $(2)/final.spef) \
	  VIEW_MODE_SDC=$(abspath constraints/$(1)_$$*.sdc) VIEW_SDC=$(abspath $$@.tmp)
	mv $$@.tmp $$@
endef


# HOLD ECO
# The hold repair of a routed top reads the parasitics of a sign-off timing
# run of that layout. $(1) level, $(2) folder of the result, $(3) parasitics.
define HOLD_ECO
$(2)/final.odb $(2)/final.def $(2)/final.gds &: build/$(1)/final.odb $(3)/.done flow/isar_echo/eco.tcl flow/common/eco.tcl
	mkdir -p $(2)
	$$(call layout_flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/isar_echo/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DB=$$(abspath $$(call layout_results,$(1)))/6_final.odb \
	  ECO_SDC=$$(abspath $$(call layout_results,$(1)))/6_final.sdc \
	  ECO_PARASITICS=$$(abspath $(3)) ECO_REPAIR_ARGS="$$(LAYOUT_ECO_REPAIR_ARGS)"
	$$(call layout_flow,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	for view in odb def v spef sdc gds; do \
	  cp $$(call layout_results,$(1),eco)/6_final.$$$$view $(2)/final.$$$$view; \
	done
	cp $$(call layout_logs,$(1),eco)/6_0_eco.log $(2)/eco.log
	cp $$(call layout_logs,$(1),eco)/6_report.log $(2)/final_report.log
endef

TOP_PARASITICS := build/signoff/isar_echo_timing/parasitics
$(eval $(call HOLD_ECO,isar_echo,build/isar_echo_eco,$(TOP_PARASITICS)))

# RELEASE 1.2 SPARE CELLS
# The plan script places each level's clusters on its released routed
# database, and a flow variant of its own lays the spares in. The top's
# variant reads the partition's 1.2 views and GDS, so it places the 1.2
# partition four times.
SPARE_FLOW_isar_target :=
SPARE_FLOW_isar_echo := ABSTRACT_DIR=$(abspath $(SPARE_PARTITION_DIR)/abstract) \
  ADDITIONAL_GDS="$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(abspath $(LAYOUT_PLATFORM))/gds/$(sram).gds) $(abspath $(SPARE_PARTITION_DIR)/final.gds)"
SPARE_INPUTS_isar_target :=
SPARE_INPUTS_isar_echo := $(SPARE_PARTITION_VIEWS) $(SPARE_PARTITION_DIR)/final.gds
SPARE_LEFS_isar_target = $(LAYOUT_LEFS_isar_target)
SPARE_LEFS_isar_echo = $(filter-out %/isar_target.lef,$(LAYOUT_LEFS_isar_echo)) $(abspath $(SPARE_PARTITION_DIR))/abstract/isar_target.lef

# $(1) level, $(2) folder of the start database, $(3) folder of the result
define SPARE_LEVEL
.PHONY: spares-$(1)
spares-$(1): $(3)/final.def

$(3)/clusters.tcl: $(2)/final.def scripts/spare_plan.py scripts/check_floorplan.py flow/$(1)/config.mk
	mkdir -p $(3)
	$(PYTHON) scripts/spare_plan.py --def $(2)/final.def --config flow/$(1)/config.mk \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$(1))) --reach $(SPARE_PLAN_REACH_UM) --control-reach $(SPARE_PLAN_CONTROL_REACH_UM) \
	  $(addprefix --control ,$(SPARE_CONTROL_$(1))) $(addprefix --group ,$(SPARE_GROUP_$(1))) --cluster-area $(SPARE_CLUSTER_AREA_UM2) \
	  --flops $(SPARE_FLOPS) --flop-width $(SPARE_FLOP_WIDTH_UM) --margin $(SPARE_MARGIN_UM) $(SPARE_PLAN_ARGS_$(1)) \
	  --tcl $$@ --report $(3)/clusters.txt

$(3)/final.odb $(3)/final.def $(3)/final.gds &: $(3)/clusters.tcl $(2)/final.odb flow/common/spare_cells.tcl $(SPARE_INPUTS_$(1))
	mkdir -p $(3)/reports
	$(call layout_flow,$(1)) FLOW_VARIANT=spares $(SPARE_FLOW_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_cells.tcl \
	  RUN_LOG_NAME_STEM=6_0_spares SPARE_DB=$(abspath $(2)/final.odb) SPARE_SDC=$(abspath $(2)/final.sdc) \
	  SPARE_CLUSTERS=$(abspath $(3)/clusters.tcl) SPARE_REPORT_DIR=$(abspath $(3)/reports) \
	  SPARE_MAX_FANOUT=8 SPARE_BUFFER=sg13g2_buf_2 SPARE_LEAF_REACH=$(SPARE_LEAF_REACH_UM)
	$(call layout_flow,$(1)) FLOW_VARIANT=spares $(SPARE_FLOW_$(1)) do-6_report do-gds
	for view in odb def v spef sdc gds; do \
	  cp $(call layout_results,$(1),spares)/6_final.$$$$view $(3)/final.$$$$view; \
	done
	cp $(call layout_logs,$(1),spares)/6_0_spares.log $(3)/spares.log
	cp $(call layout_logs,$(1),spares)/6_report.log $(3)/final_report.log
	$(call layout_picture,$(3)/final.def,$(3)/final.png,$(SPARE_LEFS_$(1)),spare_*)
endef

$(eval $(call SPARE_LEVEL,isar_target,build/isar_target,$(SPARE_PARTITION_DIR)))
$(eval $(call SPARE_LEVEL,isar_echo,build/isar_echo_eco,build/isar_echo_spares))

# The partition's 1.2 views, each corner in a session of its own
$(SPARE_PARTITION_VIEWS) &: $(SPARE_PARTITION_DIR)/final.odb flow/isar_target/abstract.tcl
	mkdir -p $(SPARE_PARTITION_DIR)/abstract
	for corner in $(ABSTRACT_CORNERS); do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(SPARE_PARTITION_DIR)/abstract) \
	  ABSTRACT_DB=$(abspath $(SPARE_PARTITION_DIR)/final.odb) \
	  ABSTRACT_SPEF=$(abspath $(SPARE_PARTITION_DIR)/final.spef) \
	  ABSTRACT_SDC=$(abspath $(LAYOUT_SDC_isar_target)) \
	  $(call layout_flow,isar_target) FLOW_VARIANT=spares run RUN_SCRIPT=$(CURDIR)/flow/isar_target/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: spares abstract-isar_target_spares
abstract-isar_target_spares: $(SPARE_PARTITION_VIEWS)
spares: spares-isar_target abstract-isar_target_spares spares-isar_echo

# TOP VIEWS
# The top's own LEF and Liberty for chip integration, from the database
# with spares, each corner in a session of its own, with the partition's 1.2
# views.
TOP_VIEW_SOURCE := build/isar_echo_spares
TOP_VIEW_DIR := $(TOP_VIEW_SOURCE)/abstract
TOP_VIEWS := $(TOP_VIEW_DIR)/isar_echo.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_VIEW_DIR)/isar_echo_$(corner).lib)

abstract-isar_echo: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_VIEW_SOURCE)/final.odb flow/isar_echo/abstract.tcl $(SPARE_PARTITION_VIEWS)
	mkdir -p $(TOP_VIEW_DIR)
	for corner in $(ABSTRACT_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) \
	  VIEW_DB=$(abspath $(TOP_VIEW_SOURCE)/final.odb) \
	  VIEW_SPEF=$(abspath $(TOP_VIEW_SOURCE)/final.spef) \
	  VIEW_SDC=$(abspath $(LAYOUT_SDC_isar_echo)) \
	  $(call layout_flow,isar_echo) $(SPARE_FLOW_isar_echo) run RUN_SCRIPT=$(CURDIR)/flow/isar_echo/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# The hand-off views of both levels come from their databases with spares.
$(eval $(call LEVEL_VIEWS,isar_target,$(SPARE_PARTITION_DIR),))
$(eval $(call LEVEL_VIEWS,isar_echo,$(TOP_VIEW_SOURCE),$(SPARE_FLOW_isar_echo)))

# RELEASE 1.4 COMPACT TOP
# The top netlist in the compact outline, with the 1.2 partition, through
# the stages of a level, the hold ECO on the sign-off's parasitics and the
# spare stage, each into a folder of its own.
COMPACT := isar_echo_compact
COMPACT_ECO_DIR := build/isar_echo_compact_eco
COMPACT_SPARE_DIR := build/isar_echo_compact_spares
COMPACT_PARASITICS := build/signoff/isar_echo_compact_timing/parasitics

LAYOUT_NETLIST_isar_echo_compact ?= $(SYNTH_DIR)/isar_echo/synth.v
LAYOUT_SDC_isar_echo_compact ?= constraints/isar_echo_func.sdc
LAYOUT_SKEW_isar_echo_compact ?= 0.1
LAYOUT_LEFS_isar_echo_compact = $(SPARE_LEFS_isar_echo)
LAYOUT_HOOKS_isar_echo_compact = $(filter-out $(LAYOUT_LATE_COMMON) $(LAYOUT_LATE_isar_echo),\
  $(wildcard flow/isar_echo_compact/*.tcl flow/isar_echo/*.tcl flow/common/*.tcl))

$(eval $(call LAYOUT_LEVEL,isar_echo_compact,flow/isar_echo/config.mk $(SPARE_INPUTS_isar_echo),flow/isar_echo/antennas.tcl,$(SPARE_PARTITION_DIR)/final.gds,flow/isar_echo/link_tree.tcl))

$(eval $(call HOLD_ECO,$(COMPACT),$(COMPACT_ECO_DIR),$(COMPACT_PARASITICS)))

SPARE_FLOW_isar_echo_compact :=
SPARE_INPUTS_isar_echo_compact := $(SPARE_INPUTS_isar_echo)
SPARE_LEFS_isar_echo_compact = $(SPARE_LEFS_isar_echo)
$(eval $(call SPARE_LEVEL,isar_echo_compact,$(COMPACT_ECO_DIR),$(COMPACT_SPARE_DIR)))

# Views of the derivative from its final database, each corner in a session
# of its own, with the partition's 1.2 views
COMPACT_VIEW_DIR := $(COMPACT_SPARE_DIR)/abstract
COMPACT_VIEWS := $(COMPACT_VIEW_DIR)/isar_echo.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(COMPACT_VIEW_DIR)/isar_echo_$(corner).lib)

$(COMPACT_VIEWS) &: $(COMPACT_SPARE_DIR)/final.odb flow/isar_echo/abstract.tcl $(SPARE_PARTITION_VIEWS)
	mkdir -p $(COMPACT_VIEW_DIR)
	for corner in $(ABSTRACT_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(COMPACT_VIEW_DIR)) \
	  VIEW_DB=$(abspath $(COMPACT_SPARE_DIR)/final.odb) \
	  VIEW_SPEF=$(abspath $(COMPACT_SPARE_DIR)/final.spef) \
	  VIEW_SDC=$(abspath $(LAYOUT_SDC_isar_echo)) \
	  $(call layout_flow,$(COMPACT)) FLOW_VARIANT=spares run RUN_SCRIPT=$(CURDIR)/flow/isar_echo/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: abstract-isar_echo_compact compact-layout
abstract-isar_echo_compact: $(COMPACT_VIEWS)
compact-layout: $(COMPACT_SPARE_DIR)/final.def
COMPACT_VIEW_FLOW = $(call layout_flow,$(COMPACT)) FLOW_VARIANT=spares

$(COMPACT_SPARE_DIR)/views/isar_echo_power.v: $(COMPACT_SPARE_DIR)/final.odb flow/common/view_netlist.tcl
	mkdir -p $(@D)
	$(COMPACT_VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/view_netlist.tcl \
	  RUN_LOG_NAME_STEM=view_netlist VIEW_DB=$(abspath $<) VIEW_NETLIST=$(abspath $@.tmp)
	mv $@.tmp $@

$(COMPACT_SPARE_DIR)/views/isar_echo_%.sdc: $(COMPACT_SPARE_DIR)/final.odb constraints/isar_echo_%.sdc flow/common/view_sdc.tcl
	mkdir -p $(@D)
	$(COMPACT_VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/view_sdc.tcl \
	  RUN_LOG_NAME_STEM=view_sdc_$* VIEW_DB=$(abspath $<) VIEW_CORNER=slow \
	  VIEW_SPEF=$(abspath $(COMPACT_SPARE_DIR)/final.spef) \
	  VIEW_MODE_SDC=$(abspath constraints/isar_echo_$*.sdc) VIEW_SDC=$(abspath $@.tmp)
	mv $@.tmp $@
