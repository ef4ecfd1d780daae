# Deliberately bad settings: the partition's own, with signals allowed up to TopMetal1
PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT)/build/part
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LOG_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME = rwv_part
export DESIGN_NICKNAME = rwv_part
export PLATFORM = ihp-sg13g2

# Synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(BUILD)/synth.v
export SDC_FILE = $(PROJECT)/constraints/rwv_part.func.sdc
export CONSTRAINTS = $(SDC_FILE)

# Log SRAM views, slow and fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LOG_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(LOG_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LOG_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LOG_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(LOG_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan: the outline comes from both levels' synthesized areas (size_floorplan.tcl), for 54% utilization
include $(BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/rwv_part/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/scripts/check_macros.tcl
export MACRO_PLACE_HALO = 5 5
export MAKE_TRACKS = $(PROJECT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Power grid
export PDN_TCL = $(PROJECT)/flow/rwv_part/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/scripts/post_pdn.tcl

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk {8 0}
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/rwv_part/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/post_detail_place.tcl
export TNS_END_PERCENT = 100
