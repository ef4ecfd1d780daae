# Layout settings of rwv_top, which places the partition four times from its abstract
PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT)/build/top
PART_ABSTRACT ?= $(PROJECT)/build/part/abstract
PART_GDS ?= $(PROJECT)/build/part/results/ihp-sg13g2/rwv_part/eco/6_final.gds
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HISTORY_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = rwv_top
export DESIGN_NICKNAME = rwv_top
export PLATFORM = ihp-sg13g2

# Synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(BUILD)/synth.v
export SDC_FILE = $(PROJECT)/constraints/rwv_top.func.sdc
export CONSTRAINTS = $(SDC_FILE)
export ASYNC_PORTS = rst_core_n rst_ring_n

# History SRAM and partition views, slow and fast, and their layouts for the GDS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HISTORY_SRAM).lef $(PART_ABSTRACT)/rwv_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HISTORY_SRAM).gds $(PART_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib $(PART_ABSTRACT)/rwv_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib $(PART_ABSTRACT)/rwv_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_typ_1p20V_25C.lib $(PART_ABSTRACT)/rwv_part_typ.lib
export CORNERS = slow fast

# Floorplan: the die that 52% utilization at the start gave on the first synthesis of both levels, fixed
# at RTL freeze (size_floorplan.tcl reports the utilization that each synthesis gives in it)
export DIE_AREA = 0 0 4065.60 1640.52
export CORE_AREA = 10.08 11.34 4055.52 1629.18
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/rwv_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/scripts/check_macros.tcl
export MACRO_PLACE_HALO = 5 5
export MAKE_TRACKS = $(PROJECT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(PROJECT)/flow/rwv_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/scripts/post_pdn.tcl

# Placement, with the scan chains stitched after global placement
# At 0.60 the placer packed the mouths of the bank columns' middle channels so tightly that global
# routing left some 380 gcell edges with more wires than free tracks and detailed routing stalled near
# 10,000 violations (runs top-35 and top-36); at 0.55 there were about 100 and it closed
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = clk_core {16 32} clk_ring {1 48}
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/post_detail_place.tcl
export TNS_END_PERCENT = 100

# Clock trees: the project's trunk ahead of the flow's tree step, the trees grown from its nets, then
# the project's balancing. Timing is repaired after the constraints are read again on the built trees.
# The tools' include adds the tree builder's own options.
export PRE_CTS_TCL = $(PROJECT)/flow/rwv_top/clock.tcl
export CTS_ARGS = -clk_nets {clock_history clock_ungated clk_ring} -sink_clustering_size 8 -apply_ndr full $(CLOCK_TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/rwv_top/clock_balance.tcl
export PART_LIBERTY_SLOW = $(PART_ABSTRACT)/rwv_part_slow.lib
# Sign-off read the routed top's hold at the fast corner up to 0.17 ns worse, and its setup at the
# slow corner 0.22 ns worse, than the flow's last estimates, so the top's repairs keep that much in hand
export HOLD_SLACK_MARGIN = 0.2
export SETUP_SLACK_MARGIN = 0.2
# Likewise the routed top's slews came out up to 9% and its loads up to 16% over the limits that the
# repair had met on global routes
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing, with antenna repair after global and detailed routing, and fill cells without decap
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/rwv_top/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
