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

# ANTENNA RULE WITH EACH DIODE COUNTED FROM ITS OWN JOIN
# The kit's antenna deck takes a net as protected on every layer once any diffusion joins it, and sign-off's antenna
# check does not see the metal and gates inside the SRAMs and the partitions. scripts/antenna_strict.py runs a copy
# of the kit's deck on each level's GDS in which a diode or driver protects only from the metal that joins it, against
# the kit's ratio of 200. A run takes about half an hour on the partition; the two levels run side by side under -j.
ANTENNA_THREADS = 4
ANTENNA_GDS_rtr_port = $(CHECKS_ROOT)/build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.gds
ANTENNA_GDS_rtr_top = $(CHECKS_ROOT)/build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.gds
.PHONY: checks-antenna checks-antenna-rtr_port checks-antenna-rtr_top checks-wide-space
checks-antenna: checks-antenna-rtr_port checks-antenna-rtr_top
checks-antenna-rtr_port checks-antenna-rtr_top: checks-antenna-%:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_GDS_$*) --topcell $* \
	  --threads $(ANTENNA_THREADS) --out $(CHECKS_OUT)/antenna/$*

# TOPMETAL2 SPACE BESIDE A WIDE LINE
# The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um) as its
# deck writes it reports nothing where the two lines' shapes overlap their own wide part, which they always do, so
# scripts/wide_space.py measures it on the top's GDS. Only the top has TopMetal2.
checks-wide-space:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/wide_space.py --gds $(ANTENNA_GDS_rtr_top) --topcell rtr_top \
	  --out $(CHECKS_OUT)/wide_space/rtr_top.json
