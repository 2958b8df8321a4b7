# ============================================================================
# ci.mk                      Continuous integration targets
# ============================================================================

.PHONY: ci ci-function ci-early bench-rule-off bench-ift24

CI_SIGNOFF := build/signoff

# The function checks run on CPUs of their own beside the flow, which
# takes FLOW_CPUS, so that make -j2 ci keeps both within 15 cores. Both can
# be set from the environment, to run CI beside a flow run.
CI_CPUS ?= 8-14

# Bench, coverage and mutants on the RTL
ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/gauja_pfe.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_SIGNOFF)/ci_function -j 6

# ----------------------------------------------------------------------------
# Reset run with the flit layer's credit rule broken
# ----------------------------------------------------------------------------

# The run must fail on the response data check, because the old beat 0 of a
# tag is passed on as the data of the new read. The bench ends a failed run
# with $finish, so its exit code is 0 and the verdict is read from the log.
BENCH_RULE_OFF               := build/bench_rule_off
BENCH_RULE_OFF_ARGS          ?= +test=reset +flit_rule_off
BENCH_RULE_OFF_MESSAGE       := ^BENCH FAIL: model: ID [0-9]+ address 0x[0-9a-f]+ line [0-9]+ beat [0-9]+: data 0x[0-9a-f]+, expected
BENCH_RULE_OFF_JOBS          ?= 3
BENCH_RULE_OFF_BUILD_TIMEOUT ?= 600
BENCH_RULE_OFF_TIMEOUT       ?= 180

# $(call seconds,START,END): nanosecond stamps to seconds with one decimal
seconds = $$(( ($(2) - $(1)) / 1000000000 )).$$(( ($(2) - $(1)) / 100000000 % 10 ))

# The bench is compiled without optimisation, which cuts the build from
# four minutes to one. The run that must fail still ends within a second,
# and a reset run that passes takes about 80 s, inside the time-out.
bench-rule-off:
	@rm -rf $(BENCH_RULE_OFF); mkdir -p $(BENCH_RULE_OFF); \
	sources=$$(python3 scripts/bench_args.py) && period=$$(python3 scripts/bench_args.py --period) \
	    || { echo "FAIL bench-rule-off: no bench sources from design.json"; exit 1; }; \
	\
	start=$$(date +%s%N); \
	taskset -c $(CI_CPUS) python3 scripts/liberty_models.py $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(BENCH_RULE_OFF)/cells.v > $(BENCH_RULE_OFF)/cells.log 2>&1 \
	    || { cat $(BENCH_RULE_OFF)/cells.log; echo "FAIL bench-rule-off: no kit cell models"; exit 1; }; \
	MAKEFLAGS= timeout $(BENCH_RULE_OFF_BUILD_TIMEOUT) taskset -c $(CI_CPUS) \
	    verilator --binary --timing -Wno-fatal -j $(BENCH_RULE_OFF_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(BENCH_RULE_OFF)/obj -o bench \
	    $$sources $(BENCH_RULE_OFF)/cells.v > $(BENCH_RULE_OFF)/build.log 2>&1 \
	    || { tail -20 $(BENCH_RULE_OFF)/build.log; \
	         echo "FAIL bench-rule-off: the build failed or took over $(BENCH_RULE_OFF_BUILD_TIMEOUT) s"; exit 1; }; \
	built=$$(date +%s%N); \
	\
	status=0; \
	timeout $(BENCH_RULE_OFF_TIMEOUT) taskset -c $(CI_CPUS) $(BENCH_RULE_OFF)/obj/bench $(BENCH_RULE_OFF_ARGS) $$period \
	    > $(BENCH_RULE_OFF)/run.log 2>&1 || status=$$?; \
	ended=$$(date +%s%N); \
	times="build $(call seconds,$$start,$$built) s, run $(call seconds,$$built,$$ended) s"; \
	\
	verdict=$$(grep -m1 -E "^BENCH (PASS|FAIL)" $(BENCH_RULE_OFF)/run.log || true); \
	if [ $$status -eq 124 ]; then \
	    echo "FAIL bench-rule-off: the run took over $(BENCH_RULE_OFF_TIMEOUT) s ($$times)"; exit 1; \
	elif [ $$status -eq 0 ] && [[ $$verdict != "BENCH FAIL"* ]]; then \
	    echo "FAIL bench-rule-off: the run did not fail (\"$${verdict:-no verdict}\", $$times)"; exit 1; \
	elif ! grep -qE '$(BENCH_RULE_OFF_MESSAGE)' $(BENCH_RULE_OFF)/run.log; then \
	    echo "FAIL bench-rule-off: the run failed without the old data (\"$${verdict:-exit $$status}\", $$times)"; exit 1; \
	fi; \
	echo "PASS bench-rule-off: $(BENCH_RULE_OFF_ARGS) failed on old data as it must ($$times)"

# ----------------------------------------------------------------------------
# Bench runs at the smallest table size
# ----------------------------------------------------------------------------

# Sign-off builds the block at its default of 48 in-flight entries. The
# specification allows 24 to 48, and the beats placed next to an
# allocation (Gauja-PFE Verification, section 7.6) depend on the table
# size, so every bench run of design.json is made again at 24 entries.
BENCH_IFT24 := build/bench_ift24

bench-ift24:
	@CPUS=$(CI_CPUS) JOBS=3 FLOW_HOME=$(FLOW_HOME) scripts/bench_ift.sh 24 $(BENCH_IFT24)

# Constraints and taps of the globally placed database, in every mode
ci-early: ci-flow
	taskset -c $(FLOW_CPUS) signoff run signoff/gauja_pfe.toml --early $(RESULTS)/3_3_place_gp.odb \
	    --out $(CI_SIGNOFF)/ci_early -j 8

ci: ci-function ci-early bench-rule-off bench-ift24
	@echo "CI: function, reset run with the credit rule off, bench runs at 24 in-flight entries, flow through global placement, floorplan check and early sign-off passed"
