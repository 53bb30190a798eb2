# CONTINUOUS INTEGRATION
# The landing checks: model and script tests, the bench, its mutants and coverage at both levels, the
# partition through global placement with its checks, the constraints of
# every level against their limits before routing, and the reset domains of the RTL.
CI_OUT = $(BUILD)/ci
CI_SIGNOFF = signoff run -j 4

.PHONY: ci ci-tests ci-bench ci-bench-port ci-bench-top ci-port-early ci-top-early

ci:
	$(MAKE) --no-print-directory -j 5 ci-tests ci-bench-port ci-bench-top ci-port-early ci-top-early checks-gates \
	  checks-reset-domains

ci-tests:
	python3 -m pytest -p no:cacheprovider tests

ci-bench: ci-bench-port ci-bench-top

ci-bench-port:
	$(CI_SIGNOFF) signoff/rtr_port.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rtr_port_bench

ci-bench-top:
	$(CI_SIGNOFF) signoff/rtr_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rtr_top_bench

ci-port-early: ci-flow
	$(CI_SIGNOFF) signoff/rtr_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/rtr_port_early

# The top is placed on the partition's early abstract, made in the top's own build folder. Its spares are counted
# and every register held to its cluster reach on the placed top, as check_placed.py does for the partition.
ci-top-early:
	$(MAKE) --no-print-directory rtr_top-port-early
	$(MAKE) --no-print-directory rtr_top-place
	python3 scripts/spare_table.py --layout $(RTR_TOP_RESULTS)/3_place.odb \
	  --reach "$$(sed -n 's/^export SPARE_REACH = //p' flow/rtr_top/config.mk)" \
	  --dense "$$(sed -n 's/^export SPARE_DENSE = //p' flow/rtr_top/config.mk)" --out $(CI_OUT)/rtr_top_spares.json
	$(CI_SIGNOFF) signoff/rtr_top.toml -D port=$(RTR_TOP_PORT_RESULTS) --early $(RTR_TOP_RESULTS)/3_place.odb \
	  --out $(CI_OUT)/rtr_top_early
