FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# The kit's root, where the machine's environment does not give it
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
BUILD = $(CURDIR)/build
PYTHON = python3

# Runs repeat exactly only with a fixed thread count
NUM_CORES = 8

.PHONY: help
help:
	@echo "make rtr_port-synth | -floorplan | -place | -trial-route | -cts | -cts-timing | -route | -final"
	@echo "     rtr_port-final-timing | -abstract"
	@echo "make ci-flow        rtr_port through global placement, with its checks"
	@echo "make handoff        views of both levels for the chip in build/handoff (OUT=..., RUN=...)"
	@echo "make doc-integration RUN=...  the integration guide's tables from that run's databases and reports"

# PORT PARTITION
PORT_CONFIG = $(CURDIR)/flow/rtr_port/config.mk
PORT_WORK = $(BUILD)/rtr_port
PORT_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/rtr_port/base
PORT_REPORTS = $(PORT_WORK)/reports/ihp-sg13g2/rtr_port/base
PORT_RTL = $(shell $(PYTHON) scripts/rtl_files.py --top rtr_port rtl)
PORT_SDC = constraints/rtr_port.func.sdc constraints/rtr_port.shift.sdc
PORT_SCHEDULE = constraints/skew_schedule.csv
# Repair may swap a cell for a wider one, since the channels have room. The kit's same-width rule, which its
# config sets after the block's, left the grant loop's buffer trees at sg13g2_buf_1.
PORT_FOOTPRINT = MATCH_CELL_FOOTPRINT=0
PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PORT_CONFIG) \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(NUM_CORES) $(PORT_FOOTPRINT)
PORT_STAGE = $(PYTHON) scripts/flow_stamp.py --block rtr_port --config $(PORT_CONFIG) --work $(PORT_WORK) \
  --set NUM_CORES=$(NUM_CORES) $(PORT_FOOTPRINT) --stage

.PHONY: rtr_port-synth rtr_port-floorplan rtr_port-gplace rtr_port-place rtr_port-trial-route
.PHONY: rtr_port-cts rtr_port-cts-timing rtr_port-route rtr_port-final rtr_port-final-timing rtr_port-abstract

