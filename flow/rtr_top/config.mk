export DESIGN_NAME = rtr_top
export DESIGN_NICKNAME = rtr_top
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/rtr_top
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
RTR_TOP_ROOT = $(PROJECT_ROOT)
RTR_TOP_BUILD ?= $(PROJECT_ROOT)/build/rtr_top
include $(BLOCK_FLOW)/views.mk

# Runs repeat exactly only with a fixed thread count
export NUM_CORES = 8

# SOURCES
# The partition comes from its Liberty view, so its own module is left out:
# read as a black box from source, it loses its ports to its generate loops.
# Its units are read but not used, and the SRAM wrappers among them need the
# SRAMs' Liberty. Only synthesis reads LIB_FILES, since the later stages read
# the corners' files.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/rtr_port.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtr_top.func.sdc
export BLOCK_SDC = $(SDC_FILE)
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export LIB_FILES = $(TYP_LIB_FILES) \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# PARTITIONS
export RTR_TOP_PORT_VIEWS
export ADDITIONAL_LEFS = $(RTR_TOP_PORT_VIEWS)/rtr_port.lef
export ADDITIONAL_LIBS = $(RTR_TOP_PORT_VIEWS)/rtr_port_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(RTR_TOP_PORT_VIEWS)/rtr_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(RTR_TOP_PORT_VIEWS)/rtr_port_fast.lib
export ADDITIONAL_GDS = $(wildcard $(RTR_TOP_PORT_VIEWS)/6_final.gds)
export CORNERS = slow fast

# SYNTHESIS
# Every module keeps its hierarchy through mapping, and flatten.tcl then
# flattens the netlist, so that each cell's name starts with its unit's path
# and the floorplan can find each destination's units
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/setup.tcl
# Scan twins go in before the power grid, since scan replacement crashes once the grid stands
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_flops.tcl
# Four partitions 24.96 um apart with 29.76 um margins, and a band of 73 rows over them, sized for the top's own
# cells and spares at 38% (see the implementation plan, Floorplan)
export DIE_AREA = 0 0 3824.64 1815.24
export CORE_AREA = 29.76 30.24 3794.88 1787.94
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW)/regions.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW)/pdn_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# PLACEMENT
# Repair keeps a fifth of each slew and load limit in hand, as in the partition, since sign-off reads the slow
# corner's wires 12% heavier
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_chains.tcl
# Spare clusters on a 300 um grid, each register within 320 um of one, and those of the register block and the four
# output stages within 200 um (see the implementation plan, Spare cells)
export SPARE_PITCH = 300
export SPARE_REACH = 320
export SPARE_DENSE = 200 u_regs. g_dest[0].u_stage. g_dest[1].u_stage. g_dest[2].u_stage. g_dest[3].u_stage.
export PRE_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/channels.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/unfence.tcl

# Repeaters on the nets that cross between the south edge and the band land
# in the channels, which stay plain, so they may move as far as the band or
# the south rows. The hooks of later stages use the same reach.
export RTR_TOP_DISPLACEMENT = 1000 1000
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(RTR_TOP_DISPLACEMENT)}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
# Each output's gated tree starts at the core root mux in the middle and runs up to 1.9 mm to its output, so its
# buffers stand 200 um apart, as in the partition
export CTS_BUF_DISTANCE = 200
# The tree builder's latency balancer and its dummy loads are left out, as in the partition, and the tree is
# balanced in the clock stage (flow/common/clock_schedule.tcl, tree balance). CTS_ARGS replaces the two settings
# above, which it repeats as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -no_insertion_delay -dont_use_dummy_load
# The routed trial top lost 0.28 ns of setup and 0.08 ns of hold from global route to the final extraction, on
# cfg-to-core paths with long wires, so repair keeps that much in hand
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock_pre.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/antennas.tcl
# The antenna repair after detailed routing takes the margin of flow/common/diodes.tcl, as at global route
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/diodes.tcl

# Decap cells are left out of the fill after routing, where they break
# the kit's rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
