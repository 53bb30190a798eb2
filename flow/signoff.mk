# SIGN-OFF
# Every level from the sources to GDS, the machine's signoff on each, then our own checks on the routed levels. The
# top's flow reads the partition's views, so it starts in a make of its own once they exist. A failed check does not stop the later ones, and the target fails if any of them did.
# The antenna check with each diode counted from its own join and the TopMetal2 wide-line space cover kit rules that
# sign-off does not show (flow/checks.mk); the two levels' antenna runs go side by side on 4 threads each.
SIGNOFF_OUT = $(BUILD)/signoff
# SIGNOFF_FLAGS="--release --record" for a release: its bars, and the figures into runs/signoff.csv
SIGNOFF_FLAGS =
SIGNOFF_RUN = signoff run -j 8 $(SIGNOFF_FLAGS)

.PHONY: signoff
# The partition's sign-off runs beside the top's flow, and its log is shown once both have ended.
signoff:
	$(MAKE) --no-print-directory rtr_port-eco-timing rtr_port-abstract
	@status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF_RUN) signoff/rtr_port.toml --out $(SIGNOFF_OUT)/rtr_port > $(SIGNOFF_OUT)/rtr_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory rtr_top-final-timing || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_OUT)/rtr_port.log; \
	$(SIGNOFF_RUN) signoff/rtr_top.toml --out $(SIGNOFF_OUT)/rtr_top || status=1; \
	$(MAKE) --no-print-directory -k checks-flat-timing checks-clock checks-hold checks-utilization checks-scan \
	  checks-reset checks-idle-power checks-spares checks-reset-domains checks-wide-space || status=1; \
	$(MAKE) --no-print-directory -k -j 2 checks-antenna || status=1; \
	exit $$status
