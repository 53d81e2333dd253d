LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# DESIGN
export DESIGN_NAME = isar_echo
export DESIGN_NICKNAME = isar_echo
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/isar_echo/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/isar_echo_func.sdc

# PARTITION, MEMORIES AND CORNERS
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/isar_target_spares/abstract
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(ABSTRACT_DIR)/isar_target.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds) \
  $(PROJECT_DIR)/build/isar_target_spares/final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(ABSTRACT_DIR)/isar_target_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(ABSTRACT_DIR)/isar_target_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(ABSTRACT_DIR)/isar_target_typ.lib
export CORNERS = slow fast

# FLOORPLAN
# Width: four partition dies of 1175.52 um, three channels of 39.84 um and
# margins of 9.6 um. Height: about half the width, 636 rows and margins of
# 7.56 um, which leaves a strip of 1232.28 um under the partitions.
export DIE_AREA = 0 0 4840.8 2419.2
export CORE_AREA = 9.6 7.56 4831.2 2411.64
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_DIR)/route_layers.tcl
# Pins are placed with the floorplan through FOOTPRINT_TCL, so the flow skips
# its own pin placement. The pad views stay out.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/macro_channels.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too. The partitions'
# clock pins are sinks with the insertion delay that their views give.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# The arguments replace the flow's own, so the two above are repeated, and
# the tool include adds its bound on skew.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) $(LAYOUT_TREE_ARGS)
# Timing is repaired in the hook, after the port budgets have been moved to
# the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export LEVEL_TREE_TCL = $(LEVEL_DIR)/link_tree.tcl
export SETUP_SLACK_MARGIN = 0.05
# Hold into the SRAMs needs this much at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# Antenna diodes go beside the partitions' pins before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
