HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_PYTHON ?= python3

# HAND-OFF TO THE CHIP
# Views of both levels from the databases that sign-off reads, with MANIFEST.txt. RUN names the run records they
# come from, one per level (RUN="rtr_port_final_53 rtr_top_final_53"). The target fails, and writes FAULTS.txt in
# place of the manifest, when a view is missing, older than its database or not what the database holds.
OUT ?= $(HANDOFF_ROOT)/build/handoff
RUN ?=

.PHONY: handoff

handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py --out $(OUT) $(if $(strip $(RUN)),--run $(RUN))

