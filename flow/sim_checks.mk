# SIMULATION CHECKS
# Scan shift, four-state reset and idle power on each level's final results.
# Each level is a target of its own, so that make -k reports both levels.
PYTHON ?= python3

.PHONY: checks-scan checks-reset checks-idle-power
.PHONY: checks-scan-rtr_port checks-scan-rtr_top checks-reset-rtr_port checks-reset-rtr_top
.PHONY: checks-idle-power-rtr_port checks-idle-power-rtr_top checks-gates

checks-scan: checks-scan-rtr_port checks-scan-rtr_top

checks-scan-rtr_port:
	$(PYTHON) scripts/scan_shift.py --level rtr_port

checks-scan-rtr_top:
	$(PYTHON) scripts/scan_shift.py --level rtr_top

checks-reset: checks-reset-rtr_port checks-reset-rtr_top

checks-reset-rtr_port:
	$(PYTHON) scripts/reset_xsim.py --level rtr_port

checks-reset-rtr_top:
	$(PYTHON) scripts/reset_xsim.py --level rtr_top

checks-idle-power: checks-idle-power-rtr_port checks-idle-power-rtr_top

checks-idle-power-rtr_port:
	$(PYTHON) scripts/idle_power.py --level rtr_port

checks-idle-power-rtr_top:
	$(PYTHON) scripts/idle_power.py --level rtr_top

# The root gates against the gate monitor in every bench run, on the RTL rather than a level's results
checks-gates:
	$(PYTHON) scripts/gate_check.py
