# ============================================================================
# ci.mk                      Continuous integration targets
# ============================================================================

.PHONY: ci ci-function ci-early

CI_SIGNOFF := build/signoff

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/gauja_pfe.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_SIGNOFF)/ci_function -j 8

# Constraints and taps of the globally placed database, in every mode
ci-early: ci-flow
	signoff run signoff/gauja_pfe.toml --early $(RESULTS)/3_3_place_gp.odb \
	    --out $(CI_SIGNOFF)/ci_early -j 8

ci: ci-function ci-early
	@echo "CI: function, flow through global placement, floorplan check and early sign-off passed"
