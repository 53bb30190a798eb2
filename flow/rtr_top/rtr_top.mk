RTR_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTR_TOP_BUILD ?= $(RTR_TOP_ROOT)/build/rtr_top
RTR_TOP_CONFIG = $(RTR_TOP_ROOT)/flow/rtr_top/config.mk
include $(RTR_TOP_ROOT)/flow/rtr_top/views.mk

RTR_TOP_RESULTS = $(RTR_TOP_BUILD)/results/ihp-sg13g2/rtr_top/base
RTR_TOP_REPORTS = $(RTR_TOP_BUILD)/reports/ihp-sg13g2/rtr_top/base
RTR_TOP_RTL = $(filter-out %/rtr_port.sv,$(sort $(wildcard $(RTR_TOP_ROOT)/rtl/*.sv)))
RTR_TOP_SDC = $(RTR_TOP_ROOT)/constraints/rtr_top.func.sdc
RTR_TOP_VIEW_FILES = $(addprefix $(RTR_TOP_PORT_VIEWS)/,rtr_port.lef rtr_port_typ.lib rtr_port_slow.lib rtr_port_fast.lib)

# The top runs on 8 threads whatever the other levels use: on 4, release 1.7's top ECO took 11,925 s
RTR_TOP_CORES = 8

# ORFS runs in a clean environment, so that no variable exported by make or
# given on its command line for another level reaches the top's flow
RTR_TOP_ENV = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PDK_ROOT="$$PDK_ROOT" \
  FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:+PYTHON_EXE="$$PYTHON_EXE"}
RTR_TOP_ORFS = $(RTR_TOP_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RTR_TOP_CONFIG) \
  WORK_HOME=$(RTR_TOP_BUILD) RTR_TOP_PORT_VIEWS=$(RTR_TOP_PORT_VIEWS)

# A stage is redone only when the content of its inputs changes, never for
# a file's date, so a fresh checkout keeps the build folder's results
RTR_TOP_STAGE = python3 $(RTR_TOP_ROOT)/scripts/flow_stamp.py --block rtr_top --config $(RTR_TOP_CONFIG) \
  --work $(RTR_TOP_BUILD) --set NUM_CORES=$(RTR_TOP_CORES) --stage

# STAGES
.PHONY: rtr_top-synth rtr_top-floorplan rtr_top-place rtr_top-timing rtr_top-congestion rtr_top-cts rtr_top-route
.PHONY: rtr_top-final rtr_top-eco rtr_top-eco-antenna rtr_top-eco-supplies rtr_top-final-timing

rtr_top-synth:
	@test -n "$(RTR_TOP_PORT_VIEWS)" || { echo "rtr_top: no partition views, make rtr_top-port-early first"; exit 1; }
	@$(RTR_TOP_STAGE) synth --files $(RTR_TOP_RTL) $(RTR_TOP_SDC) $(RTR_TOP_ROOT)/flow/rtr_top/views.mk \
	  $(RTR_TOP_ROOT)/flow/rtr_top/flatten.tcl $(RTR_TOP_VIEW_FILES) --outputs $(RTR_TOP_RESULTS)/1_synth.odb -- \
	  $(RTR_TOP_ORFS) do-yosys-canonicalize do-yosys run-yosys do-1_synth \
	  RUN_YOSYS_ARGS="-c $(RTR_TOP_ROOT)/flow/rtr_top/flatten.tcl"

rtr_top-floorplan: rtr_top-synth
	@$(RTR_TOP_STAGE) floorplan --after synth --outputs $(RTR_TOP_RESULTS)/2_floorplan.odb -- \
	  $(RTR_TOP_ORFS) do-floorplan

rtr_top-place: rtr_top-floorplan
	@$(RTR_TOP_STAGE) place --after floorplan --outputs $(RTR_TOP_RESULTS)/3_place.odb -- \
	  $(RTR_TOP_ORFS) do-place

# Placed paths at the slow corner, with the partition's slow timing view
rtr_top-timing: rtr_top-place
	@$(RTR_TOP_STAGE) place_timing --after place --files $(RTR_TOP_ROOT)/flow/rtr_top/timing.tcl \
	  $(RTR_TOP_ROOT)/flow/common/timing.tcl --outputs $(RTR_TOP_REPORTS)/placed_timing.rpt -- \
	  $(RTR_TOP_ORFS) run CORNERS=slow ODB=$(RTR_TOP_RESULTS)/3_place.odb \
	  REPORT=$(RTR_TOP_REPORTS)/placed_timing.rpt RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/timing.tcl \
	  RUN_LOG_NAME_STEM=placed_timing

# Trial global route of the placed top, with the horizontal wires across the
# middle of the band
rtr_top-congestion: rtr_top-place
	@$(RTR_TOP_STAGE) trial_route --after place --files $(RTR_TOP_ROOT)/flow/rtr_top/congestion.tcl \
	  --outputs $(RTR_TOP_REPORTS)/band_congestion.rpt -- \
	  $(RTR_TOP_ORFS) run ODB=$(RTR_TOP_RESULTS)/3_place.odb REPORT=$(RTR_TOP_REPORTS)/band_congestion.rpt \
	  RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/congestion.tcl RUN_LOG_NAME_STEM=band_congestion

# The trees and the functional repair first, then hold again in shift mode in a session of its own, with the
# partition's shift arcs from its views
rtr_top-cts: rtr_top-place
	@$(RTR_TOP_STAGE) cts --after place --files $(RTR_TOP_ROOT)/flow/common/shift_hold.tcl \
	  $(RTR_TOP_ROOT)/constraints/rtr_top.shift.sdc --outputs $(RTR_TOP_RESULTS)/4_cts.odb -- bash -c '\
	  $(RTR_TOP_ORFS) do-4_1_cts && \
	  $(RTR_TOP_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift \
	    SHIFT_SDC=$(RTR_TOP_ROOT)/constraints/rtr_top.shift.sdc && \
	  cp $(RTR_TOP_RESULTS)/4_2_cts_shift.odb $(RTR_TOP_RESULTS)/4_cts.odb && \
	  $(RTR_TOP_ORFS) $(RTR_TOP_RESULTS)/4_cts.sdc'

rtr_top-route: rtr_top-cts
	@$(RTR_TOP_STAGE) route --after cts --outputs $(RTR_TOP_RESULTS)/5_route.odb -- \
	  $(RTR_TOP_ORFS) do-route

rtr_top-final: rtr_top-route
	@$(RTR_TOP_STAGE) final --after route --outputs $(RTR_TOP_RESULTS)/6_final.odb $(RTR_TOP_RESULTS)/6_final.gds -- \
	  $(RTR_TOP_ORFS) do-finish do-gds

# ECO on the routed database, as the partition's: the last setup, hold and load misses repaired on the top's own
# extraction, the touched nets routed again, then the flow's own final report and GDS in a variant of their own
RTR_TOP_ECO_RESULTS = $(RTR_TOP_BUILD)/results/ihp-sg13g2/rtr_top/eco
RTR_TOP_ECO_REPORTS = $(RTR_TOP_BUILD)/reports/ihp-sg13g2/rtr_top/eco
# Sign-off's slow corner read the trial top's worst path 0.49 ns later than the flow's extraction, and the grant path
# into u_port2's xp_gnt[0] 0.39 ns later (0.049 against 0.436 ns, rtr_top_final_57 with the partition views that carry
# OCV and input slew), so the top repairs to 0.7 ns on its own extraction
RTR_TOP_ECO_MARGIN = ECO_SETUP_MARGIN=0.7 ECO_SRAM_REACH=150 ECO_FANOUT_SLACK=1.0
RTR_TOP_ECO_ORFS = $(RTR_TOP_ORFS) FLOW_VARIANT=eco $(RTR_TOP_ECO_MARGIN)
# The top's own clk_core registers are brought to the partitions' mean sink arrival on the routed tree, within this
# tolerance at the slow corner (flow/rtr_top/eco_tree.tcl), after its free register groups' trees take sg13g2_buf_4
# (flow/rtr_port/eco_free_tree.tcl)
# The free trees' buffers are made larger again where their loads' clock slew exceeds ECO_TREE_SLEW at the slow corner
RTR_TOP_ECO_TREE = ECO_TREE_TOLERANCE=0.03 ECO_FREE_TREE_MASTER=sg13g2_buf_4 ECO_TREE_SLEW=0.15
# Runs of this many rebuffer cells in a row on a path within the setup margin are taken out (flow/rtr_top/eco_chains.tcl)
RTR_TOP_ECO_CHAIN = ECO_CHAIN_LENGTH=4
# A clock gate's enable net loaded past this (fF, the ECO's extraction, slow corner) gets a buffer beside its driver
# (flow/rtr_top/eco_load.tcl)
RTR_TOP_ECO_GATE = ECO_GATE_ENABLE_FF=100
# Shift-mode hold margin of the top's repair. In release 1.1 the top's sign-off on the partitions' views read the
# shift-mode hold from u_port2's g_xp[1].u_xp.header_word_q[28] to g_dest[1].u_merge.out_data[28] at +0.029 ns
# (fast) after a repair to 0.08 ns, and scripts/flat_timing.py read it at -0.0014 ns: the flat netlist puts the
# partition's read-gate tree against the top's data-gate tree, 0.51 ns later, and reads 0.08 ns less than the
# repair's session
RTR_TOP_SHIFT_HOLD_MARGIN = 0.13
# The hold repair reads the partition's hold views, whose output arcs follow the earliest path (scripts/hold_view.py):
# on the views themselves the top passed shift-mode hold at +0.116 ns where flat timing missed it by 0.064 ns at 23
# partition outputs (runs/full_64)
RTR_TOP_HOLD_VIEWS = ADDITIONAL_SLOW_LIBS=$(RTR_TOP_PORT_VIEWS)/rtr_port_slow_hold.lib \
  ADDITIONAL_FAST_LIBS=$(RTR_TOP_PORT_VIEWS)/rtr_port_fast_hold.lib
RTR_TOP_ECO_COPIES = 1_2_yosys.v 1_2_yosys_units.txt 1_synth.sdc mem.json clock_period.txt scan_chains.txt

rtr_top-eco: rtr_top-final
	@$(RTR_TOP_STAGE) eco --after final --files $(RTR_TOP_ROOT)/flow/rtr_port/eco.tcl \
	  $(RTR_TOP_ROOT)/flow/rtr_port/eco_route.tcl $(RTR_TOP_ROOT)/flow/common/diodes.tcl $(RTR_TOP_ROOT)/flow/rtr_port/eco_extract.tcl \
	  $(RTR_TOP_ROOT)/flow/rtr_port/eco_hold.tcl $(RTR_TOP_ROOT)/flow/rtr_top/eco_load.tcl \
	  $(RTR_TOP_ROOT)/flow/rtr_top/eco_chains.tcl \
	  $(RTR_TOP_ROOT)/flow/rtr_top/eco_tree.tcl $(RTR_TOP_ROOT)/flow/common/clock_schedule.tcl \
	  $(RTR_TOP_ROOT)/flow/common/floorplan.tcl $(RTR_TOP_ROOT)/flow/rtr_port/eco_free_tree.tcl \
	  $(RTR_TOP_ROOT)/constraints/rtr_top.shift.sdc $(RTR_TOP_ROOT)/constraints/rtr_top.func.sdc \
	  $(RTR_TOP_PORT_VIEWS)/rtr_port_slow_hold.lib $(RTR_TOP_PORT_VIEWS)/rtr_port_fast_hold.lib \
	  --set $(RTR_TOP_ECO_MARGIN) $(RTR_TOP_ECO_TREE) $(RTR_TOP_ECO_GATE) $(RTR_TOP_ECO_CHAIN) RTR_TOP_SHIFT_HOLD_MARGIN=$(RTR_TOP_SHIFT_HOLD_MARGIN) \
	  --outputs $(RTR_TOP_ECO_RESULTS)/6_final.odb $(RTR_TOP_ECO_RESULTS)/6_final.gds $(RTR_TOP_ECO_RESULTS)/6_final.spef -- \
	  bash -c 'set -e; rm -rf $(RTR_TOP_ECO_RESULTS); mkdir -p $(RTR_TOP_ECO_RESULTS); \
	  for f in $(RTR_TOP_ECO_COPIES); do cp $(RTR_TOP_RESULTS)/$$f $(RTR_TOP_ECO_RESULTS)/; done; \
	  for ext in odb sdc spef; do cp $(RTR_TOP_RESULTS)/6_final.$$ext $(RTR_TOP_ECO_RESULTS)/eco_in.$$ext; done; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS=slow \
	    $(RTR_TOP_ECO_TREE); \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_load; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/eco_load.tcl RUN_LOG_NAME_STEM=eco_load \
	    ECO_LOAD_SDC=$(RTR_TOP_ROOT)/constraints/rtr_top.func.sdc CORNERS=slow $(RTR_TOP_ECO_GATE) \
	    ECO_LOAD_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_chains; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/eco_chains.tcl RUN_LOG_NAME_STEM=eco_chains \
	    ECO_CHAIN_SDC=$(RTR_TOP_ROOT)/constraints/rtr_top.func.sdc CORNERS=slow $(RTR_TOP_ECO_CHAIN); \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_hold.tcl RUN_LOG_NAME_STEM=eco_shift \
	    ECO_HOLD_SDC=$(RTR_TOP_ROOT)/constraints/rtr_top.shift.sdc ECO_HOLD_LABEL=eco_shift ECO_HOLD_MARGIN=$(RTR_TOP_SHIFT_HOLD_MARGIN) \
	    $(RTR_TOP_HOLD_VIEWS); \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_fast; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_fast \
	    ECO_HOLD_SDC=$(RTR_TOP_ROOT)/constraints/rtr_top.func.sdc ECO_HOLD_LABEL=eco_hold_fast ECO_HOLD_MARGIN=0.1 \
	    CORNERS=fast $(RTR_TOP_HOLD_VIEWS); \
	  cp $(RTR_TOP_ECO_RESULTS)/6_1_fill.sdc $(RTR_TOP_ECO_RESULTS)/6_final.sdc; \
	  $(RTR_TOP_ECO_ORFS) do-6_report do-gds; rm -f $(RTR_TOP_ECO_RESULTS)/eco_in.*'

# Antennas measured on the ECO's GDS (scripts/antenna_strict.py), and each standard cell with a gate over the limit
# given a diode beside it on each input (flow/rtr_port/eco_antenna.tcl), as in the partition's stage of that name;
# the final report and GDS are then written again. A gate inside a partition is listed in the stage's report and
# left. The stage keeps the ECO's own database and GDS (eco_antenna_in.*) and starts from them each time it runs;
# the ECO stage empties the folder.
RTR_TOP_ANTENNA_GATES = $(RTR_TOP_ECO_RESULTS)/antenna_gates.txt
rtr_top-eco-antenna: rtr_top-eco
	@$(RTR_TOP_STAGE) eco_antenna --after eco --files $(RTR_TOP_ROOT)/flow/rtr_port/eco_antenna.tcl \
	  $(RTR_TOP_ROOT)/flow/rtr_port/eco_route.tcl $(RTR_TOP_ROOT)/flow/common/diodes.tcl \
	  $(RTR_TOP_ROOT)/scripts/antenna_strict.py \
	  --outputs $(RTR_TOP_ECO_RESULTS)/6_final.odb $(RTR_TOP_ECO_RESULTS)/6_final.gds $(RTR_TOP_ECO_RESULTS)/6_final.spef -- \
	  bash -c 'set -e; cd $(RTR_TOP_ECO_RESULTS); \
	  if [ -f eco_antenna_in.odb ]; then cp eco_antenna_in.odb 6_1_fill.odb; \
	  else cp 6_1_fill.odb eco_antenna_in.odb; cp 6_final.gds eco_antenna_in.gds; fi; \
	  cd $(RTR_TOP_ROOT); \
	  $(PYTHON) scripts/antenna_strict.py --gds $(RTR_TOP_ECO_RESULTS)/eco_antenna_in.gds --topcell rtr_top \
	    --threads $(RTR_TOP_CORES) --out $(RTR_TOP_ECO_REPORTS)/antenna_eco --gates $(RTR_TOP_ANTENNA_GATES) || test $$? -eq 1; \
	  if [ -s $(RTR_TOP_ANTENNA_GATES) ]; then \
	    $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_port/eco_antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	      ECO_ANTENNA_GATES=$(RTR_TOP_ANTENNA_GATES); \
	  fi; \
	  $(RTR_TOP_ECO_ORFS) do-6_report do-gds'

# Supply pins of cells that the ECO added under dont_touch (flow/rtr_top/eco_supplies.tcl), on the ECO's database
rtr_top-eco-supplies: rtr_top-eco-antenna
	@$(RTR_TOP_STAGE) eco_supplies --after eco_antenna --files $(RTR_TOP_ROOT)/flow/rtr_top/eco_supplies.tcl \
	  --outputs $(RTR_TOP_ECO_RESULTS)/6_final.odb $(RTR_TOP_ECO_RESULTS)/6_final.gds -- bash -c 'set -e; \
	  $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/eco_supplies.tcl RUN_LOG_NAME_STEM=eco_supplies; \
	  $(RTR_TOP_ECO_ORFS) do-gds'

# Routed paths at each corner on the ECO's extraction, with the partition's view of that corner
RTR_TOP_FINAL_TIMING = $(RTR_TOP_ECO_ORFS) run RUN_SCRIPT=$(RTR_TOP_ROOT)/flow/rtr_top/timing.tcl \
  ODB=$(RTR_TOP_ECO_RESULTS)/6_final.odb SPEF=$(RTR_TOP_ECO_RESULTS)/6_final.spef
rtr_top-final-timing: rtr_top-eco-supplies
	@$(RTR_TOP_STAGE) final_timing --after eco_supplies --files $(RTR_TOP_ROOT)/flow/rtr_top/timing.tcl \
	  $(RTR_TOP_ROOT)/flow/common/timing.tcl --outputs $(RTR_TOP_ECO_REPORTS)/final_timing_slow.rpt \
	  $(RTR_TOP_ECO_REPORTS)/final_timing_fast.rpt -- bash -c '\
	  $(RTR_TOP_FINAL_TIMING) CORNERS=slow REPORT=$(RTR_TOP_ECO_REPORTS)/final_timing_slow.rpt RUN_LOG_NAME_STEM=final_timing_slow && \
	  $(RTR_TOP_FINAL_TIMING) CORNERS=fast REPORT=$(RTR_TOP_ECO_REPORTS)/final_timing_fast.rpt RUN_LOG_NAME_STEM=final_timing_fast'

# EARLY PARTITION ABSTRACT
# Until the partition flow writes its views, the partition's own configuration
# is run to placement in our build folder, and its abstract written from
# there. Each corner is written in a session of its own, since a session with
# several gives every view the slow corner's clock-to-output. Note that the
# placed view's clock paths carry the delay of untreed clock nets (up to
# 2.2 ns at the slow corner), which the partition's tree will replace.
RTR_TOP_PORT_WORK = $(RTR_TOP_BUILD)/port
RTR_TOP_PORT_CONFIG = $(RTR_TOP_ROOT)/flow/rtr_port/config.mk
RTR_TOP_PORT_RESULTS = $(RTR_TOP_PORT_WORK)/results/ihp-sg13g2/rtr_port/base
RTR_TOP_PORT_ORFS = $(RTR_TOP_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RTR_TOP_PORT_CONFIG) \
  WORK_HOME=$(RTR_TOP_PORT_WORK) NUM_CORES=$(RTR_TOP_CORES)
RTR_TOP_PORT_STAGE = python3 $(RTR_TOP_ROOT)/scripts/flow_stamp.py --block rtr_port --config $(RTR_TOP_PORT_CONFIG) \
  --work $(RTR_TOP_PORT_WORK) --set NUM_CORES=$(RTR_TOP_CORES) --stage

.PHONY: rtr_top-port-early
rtr_top-port-early:
	@$(RTR_TOP_PORT_STAGE) synth --files $(shell python3 $(RTR_TOP_ROOT)/scripts/rtl_files.py --top rtr_port $(RTR_TOP_ROOT)/rtl) \
	  $(RTR_TOP_ROOT)/constraints/rtr_port.func.sdc --outputs $(RTR_TOP_PORT_RESULTS)/1_synth.odb -- \
	  $(RTR_TOP_PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(RTR_TOP_PORT_STAGE) floorplan --after synth --outputs $(RTR_TOP_PORT_RESULTS)/2_floorplan.odb -- \
	  $(RTR_TOP_PORT_ORFS) do-floorplan
	@$(RTR_TOP_PORT_STAGE) place --after floorplan --outputs $(RTR_TOP_PORT_RESULTS)/3_place.odb -- \
	  $(RTR_TOP_PORT_ORFS) do-place
	@$(RTR_TOP_PORT_STAGE) abstract --after place --outputs $(RTR_TOP_PORT_RESULTS)/rtr_port.lef -- bash -c '\
	  $(RTR_TOP_PORT_ORFS) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract && \
	  $(RTR_TOP_PORT_ORFS) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract && \
	  $(RTR_TOP_PORT_ORFS) ABSTRACT_SOURCE=3_place CORNERS= do-generate_abstract'
