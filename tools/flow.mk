# LAYOUT
# OpenROAD-flow-scripts runs with laypnr in place of openroad, in one work
# folder per level under build/. Each stage's database and a DEF of it are
# copied to build/<level>/. Pictures come from openroad, which reads the DEF.

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_THREADS ?= 4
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

layout_results = build/$(1)/results/ihp-sg13g2/$(1)/base
layout_reports = build/$(1)/reports/ihp-sg13g2/$(1)/base

# One call of the stock flow for level $(1); the stages follow as targets.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_$(1))) \
  SDC_FILE=$(abspath $(LAYOUT_SDC_$(1)))

layout_def = ODB_FILE=$(1) DEF_FILE=$(2) \
  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

layout_picture = RENDER_DEF=$(CURDIR)/$(1) RENDER_PNG=$(CURDIR)/$(2) \
  RENDER_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) scripts/render_layout.tcl

LAYOUT_LEFS_isar_target = $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_tech.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_stdcell.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LAYOUT_LEFS_isar_echo = $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_tech.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/sg13g2_stdcell.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(abspath $(LAYOUT_PLATFORM))/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(abspath $(ABSTRACT_DIR))/isar_target.lef

LAYOUT_REPORTS := flow/common/report_placed.tcl flow/isar_target/abstract.tcl
LAYOUT_HOOKS_isar_target = $(filter-out $(LAYOUT_REPORTS),$(wildcard flow/isar_target/*.tcl flow/common/*.tcl))
LAYOUT_HOOKS_isar_echo = $(filter-out $(LAYOUT_REPORTS),$(wildcard flow/isar_echo/*.tcl flow/common/*.tcl))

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

build/$(1)/floorplan_check.txt: build/$(1)/placed.def flow/$(1)/config.mk scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $$< --config flow/$(1)/config.mk \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$(1))) > $$@.tmp || (cat $$@.tmp; exit 1)
	mv $$@.tmp $$@
endef

$(eval $(call LAYOUT_LEVEL,isar_target,))
$(eval $(call LAYOUT_LEVEL,isar_echo,$(ABSTRACT_VIEWS)))

# PARTITION ABSTRACT
# Written from the placed database for now, each corner in its own session.
$(ABSTRACT_VIEWS) &: build/isar_target/placed.odb flow/isar_target/abstract.tcl
	mkdir -p $(ABSTRACT_DIR)
	for corner in $(ABSTRACT_CORNERS); do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) \
	  ABSTRACT_DB=$(abspath build/isar_target/placed.odb) \
	  ABSTRACT_SDC=$(abspath $(call layout_results,isar_target))/3_place.sdc \
	  $(call layout_flow,isar_target) run RUN_SCRIPT=$(CURDIR)/flow/isar_target/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: abstract-isar_target layout
abstract-isar_target: $(ABSTRACT_VIEWS)
layout: layout-isar_target layout-isar_echo
