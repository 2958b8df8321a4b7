# ============================================================================
# ci.mk                      Continuous integration targets
# ============================================================================

.PHONY: ci ci-function ci-early

CI_SIGNOFF := build/signoff

# The function checks run on CPUs of their own beside the flow, which
# takes FLOW_CPUS, so that make -j2 ci keeps both within 15 cores. Both can
# be set from the environment, to run CI beside a flow run.
CI_CPUS ?= 8-14

# Bench, coverage and mutants on the RTL
ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/gauja_pfe.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_SIGNOFF)/ci_function -j 6

# Constraints and taps of the globally placed database, in every mode
ci-early: ci-flow
	taskset -c $(FLOW_CPUS) signoff run signoff/gauja_pfe.toml --early $(RESULTS)/3_3_place_gp.odb \
	    --out $(CI_SIGNOFF)/ci_early -j 8

ci: ci-function ci-early
	@echo "CI: function, flow through global placement, floorplan check and early sign-off passed"
