export DESIGN_NAME = rtr_port
export DESIGN_NICKNAME = rtr_port
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/rtr_port
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py --top rtr_port $(PROJECT_ROOT)/rtl)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtr_port.func.sdc
export BLOCK_SDC = $(SDC_FILE)

# MACROS
CROSSPOINT_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE_SRAM = RM_IHPSG13_2P_512x16_c2_bm_bist
SRAMS = $(CROSSPOINT_SRAM) $(TABLE_SRAM)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# SYNTHESIS
# The area script maps for delay on this kit and meets the clock where the speed script does not
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# 1.6:1 at 52%, from release 1.3's routed cells (428,681 um2, 52.0% of the 1,460 um outline) on the site and row
# grid: 1,922 sites by 390 rows, 1.598:1 (see the implementation plan, Floorplan)
export DIE_AREA = 0 0 922.56 1474.20
export CORE_AREA = 4.80 3.78 917.76 1470.42
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW)/halos.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# PLACEMENT
# Repair leaves a fifth of each slew and load limit spare, since routed wires come out heavier than placement's
# estimate. Sign-off found SRAM read data pins 27% over their 64 fF with no margin.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# The density follows the cells' own lower bound, so it tracks the RTL as it grows
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/global_place.tcl
# Spare clusters on a 250 um grid, each register within 270 um of one, and those of the ingress control and the lane
# framer within 150 um (see the implementation plan, Spare cells)
export SPARE_PITCH = 250
export SPARE_REACH = 270
export SPARE_DENSE = 150 u_ingress. u_framer.
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/detail_place.tcl
# The improvement pass after legalization leaves cells off the rows along the SRAM tie columns (DPL-0004, DPL-0006)
export ENABLE_DPO = 0

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
# With the root gate, 100 um between the tree's buffers gave a clk_core mean of 3.99 ns at the slow corner against
# 3.09 before, more than the top's 5.1 ns insertion can hold; a buf_16 drives 200 um of clock wire with little slew
export CTS_BUF_DISTANCE = 200
# The tree builder's latency balancer and its dummy loads are left out (-no_insertion_delay, -dont_use_dummy_load):
# the balancer put 102 buf_16 delay buffers on the trees, 39 of them on free branches that run in idle, and left the
# registers beside the root gates up to 0.6 ns after the mean (rtr_port_final_54). The tree is balanced in the
# clock stage instead (flow/common/clock_schedule.tcl, tree balance). CTS_ARGS replaces the two settings above, which
# it repeats as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -no_insertion_delay -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/cts.tcl
# Detailed routing moved hold at the SRAM write ports by up to 0.09 ns against the global route's estimate
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The global router sees no Metal5 room across a turned SRAM where its Metal4 obstruction band runs, so a net whose
# repair buffer lands in the other channel is led round the row. That takes more rounds than the stock 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/global_route.tcl
# Antennas are repaired after detailed routing, since the diodes' incremental reroute here ran past 15 minutes
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/supplies.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_FLOW)/detail_route.tcl
# Fill comes after detailed routing, where the kit's decap cells are not clean, so it uses filler cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(COMMON_FLOW)/supplies.tcl

# REPORTS
# The root muxes select the clock ahead of the port budgets' reference pin, where report_checks -from does not end
export SKIP_REPORT_METRICS = 1