rtr_port-synth:
	@$(PORT_STAGE) synth --files $(PORT_RTL) $(PORT_SDC) --outputs $(PORT_RESULTS)/1_synth.odb -- \
	  $(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

rtr_port-floorplan: rtr_port-synth
	@$(PORT_STAGE) floorplan --after synth --outputs $(PORT_RESULTS)/2_floorplan.odb -- \
	  $(PORT_ORFS) do-floorplan

rtr_port-gplace: rtr_port-floorplan
	@$(PORT_STAGE) gplace --after floorplan --outputs $(PORT_RESULTS)/3_3_place_gp.odb -- \
	  $(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

rtr_port-place: rtr_port-gplace
	@$(PORT_STAGE) place --after gplace --outputs $(PORT_RESULTS)/3_place.odb -- \
	  $(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(PORT_STAGE) place_timing --after place --files flow/common/timing.tcl $(PORT_SDC) \
	  --outputs $(PORT_REPORTS)/placed_timing.rpt -- \
	  $(PORT_ORFS) run CORNERS=slow ODB=$(PORT_RESULTS)/3_place.odb REPORT=$(PORT_REPORTS)/placed_timing.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=place_timing

rtr_port-trial-route: rtr_port-place
	@$(PORT_STAGE) trial_route --after place --files flow/rtr_port/trial_route.tcl flow/rtr_port/trial_sample.tcl \
	  --outputs $(PORT_REPORTS)/trial_route.rpt -- bash -c '\
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/trial_route.tcl RUN_LOG_NAME_STEM=trial_route && \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/trial_sample.tcl RUN_LOG_NAME_STEM=trial_sample'

# The tree, the skew schedule and the functional repair come first. Hold is then repaired again in shift mode, in a
# session of its own, since scan_clk replaces every functional clock there.
rtr_port-cts: rtr_port-place
	@$(PORT_STAGE) cts --after place --files $(PORT_SDC) $(PORT_SCHEDULE) flow/common/shift_hold.tcl \
	  --outputs $(PORT_RESULTS)/4_cts.odb -- bash -c '\
	  $(PORT_ORFS) do-4_1_cts SKEW_SCHEDULE=$(CURDIR)/$(PORT_SCHEDULE) && \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift \
	    SHIFT_SDC=$(CURDIR)/constraints/rtr_port.shift.sdc && \
	  cp $(PORT_RESULTS)/4_2_cts_shift.odb $(PORT_RESULTS)/4_cts.odb'

# Timing of one database at one corner, from the block's own SDC
PORT_TIMING = $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl SKEW_SCHEDULE=$(CURDIR)/$(PORT_SCHEDULE)

rtr_port-cts-timing: rtr_port-cts
	@$(PORT_STAGE) cts_timing --after cts --files flow/common/timing.tcl flow/common/clock_schedule.tcl \
	  $(PORT_SDC) $(PORT_SCHEDULE) --outputs $(PORT_REPORTS)/cts_timing_slow.rpt $(PORT_REPORTS)/cts_timing_typ.rpt \
	  $(PORT_REPORTS)/cts_timing_fast.rpt -- bash -c '\
	  $(PORT_TIMING) CORNERS=slow ODB=$(PORT_RESULTS)/4_cts.odb REPORT=$(PORT_REPORTS)/cts_timing_slow.rpt \
	    RUN_LOG_NAME_STEM=cts_timing_slow && \
	  $(PORT_TIMING) CORNERS=typ ODB=$(PORT_RESULTS)/4_cts.odb REPORT=$(PORT_REPORTS)/cts_timing_typ.rpt \
	    RUN_LOG_NAME_STEM=cts_timing_typ && \
	  $(PORT_TIMING) CORNERS=fast ODB=$(PORT_RESULTS)/4_cts.odb REPORT=$(PORT_REPORTS)/cts_timing_fast.rpt \
	    RUN_LOG_NAME_STEM=cts_timing_fast'

rtr_port-route: rtr_port-cts-timing
	@$(PORT_STAGE) route --after cts --outputs $(PORT_RESULTS)/5_route.odb -- \
	  $(PORT_ORFS) do-route

rtr_port-final: rtr_port-route
	@$(PORT_STAGE) final --after route --outputs $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.gds -- \
	  $(PORT_ORFS) do-finish do-gds

# Routed timing on the final database's extracted parasitics
rtr_port-final-timing: rtr_port-final
	@$(PORT_STAGE) final_timing --after final --files flow/common/timing.tcl flow/common/clock_schedule.tcl \
	  $(PORT_SDC) $(PORT_SCHEDULE) --outputs $(PORT_REPORTS)/final_timing_slow.rpt \
	  $(PORT_REPORTS)/final_timing_typ.rpt $(PORT_REPORTS)/final_timing_fast.rpt -- bash -c '\
	  $(PORT_TIMING) CORNERS=slow ODB=$(PORT_RESULTS)/6_final.odb SPEF=$(PORT_RESULTS)/6_final.spef \
	    REPORT=$(PORT_REPORTS)/final_timing_slow.rpt RUN_LOG_NAME_STEM=final_timing_slow && \
	  $(PORT_TIMING) CORNERS=typ ODB=$(PORT_RESULTS)/6_final.odb SPEF=$(PORT_RESULTS)/6_final.spef \
	    REPORT=$(PORT_REPORTS)/final_timing_typ.rpt RUN_LOG_NAME_STEM=final_timing_typ && \
	  $(PORT_TIMING) CORNERS=fast ODB=$(PORT_RESULTS)/6_final.odb SPEF=$(PORT_RESULTS)/6_final.spef \
	    REPORT=$(PORT_REPORTS)/final_timing_fast.rpt RUN_LOG_NAME_STEM=final_timing_fast'

# ECO on the routed database: the last setup, hold and load misses repaired on the block's own extraction, the
# touched nets routed again, then the flow's own final report and GDS in a variant of their own
PORT_ECO_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/rtr_port/eco
PORT_ECO_REPORTS = $(PORT_WORK)/reports/ihp-sg13g2/rtr_port/eco
# Sign-off's slow corner reads a long net's delay up to 0.7 ns later than the flow's extraction (0.27 ns on the
# read-gate enable after a first repair to +0.3 ns), and its capacitance 12% higher. 150 um of routed wire is about
# 30 fF, half of an SRAM output's limit.
# The functional hold repair keeps its cells off every net on the worst path to an endpoint within 0.5 ns of a
# setup miss (flow/rtr_port/eco.tcl, setup guard)
PORT_ECO_MARGIN = ECO_SETUP_MARGIN=0.5 ECO_SRAM_REACH=150 ECO_FANOUT_SLACK=1.0 ECO_FUNC_HOLD_GUARD=0.5
PORT_ECO_ORFS = $(PORT_ORFS) FLOW_VARIANT=eco $(PORT_ECO_MARGIN)
# The scheduled sinks are set again on the routed tree to within the clock stage's tolerance (flow/rtr_port/eco_schedule.tcl),
# after the free register groups' trees take sg13g2_buf_4 (flow/rtr_port/eco_free_tree.tcl). Unscheduled sinks more
# than ECO_EARLY_SPREAD before the latest then get a delay cell each (flow/rtr_port/eco_early.tcl)
PORT_ECO_SCHEDULE = ECO_SCHEDULE_TOLERANCE=0.04 ECO_FREE_TREE_MASTER=sg13g2_buf_4 ECO_EARLY_SPREAD=0.46
# The shift-mode hold repair puts no cell on the worst path to an endpoint within ECO_GUARD_SLACK of a functional setup miss
# (flow/rtr_port/eco_guard.tcl): a sg13g2_dlygate4sd3_1 takes 0.73 ns at the slow corner, and sign-off's slow corner
# reads up to 0.3 ns more than this extraction on a long net
PORT_ECO_GUARD = ECO_GUARD_SLACK=1.0
# Shift-mode hold margin of the ECO's repair. Sign-off reads the rx_sym inputs' shift-mode hold 0.11 to 0.17 ns worse
# than the ECO's session (+0.004 ns in runs/rtr_port_final_59 and -0.034 ns in runs/rtr_port_final_60 at a margin
# of 0.08 ns, +0.002 ns in release 1.1 at 0.15 ns): their budget counts from a core-tree register that each analysis
# picks by its own arrivals, and they are captured behind the lane tree's delay cells, whose delay follows the
# extraction. A margin of 0.15 ns for every endpoint put 930 hold cells in the partition and its utilization at
# 53.13% (release 1.1), so the other endpoints keep 0.08 ns and only those 20 inputs are repaired against a minimum
# input delay of 0.18 ns in place of the constraints' 0.3 ns, a margin of 0.2 ns (flow/rtr_port/eco_hold.tcl)
PORT_SHIFT_HOLD_MARGIN = 0.08
PORT_SHIFT_INPUT_HOLD = rx_sym* scan_clk 0.18
# Functional hold at the fast corner is repaired once more on the extraction of the ECO's routed database, as at the
# top. The ECO's own repair times an early sink's new delay cell before it is routed: in release 1.7 it left the SRAM
# data inputs behind g_xp[0]'s A_CLK cell at +0.101 ns, and the routed database read -0.017 ns in the flow's final
# report and -0.037 ns in sign-off.
PORT_FUNC_HOLD_MARGIN = 0.1
# Load repair on the ECO's own extraction, as at the top (flow/rtr_top/eco_load.tcl): every driver loaded past 80% of
# its limit at the slow corner takes the next drive strength. In release 1.7 sign-off read the partition's _20157_,
# a sg13g2_inv_1 on the inverted commit_tag[2], at 325.7 fF against its 300 fF limit, where this extraction reads
# 292.9 fF and the ECO's repair had left it.
PORT_LOAD_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PORT_ECO_COPIES = 1_2_yosys.v 1_synth.sdc mem.json clock_period.txt scan_chains.txt

.PHONY: rtr_port-eco rtr_port-eco-timing
rtr_port-eco: rtr_port-final
	@$(PORT_STAGE) eco --after final --files flow/rtr_port/eco.tcl flow/rtr_port/eco_route.tcl flow/common/diodes.tcl flow/rtr_port/eco_extract.tcl \
	  flow/rtr_port/eco_hold.tcl flow/rtr_port/eco_schedule.tcl flow/rtr_port/eco_guard.tcl flow/common/clock_schedule.tcl \
	  flow/rtr_port/eco_free_tree.tcl flow/rtr_port/eco_early.tcl flow/rtr_top/eco_load.tcl \
	  $(PORT_SCHEDULE) constraints/rtr_port.shift.sdc constraints/rtr_port.func.sdc --set $(PORT_ECO_MARGIN) $(PORT_ECO_SCHEDULE) $(PORT_ECO_GUARD) \
	  PORT_SHIFT_HOLD_MARGIN=$(PORT_SHIFT_HOLD_MARGIN) 'PORT_SHIFT_INPUT_HOLD=$(PORT_SHIFT_INPUT_HOLD)' \
	  PORT_FUNC_HOLD_MARGIN=$(PORT_FUNC_HOLD_MARGIN) \
	  --outputs $(PORT_ECO_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.gds $(PORT_ECO_RESULTS)/6_final.spef -- \
	  bash -c 'set -e; rm -rf $(PORT_ECO_RESULTS); mkdir -p $(PORT_ECO_RESULTS); \
	  for f in $(PORT_ECO_COPIES); do cp $(PORT_RESULTS)/$$f $(PORT_ECO_RESULTS)/; done; \
	  for ext in odb sdc spef; do cp $(PORT_RESULTS)/6_final.$$ext $(PORT_ECO_RESULTS)/eco_in.$$ext; done; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_SKEW_SCHEDULE=$(CURDIR)/$(PORT_SCHEDULE) $(PORT_ECO_SCHEDULE); \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_load; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_top/eco_load.tcl RUN_LOG_NAME_STEM=eco_load \
	    ECO_LOAD_SDC=$(CURDIR)/constraints/rtr_port.func.sdc CORNERS=slow ECO_LOAD_LIBERTY=$(PORT_LOAD_LIBERTY); \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_guard.tcl RUN_LOG_NAME_STEM=eco_guard CORNERS=slow \
	    $(PORT_ECO_GUARD) ECO_GUARD_FILE=$(PORT_ECO_RESULTS)/eco_guard.txt; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_hold.tcl RUN_LOG_NAME_STEM=eco_shift \
	    ECO_HOLD_SDC=$(CURDIR)/constraints/rtr_port.shift.sdc ECO_HOLD_LABEL=eco_shift ECO_HOLD_MARGIN=$(PORT_SHIFT_HOLD_MARGIN) \
	    "ECO_HOLD_INPUT_DELAY=$(PORT_SHIFT_INPUT_HOLD)" ECO_HOLD_GUARD=$(PORT_ECO_RESULTS)/eco_guard.txt; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_fast; \
	  $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_fast \
	    ECO_HOLD_SDC=$(CURDIR)/constraints/rtr_port.func.sdc ECO_HOLD_LABEL=eco_hold_fast \
	    ECO_HOLD_MARGIN=$(PORT_FUNC_HOLD_MARGIN) CORNERS=fast ECO_HOLD_GUARD=$(PORT_ECO_RESULTS)/eco_guard.txt; \
	  cp $(PORT_ECO_RESULTS)/6_1_fill.sdc $(PORT_ECO_RESULTS)/6_final.sdc; \
	  $(PORT_ECO_ORFS) do-6_report do-gds; rm -f $(PORT_ECO_RESULTS)/eco_in.*'

# Antennas measured on the ECO's GDS (scripts/antenna_strict.py), and each standard cell with a gate over the limit
# given a diode beside it on each input (flow/rtr_port/eco_antenna.tcl); the final report and GDS are then written
# again. The stage keeps the ECO's own database and GDS (eco_antenna_in.*) and starts from them each time it runs, so
# it gives the same result however often it runs; the ECO stage empties the folder. The stages after it follow it.
PORT_ANTENNA_GATES = $(PORT_ECO_RESULTS)/antenna_gates.txt
.PHONY: rtr_port-eco-antenna
rtr_port-eco-antenna: rtr_port-eco
	@$(PORT_STAGE) eco_antenna --after eco --files flow/rtr_port/eco_antenna.tcl flow/rtr_port/eco_route.tcl \
	  flow/common/diodes.tcl scripts/antenna_strict.py \
	  --outputs $(PORT_ECO_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.gds $(PORT_ECO_RESULTS)/6_final.spef -- \
	  bash -c 'set -e; cd $(PORT_ECO_RESULTS); \
	  if [ -f eco_antenna_in.odb ]; then cp eco_antenna_in.odb 6_1_fill.odb; \
	  else cp 6_1_fill.odb eco_antenna_in.odb; cp 6_final.gds eco_antenna_in.gds; fi; \
	  cd $(CURDIR); \
	  $(PYTHON) scripts/antenna_strict.py --gds $(PORT_ECO_RESULTS)/eco_antenna_in.gds --topcell rtr_port \
	    --threads $(NUM_CORES) --out $(PORT_ECO_REPORTS)/antenna_eco --gates $(PORT_ANTENNA_GATES) || test $$? -eq 1; \
	  if [ -s $(PORT_ANTENNA_GATES) ]; then \
	    $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/eco_antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	      ECO_ANTENNA_GATES=$(PORT_ANTENNA_GATES); \
	  fi; \
	  $(PORT_ECO_ORFS) do-6_report do-gds'

PORT_ECO_TIMING = $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl SKEW_SCHEDULE=$(CURDIR)/$(PORT_SCHEDULE) \
  ODB=$(PORT_ECO_RESULTS)/6_final.odb SPEF=$(PORT_ECO_RESULTS)/6_final.spef
rtr_port-eco-timing: rtr_port-eco-antenna
	@$(PORT_STAGE) eco_timing --after eco_antenna --files flow/common/timing.tcl flow/common/clock_schedule.tcl \
	  $(PORT_SDC) $(PORT_SCHEDULE) --outputs $(PORT_ECO_REPORTS)/final_timing_slow.rpt \
	  $(PORT_ECO_REPORTS)/final_timing_typ.rpt $(PORT_ECO_REPORTS)/final_timing_fast.rpt -- bash -c '\
	  $(PORT_ECO_TIMING) CORNERS=slow REPORT=$(PORT_ECO_REPORTS)/final_timing_slow.rpt RUN_LOG_NAME_STEM=final_timing_slow && \
	  $(PORT_ECO_TIMING) CORNERS=typ REPORT=$(PORT_ECO_REPORTS)/final_timing_typ.rpt RUN_LOG_NAME_STEM=final_timing_typ && \
	  $(PORT_ECO_TIMING) CORNERS=fast REPORT=$(PORT_ECO_REPORTS)/final_timing_fast.rpt RUN_LOG_NAME_STEM=final_timing_fast'

# Views for the top from the ECO's database: one session a corner and a mode, since a session with several corners
# gives every view the slow corner's clock-to-output. flow/rtr_port/abstract.tcl leaves the SDC's driving cells out
# of the views, and measures each setup and hold check again with the derates and over a row of input slews, which
# scripts/view_checks.py writes into the view as tables. A corner's shift session follows its functional one, whose
# insertion file it adds its scan_clk lines to, and scripts/merge_liberty.py then adds the shift model's scan_clk arcs
# to each corner's functional model. scripts/hold_view.py then writes each corner's hold view, the same model with
# every output's clock arcs moved to the earliest path, which the top's hold repair reads.
PORT_ABSTRACT = $(PORT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rtr_port/abstract.tcl \
  ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef
rtr_port-abstract: rtr_port-eco-antenna
	@$(PORT_STAGE) abstract --after eco_antenna --files flow/rtr_port/abstract.tcl flow/rtr_port/view_checks.tcl \
	  flow/common/clock_schedule.tcl constraints/rtr_port.shift.sdc scripts/merge_liberty.py scripts/view_checks.py \
	  scripts/hold_view.py --outputs $(PORT_ECO_RESULTS)/rtr_port.lef \
	  $(foreach corner,slow typ fast,$(addprefix $(PORT_ECO_RESULTS)/rtr_port_,$(corner).lib func_$(corner).lib \
	    shift_$(corner).lib insertion_$(corner).txt $(corner)_hold.lib)) -- bash -c 'set -e; \
	  for corner in fast typ slow; do \
	    $(PORT_ABSTRACT) ABSTRACT_MODE=func ABSTRACT_SDC=$(PORT_ECO_RESULTS)/6_final.sdc CORNERS=$$corner \
	      RUN_LOG_NAME_STEM=abstract_func_$$corner; \
	    $(PORT_ABSTRACT) ABSTRACT_MODE=shift ABSTRACT_SDC=$(CURDIR)/constraints/rtr_port.shift.sdc CORNERS=$$corner \
	      RUN_LOG_NAME_STEM=abstract_shift_$$corner; \
	    for mode in func shift; do \
	      $(PYTHON) scripts/view_checks.py --lib $(PORT_ECO_RESULTS)/rtr_port_$${mode}_$$corner.lib \
	        --checks $(PORT_ECO_RESULTS)/rtr_port_$${mode}_$${corner}_checks.tsv; \
	    done; \
	  done; \
	  for corner in fast typ slow; do \
	    $(PYTHON) scripts/merge_liberty.py --func $(PORT_ECO_RESULTS)/rtr_port_func_$$corner.lib \
	      --shift $(PORT_ECO_RESULTS)/rtr_port_shift_$$corner.lib --output $(PORT_ECO_RESULTS)/rtr_port_$$corner.lib; \
	    $(PYTHON) scripts/hold_view.py --lib $(PORT_ECO_RESULTS)/rtr_port_$$corner.lib \
	      --tables $(PORT_ECO_RESULTS)/rtr_port_func_$${corner}_outputs.tsv $(PORT_ECO_RESULTS)/rtr_port_shift_$${corner}_outputs.tsv \
	      --output $(PORT_ECO_RESULTS)/rtr_port_$${corner}_hold.lib; \
	  done'

# CONTINUOUS INTEGRATION
.PHONY: ci-flow
ci-flow: rtr_port-gplace
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.py RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/rtr_port.func.sdc \
	  CHECK_REPORT=$(PORT_REPORTS)/ci_checks.rpt

-include flow/rtr_top/rtr_top.mk
include flow/common/eco_spare.mk

-include flow/checks.mk
-include flow/sim_checks.mk
-include flow/handoff.mk
include flow/ci.mk
include flow/signoff.mk
