# METAL-ONLY SPARE-CELL ECO
# The fix file (FIX=path) is applied to a level's ECO database in the variant spare, and the flow's own final report
# and GDS are made there. The ECO database is never rebuilt here, because a metal-only fix must land on exactly the
# database that was released: a missing one stops the target.
SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SPARE_SCRIPT = $(SPARE_ROOT)/flow/common/eco_spare.tcl
SPARE_FIX = $(abspath $(FIX))
# After the fix, the spare table of the fixed database, with the spares that the fix used (scripts/spare_table.py);
# its level's reach and dense regions come from the level's configuration, as in make checks-spares
SPARE_TABLE = python3 $(SPARE_ROOT)/scripts/spare_table.py
spare_setting = $(shell sed -n 's/^export $(2) = //p' $(SPARE_ROOT)/flow/$(1)/config.mk)
spare_table_after = $(SPARE_TABLE) --layout $(2)/6_final.odb --used $(3)/spare_eco.rpt \
  --reach "$(call spare_setting,$(1),SPARE_REACH)" --dense "$(call spare_setting,$(1),SPARE_DENSE)" \
  --out $(3)/spare_table.json

# HOLD="Metal1 Metal3" routes the fix's nets within those layers and keeps every other wire as it was, so that the
# layers above stay as released (flow/common/eco_hold_route.py)
HOLD ?=
SPARE_HOLD = $(if $(strip $(HOLD)),ECO_SPARE_HOLD_LAYERS="$(strip $(HOLD))")
SPARE_HOLD_SCRIPT = $(SPARE_ROOT)/flow/common/eco_hold_route.py
spare_hold_route = $(if $(strip $(HOLD)),$(1) run RUN_SCRIPT=$(SPARE_HOLD_SCRIPT) RUN_LOG_NAME_STEM=spare_hold_route $(SPARE_HOLD);)

.PHONY: rtr_port-spare-eco rtr_top-spare-eco

# PARTITION
PORT_SPARE_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/rtr_port/spare
PORT_SPARE_ORFS = $(PORT_ORFS) FLOW_VARIANT=spare
PORT_SPARE_REPORTS = $(PORT_WORK)/reports/ihp-sg13g2/rtr_port/spare

rtr_port-spare-eco:
	@test -f "$(FIX)" || { echo "rtr_port-spare-eco: FIX=file names the fix"; exit 1; }
	@test -f $(PORT_ECO_RESULTS)/6_final.odb || { echo "rtr_port-spare-eco: no database in $(PORT_ECO_RESULTS)"; exit 1; }
	@bash -c 'set -e; rm -rf $(PORT_SPARE_RESULTS); mkdir -p $(PORT_SPARE_RESULTS); \
	  for f in $(PORT_ECO_COPIES); do cp $(PORT_ECO_RESULTS)/$$f $(PORT_SPARE_RESULTS)/; done; \
	  for ext in odb sdc; do cp $(PORT_ECO_RESULTS)/6_final.$$ext $(PORT_SPARE_RESULTS)/spare_in.$$ext; done; \
	  $(PORT_SPARE_ORFS) run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=spare_eco ECO_SPARE_FIX=$(SPARE_FIX) $(SPARE_HOLD); \
	  $(call spare_hold_route,$(PORT_SPARE_ORFS)) \
	  cp $(PORT_SPARE_RESULTS)/6_1_fill.sdc $(PORT_SPARE_RESULTS)/6_final.sdc; \
	  $(PORT_SPARE_ORFS) do-6_report do-gds; rm -f $(PORT_SPARE_RESULTS)/spare_in.* $(PORT_SPARE_RESULTS)/spare_patched.*; \
	  $(call spare_table_after,rtr_port,$(PORT_SPARE_RESULTS),$(PORT_SPARE_REPORTS))'

# TOP
# The top's GDS takes the partition's from its views. After a partition fix, PORT_GDS names the fixed partition's
# GDS (the partition's spare variant), since its pins and views stay as they were.
RTR_TOP_SPARE_RESULTS = $(RTR_TOP_BUILD)/results/ihp-sg13g2/rtr_top/spare
RTR_TOP_SPARE_ORFS = $(RTR_TOP_ORFS) FLOW_VARIANT=spare $(if $(PORT_GDS),ADDITIONAL_GDS=$(abspath $(PORT_GDS)))
RTR_TOP_SPARE_REPORTS = $(RTR_TOP_BUILD)/reports/ihp-sg13g2/rtr_top/spare

rtr_top-spare-eco:
	@test -f "$(FIX)" || { echo "rtr_top-spare-eco: FIX=file names the fix"; exit 1; }
	@test -f $(RTR_TOP_ECO_RESULTS)/6_final.odb || \
	  { echo "rtr_top-spare-eco: no database in $(RTR_TOP_ECO_RESULTS)"; exit 1; }
	@test -z "$(PORT_GDS)" || test -f "$(PORT_GDS)" || { echo "rtr_top-spare-eco: no partition GDS $(PORT_GDS)"; exit 1; }
	@bash -c 'set -e; rm -rf $(RTR_TOP_SPARE_RESULTS); mkdir -p $(RTR_TOP_SPARE_RESULTS); \
	  for f in $(RTR_TOP_ECO_COPIES); do cp $(RTR_TOP_ECO_RESULTS)/$$f $(RTR_TOP_SPARE_RESULTS)/; done; \
	  for ext in odb sdc; do cp $(RTR_TOP_ECO_RESULTS)/6_final.$$ext $(RTR_TOP_SPARE_RESULTS)/spare_in.$$ext; done; \
	  $(RTR_TOP_SPARE_ORFS) run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=spare_eco ECO_SPARE_FIX=$(SPARE_FIX) $(SPARE_HOLD); \
	  $(call spare_hold_route,$(RTR_TOP_SPARE_ORFS)) \
	  cp $(RTR_TOP_SPARE_RESULTS)/6_1_fill.sdc $(RTR_TOP_SPARE_RESULTS)/6_final.sdc; \
	  $(RTR_TOP_SPARE_ORFS) do-6_report do-gds; rm -f $(RTR_TOP_SPARE_RESULTS)/spare_in.* $(RTR_TOP_SPARE_RESULTS)/spare_patched.*; \
	  $(call spare_table_after,rtr_top,$(RTR_TOP_SPARE_RESULTS),$(RTR_TOP_SPARE_REPORTS))'
