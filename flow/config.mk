# rsse layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = rsse
export DESIGN_NICKNAME = rsse
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
# The cells are timed with the kit folder's Liberty (revision 0.1.4), the
# slower of the two revisions in setup and in hold. Sign-off reads the
# platform's copy (revision 0.1.3), so the block closes against both.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
# Setup is repaired at the slow corner and hold at both, with the SRAMs'
# own views in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Constraints
# The flow reads the functional constraints with scan_en left free, which
# the Makefile passes as SDC_FILE. SDC_FILE is gone after synthesis, so the
# clock tree step finds them under BLOCK_SDC.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export BLOCK_SDC = $(SDC_FILE)

# Reports
export SKIP_REPORT_METRICS = 1

# Floorplan
# Die and core follow the derivation in the floorplan document. They give the
# largest L that the requirements allow, 7.00 mm2, since the first trial
# synthesis needs more than that at the target utilization. The notch, strips,
# channels and pins are drawn by floorplan.tcl.
export DIE_AREA = 0 0 3258.72 2411.64
export CORE_AREA = 10.08 7.56 3248.64 2404.08
export FLOORPLAN_WEST_COLUMN = 230.40
export FLOORPLAN_STRIP_GAP = 4.80
export FLOORPLAN_CHANNEL = 130.00
export FLOORPLAN_LOWER_BAND = 683.65
export FLOORPLAN_BACK_GAP = 7.56
export FLOORPLAN_PIN_STRIP = 40.00
export MACRO_PLACE_HALO = 2.4 7.56

# Drop the buffers of synthesis
# Placement and repair build the buffering that the layout needs.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Repair keeps a fifth of every capacitance and slew limit in reserve, because
# sign-off's extraction reads long nets over a tenth above the flow's estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Clock tree
# Clusters keep the cells' fanout limit of 8, which binds the tree too. The
# SRAMs need the hold margin.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
# The global router's layer adjustments stand in fastroute.tcl.

# Finishing
# Fill cells go in before the last detailed routing. Decap cells stay out,
# because they break Metal1 spacing beside the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
