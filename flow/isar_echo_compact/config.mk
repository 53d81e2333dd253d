COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMPACT_PROJECT_DIR := $(abspath $(COMPACT_DIR)/../..)

# PARTITION
# The compact top places the partition of release 1.2.
ABSTRACT_DIR = $(COMPACT_PROJECT_DIR)/build/isar_target_spares/abstract

# The settings of the 1.3 top, with the outline, macro places and pin places
# below in place of its own
include $(COMPACT_DIR)/../isar_echo/config.mk

export DESIGN_NICKNAME = isar_echo_compact
export SYNTH_NETLIST_FILES ?= $(COMPACT_PROJECT_DIR)/build/synth/isar_echo/synth.v
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds) \
  $(COMPACT_PROJECT_DIR)/build/isar_target_spares/final.gds

# FLOORPLAN
# Width as in 1.3. Height: 416 rows and margins of 7.56 um, which leaves a
# strip of 400.68 um under the partitions (doc/change_1.4.rst).
export DIE_AREA = 0 0 4840.8 1587.6
export CORE_AREA = 9.6 7.56 4831.2 1580.04
export FOOTPRINT_TCL = $(COMPACT_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl
