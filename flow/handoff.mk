HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_PYTHON ?= python3

# HAND-OFF TO THE CHIP
# Views of both levels from the databases that sign-off reads, with MANIFEST.txt and the integration guide. RUN names
# the run records they come from, one per level (RUN="rtr_port_final_53 rtr_top_final_53"). Each level's SDC also
# leaves without the sign-off helper, one file per mode and corner, checked port by port against the original. The
# target fails, and writes FAULTS.txt in place of the manifest, when a view is missing, older than its database or not
# what the database holds, when a stand-alone SDC times a port otherwise, or when the guide names another run.
OUT ?= $(HANDOFF_ROOT)/build/handoff
RUN ?=

.PHONY: handoff doc-schedule doc-integration

handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py --out $(OUT) $(if $(strip $(RUN)),--run $(RUN))

# SKEW SCHEDULE TABLE
# doc/skew_schedule.rst from the schedule and the top's last clock report; RUN names the report's run record
SCHEDULE_LOG ?= $(HANDOFF_ROOT)/build/checks_clock_top.log

doc-schedule:
	@test -n "$(strip $(RUN))" || { echo "doc-schedule: name the clock report's run record, RUN=rtr_top_..."; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/schedule_table.py --log $(SCHEDULE_LOG) --run $(RUN) \
	  --schedule $(HANDOFF_ROOT)/constraints/skew_schedule.csv --out $(HANDOFF_ROOT)/doc/skew_schedule.rst

# INTEGRATION GUIDE TABLES
# doc/integration.rst's tables from one run's databases and reports: sign-off's output, the own checks' logs and the
# top's flat clock report (SCHEDULE_LOG, with its sessions' logs in CLOCK_SESSIONS); RUN names the run record. The
# prose around the tables is left as it stands, and make handoff fails on a guide that names another run.
CLOCK_SESSIONS ?= $(HANDOFF_ROOT)/build/checks/clock_report
INTEGRATION_WORK ?= $(HANDOFF_ROOT)/build/integration_tables

doc-integration:
	@test -n "$(strip $(RUN))" || { echo "doc-integration: name the run record, RUN=release_..."; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/integration_tables.py --run $(RUN) --clock-log $(SCHEDULE_LOG) \
	  --clock-sessions $(CLOCK_SESSIONS) --work $(INTEGRATION_WORK)
