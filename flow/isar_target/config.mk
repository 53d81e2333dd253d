LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# DESIGN
export DESIGN_NAME = isar_target
export DESIGN_NICKNAME = isar_target
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/isar_target/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/isar_target_func.sdc

# MEMORIES AND CORNERS
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# Core 1156.32 x 1156.68 um (2409 sites by 306 rows) holds the four macros
# (372,700 um2) and about 335,000 um2 of cells after scan, tree and repair at
# close to 53%. Die margins of 20 sites and 2 rows keep every layer's tracks
# on the cell grid.
export DIE_AREA = 0 0 1175.52 1171.80
export CORE_AREA = 9.6 7.56 1165.92 1164.24
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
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
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too. Root buffers
# 400 um apart gave a tree of 7 to 9 levels here, where 100 um gave 28
# levels and 0.8 ns of spread.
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
export SETUP_SLACK_MARGIN = 0.05
# Hold into the SRAMs needs this much at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
