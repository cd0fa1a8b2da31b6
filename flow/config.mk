PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fdbaq_chip
export DESIGN_NICKNAME = fdbaq_chip

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# the kit's own SRAM views at every corner; the platform's copies have a wrong
# output capacitance unit on the 512x64 and no 256x32
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)

# pads: the platform's abstracts, which sign-off reads too, with the kit's own timing views
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_TYP_LIBS += $(IO_KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_SLOW_LIBS += $(IO_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS += $(IO_KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
export PAD_MAP = $(FLOW_SCRIPTS)/pad_map.txt
export PAD_PITCH = 80
export SUPPLY_PAD_GAP = 10
export CORE_RING_SPACE = 35
export CORE_UTIL_TARGET = 53
# Release 2.0 keeps release 1.1's outline and pad positions. Its clock gates and their enables
# raised the cells' need at 53% from 2,468 to 2,472 um (runs trial-2.0c to clean-2.0a), so the
# outline is fixed and the core starts slightly above 53% (flow/die_size.tcl)
export FIXED_DIE_SIZE = 2468
export CORE_UTIL_LIMITS = 48 60
export KEEPOUT_FRACTION = 0.05
export MACRO_HALO = 40
export BANK_CHANNEL = 230
export EAST_CORRIDOR = 80
export BUFFER_CHANNEL = 160
export BUFFER_COLUMN_Y = 200
export SRAM_REGISTER_ROWS = 10
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/die_size.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/padring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pad_straps.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_place.tcl
export SCAN_CHAINS = $(FLOW_SCRIPTS)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# spare clusters on a 200 um grid, more where a row point is over 145 um from every cluster, so
# that legalization keeps every point within the 150 um that a metal-only fix may reach
export SPARE_PITCH = 200
export SPARE_REACH = 145
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect.tcl

# clock tree
# clk and rx_clk get the trees of flow/build_trees.tcl, derived in the plan (Clock trees), and the
# tree builder builds dl_clk alone, whose output stage the hooks after it rework
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/build_trees.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none \
	-root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -clk_nets core_dl_clk
# routed hold came out 0.25 ns below the estimate after the tree on scan links across the banks
export HOLD_SLACK_MARGIN = 0.12

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# global routing keeps its routes when overflow remains, and the detailed router takes them, so
# that a run still ends in a GDS; make signoff fails its own overflow step on it
# (scripts/check_overflow.py). Without -allow_congestion the router has no guides to start from
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# antenna repair at global route, one round: a round reroutes its diodes' nets through the
# congestion that the route left (over 12 minutes a round). Its margin on the kit's ratios
# (flow/pre_route.tcl) stands for the detailed route's wires, which the global route only
# estimates. Left to the detailed route alone (third pass), 458 violations took 790 diodes that
# moved 210 cells, and rerouting round them took 2 h 20 min before a second round of 53
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
# after the detailed route one round at most, for what the estimate missed
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_route.tcl
# decap after the global route and its repairs, each gap keeping three sites at both ends
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_END_SITES = 3
export SKIP_INCREMENTAL_REPAIR = 0
# Electrical repair ends at global route, and the routed wires came out longer than its estimate
# there: 0.617 ns on SRAM address pins that allow 0.38 ns at the fast corner, and 368.7 fF on a
# 300 fF output (run seventh-pass). The repairs fix with that much to spare
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/connect.tcl
