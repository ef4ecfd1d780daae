# Layout settings of rwv_part, the hardened partition that rwv_top places four times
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

# Floorplan: the outline that 54% utilization at the start gave on the first synthesis, fixed at RTL
# freeze (size_floorplan.tcl reports the utilization that each synthesis gives in it)
export DIE_AREA = 0 0 988.80 967.68
export CORE_AREA = 4.80 3.78 984.00 963.90
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/rwv_part/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/scripts/check_macros.tcl
export MACRO_PLACE_HALO = 5 5
export MAKE_TRACKS = $(PROJECT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(PROJECT)/flow/rwv_part/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/scripts/post_pdn.tcl

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk {8 0}
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/rwv_part/post_global_place.tcl
export RESET_PORTS = rst_n
export PLACE_REPAIR_TIMING = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/post_detail_place.tcl
export TNS_END_PERCENT = 100

# Clock trees: the project's trunk ahead of the flow's tree step, the trees grown from its nets, then
# the project's balancing. Timing is repaired after the constraints are read again on the built trees.
# The tools' include adds the tree builder's own options.
export PRE_CTS_TCL = $(PROJECT)/flow/rwv_part/clock.tcl
export CTS_ARGS = -clk_nets clock_root -sink_clustering_size 8 -apply_ndr none $(CLOCK_TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/rwv_part/clock_balance.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing, with antenna repair after global and detailed routing, and fill cells without decap
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/estimates.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
