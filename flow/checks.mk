CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PYTHON ?= python3
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks

# Each timing session runs on 4 threads
CHECKS_THREADS = 4

# OWN CHECKS ON THE ROUTED LEVELS
# The timing checks read the netlists and parasitics that signoff writes, so
# they run after its whole run of each level
.PHONY: checks-flat-timing checks-clock checks-hold checks-utilization checks-spares checks-reset-domains

checks-flat-timing:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/flat_timing

# Each level's report is kept in build/checks_clock_top.log and build/checks_clock_port.log, which the skew schedule
# table and the integration guide's tables read
checks-clock:
	@status=0; \
	for level in rtr_top rtr_port; do \
	  log=$(CHECKS_ROOT)/build/checks_clock_$${level#rtr_}.log; \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/clock_report.py --level $$level --threads $(CHECKS_THREADS) \
	    --out $(CHECKS_OUT)/clock_report > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; \
	exit $$status

# Sign-off's crossing check does not judge reset domains, so the strobes that rst_cfg_n clears at any point of a
# cycle are followed here, on the RTL
checks-reset-domains:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_domains.py --out $(CHECKS_OUT)/reset_domains

checks-hold:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/hold_buffers.py --out $(CHECKS_OUT)/hold_buffers

# The partition's utilization target is 52% within a point, the band that its outline's die-area goal is read as
checks-utilization:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/utilization.py --band rtr_port:51:53 --out $(CHECKS_OUT)/utilization

# Spare table of each routed level, held to the reach of its own config
checks-spares:
	@status=0; \
	for level in rtr_port rtr_top; do \
	  config=$(CHECKS_ROOT)/flow/$$level/config.mk; \
	  reach=$$(sed -n 's/^export SPARE_REACH = //p' $$config); \
	  dense=$$(sed -n 's/^export SPARE_DENSE = //p' $$config); \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/spare_table.py \
	    --layout $(CHECKS_ROOT)/build/$$level/results/ihp-sg13g2/$$level/eco/6_final.odb \
	    --reach "$$reach" --dense "$$dense" --out $(CHECKS_OUT)/spares/$$level.json || status=1; \
	done; \
	exit $$status
