# ============================================================================
# Makefile                   Gauja-PFE build and implementation
# ============================================================================

# The flow's own make runs each stage. A stage is redone when the content of
# its inputs changes, never their dates: each stage keeps a hash of its
# inputs in build/flow/stamps and runs the flow's unconditional do- targets.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
WORK_HOME   ?= $(CURDIR)/build/flow
STAMPS      := $(WORK_HOME)/stamps
RESULTS     := $(WORK_HOME)/results/asap7/gauja_pfe/base
REPORTS     := $(WORK_HOME)/reports/asap7/gauja_pfe/base
LOGS        := $(WORK_HOME)/logs/asap7/gauja_pfe/base

# Eight threads on a fixed set of CPUs, so that runs repeat exactly
NUM_CORES   ?= 8
FLOW_CPUS   ?= 0-7

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
MACROS      := fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS  := $(foreach macro,$(MACROS),$(WORK_HOME)/lib/$(macro).lib)

# ----------------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and
# DFFLQx4 have no scan twin. Synthesis also leaves out SLVT, so that only
# timing repair spends the SLVT share.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# The flow's own make runs its steps one at a time (-j1), because its do-
# targets of one stage have no prerequisites among themselves and would
# race under make -j2 ci.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) RTL_FILES="$(abspath $(RTL_FILES))" \
       $(if $(IFT_ENTRIES),IFT_ENTRIES=$(IFT_ENTRIES))

ORFS_SYNTH = $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_PLACE = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" \
             DIE_AREA="$$(cat $(WORK_HOME)/die_area)" CORE_AREA="$$(cat $(WORK_HOME)/core_area)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILES,TEXT,EARLIER): hash of the files' content, the text and
# the earlier stage's stamp. The stamp file is rewritten only when the hash
# changes, so its date moves only with content.
define stamp
	@mkdir -p $(STAMPS)
	@{ for file in $(1); do sha256sum "$$file"; done; echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

SYNTH_INPUTS     := $(RTL_FILES) constraints/common.sdc constraints/flow.sdc flow/config.mk flow/macro_liberty.tcl
FLOORPLAN_INPUTS := flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    flow/pdn_check.tcl flow/layer_rc.tcl flow/clock_trace.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/clock_trace.tcl
CTS_INPUTS       := flow/cts_macro_clocks.tcl flow/post_cts.tcl flow/tap_clock.tcl flow/tap_hold.tcl flow/report_timing.tcl
ROUTE_INPUTS     := flow/grt_rc.tcl flow/hold_rc.tcl flow/grt_hold.tcl flow/grt_clock_split.tcl flow/clock_trace.tcl
FINAL_INPUTS     :=

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOOLS) $(SYNTH_DONT_USE) $(IFT_ENTRIES),)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(DONT_USE),$(STAMPS)/synth.sha)

$(STAMPS)/gplace.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$(PLACE_INPUTS),,$(STAMPS)/floorplan.sha)

$(STAMPS)/place.sha: $(STAMPS)/gplace.sha FORCE
	$(call stamp,flow/grid_check.tcl flow/report_timing.tcl,,$(STAMPS)/gplace.sha)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(CTS_INPUTS),,$(STAMPS)/place.sha)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$(ROUTE_INPUTS),$(GRT_HOLD_MARGIN),$(STAMPS)/cts.sha)

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$(FINAL_INPUTS),,$(STAMPS)/route.sha)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan gplace place cts route final ci-flow

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gplace:    $(STAMPS)/gplace.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done

$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_liberty.tcl
	tclsh flow/macro_liberty.tcl $< $@

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sha | $(MACRO_LIBS)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -2
	touch $@

# Outline from the synthesized area, then floorplan, macros, taps and grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(STAMPS)/synth.done
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	source $(WORK_HOME)/outline.env && echo "$$DIE_AREA" > $(WORK_HOME)/die_area && echo "$$CORE_AREA" > $(WORK_HOME)/core_area
	$(ORFS_PLACE) clean_floorplan
	$(ORFS_PLACE) do-floorplan
	touch $@

# Global placement with the scan chains stitched
$(STAMPS)/gplace.done: $(STAMPS)/gplace.sha $(STAMPS)/floorplan.done
	$(ORFS_PLACE) clean_place
	$(ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement
$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/gplace.done
	$(ORFS_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(ORFS_PLACE) clean_cts
	$(ORFS_PLACE) do-cts
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=4_timing STAGE_ODB=4_cts.odb TREE_BUILT=1
	touch $@

# Global routing estimates on the layer values of flow/grt_rc.tcl and then
# repairs hold once more on the lower bound of flow/hold_rc.tcl
# (flow/grt_hold.tcl). The hooks are given here rather than in
# flow/config.mk, which is an input of synthesis.
GRT_HOLD_MARGIN := 10

$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	$(ORFS_PLACE) clean_route
	$(ORFS_PLACE) do-route PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_rc.tcl \
	    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_hold.tcl GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/route.done
	$(ORFS_PLACE) do-finish
	$(ORFS_PLACE) do-gds
	touch $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Threshold-voltage swaps chosen against extracted parasitics, applied to
# the routed database, then the flow's final report and GDS, as the variant
# eco. Its database, netlist and GDS are the ones that sign-off reads.
ECO_RESULTS       := $(WORK_HOME)/results/asap7/gauja_pfe/eco
ECO_INPUTS        := flow/eco.tcl flow/eco_apply.tcl flow/cut_rc.tcl flow/final_rc.tcl
ECO_SETUP_MARGIN  := 15
ECO_HOLD_MARGIN   := 10

ORFS_ECO = $(ORFS_PLACE) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
           ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_rc.tcl

.PHONY: eco

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.sha: $(STAMPS)/final.sha FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN),$(STAMPS)/final.sha)

$(STAMPS)/eco.done: $(STAMPS)/eco.sha $(STAMPS)/final.done
	rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/gauja_pfe/eco $(WORK_HOME)/reports/asap7/gauja_pfe/eco
	mkdir -p $(ECO_RESULTS)
	ln -s $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_source.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_source.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply
	cp $(ECO_RESULTS)/5_eco_source.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_eco_source.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Checks and generated views
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-test check-route bumps timing-place chains

# The placed design against the floorplan and scan targets
check-floorplan: $(STAMPS)/gplace.done
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# The same check on copies broken on purpose; each must fail
check-floorplan-test: $(STAMPS)/gplace.done
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan_test \
	    CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SELF_TEST=1

# The routed design, with every buffer in place
check-route: $(STAMPS)/route.done
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=5_check_floorplan \
	    CHECK_ODB=$(RESULTS)/5_route.odb CHECK_BUFFERED=1

timing-place: $(STAMPS)/place.done
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb

# Chain definitions for the tester, from the latest placed or routed database
# of a flow variant (base, or eco for the final database)
CHAIN_STAGE   ?= 3_place.odb
CHAIN_VARIANT ?= base

chains: $(STAMPS)/place.done
	$(ORFS_PLACE) FLOW_VARIANT=$(CHAIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl \
	    RUN_LOG_NAME_STEM=scan_chains STAGE_ODB=$(CHAIN_STAGE) \
	    CHAINS_FILE=$(WORK_HOME)/reports/asap7/gauja_pfe/$(CHAIN_VARIANT)/scan_chains.txt

# Bump map for the sign-off configuration's power.sources, written afresh
# from the floorplan on every call
bumps: $(STAMPS)/floorplan.done
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/bump_map.tcl RUN_LOG_NAME_STEM=2_bump_map \
	    BUMP_MAP=$(CURDIR)/signoff/gauja_pfe.bumps.toml

# CI: the flow through global placement and the floorplan check with its
# own test
ci-flow: check-floorplan check-floorplan-test

# ----------------------------------------------------------------------------
# Other work
# ----------------------------------------------------------------------------

.PHONY: model clean-flow

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(STAMPS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The final database is the ECO's
FINAL_RESULTS       := $(ECO_RESULTS)
FINAL_REPORTS       := $(WORK_HOME)/reports/asap7/gauja_pfe/eco
FINAL_ODB           := $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST       := $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS        := $(FINAL_REPORTS)/scan_chains.txt
FINAL_TESTER_CHAINS := $(FINAL_REPORTS)/scan_chains_tester.txt

include mk/ci.mk
include mk/own_checks.mk
include mk/views.mk

.PHONY: signoff signoff-run

SIGNOFF_OUT ?= build/signoff/gauja_pfe
SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures. The command refuses --record together with --release,
# so a release run follows a record run as a run of its own.
SIGNOFF_FLAGS ?=

# The whole sign-off run on the final layout, every group, mode and corner
signoff-run: $(STAMPS)/eco.done
	taskset -c $(FLOW_CPUS) signoff run signoff/gauja_pfe.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# From a clean checkout: the flow to GDS, the ECO, the chain definitions
# and the hand-off views from the final database, then the sign-off
# command, which compares the committed views with those just built, on
# FLOW_CPUS, and beside it on OWN_CPUS the project's own checks, the timing
# models against flat timing, and their self-tests. Every step runs even
# when an earlier one misses, and the target fails if any did.
signoff: $(STAMPS)/eco.done
	@failed=0; \
	$(MAKE) --no-print-directory chains CHAIN_VARIANT=eco CHAIN_STAGE=6_final.odb || failed=1; \
	$(MAKE) --no-print-directory views VIEWS_CPUS=$(FLOW_CPUS) VIEWS_JOBS=4 || failed=1; \
	$(MAKE) --no-print-directory views-self-test VIEWS_CPUS=$(FLOW_CPUS) || failed=1; \
	$(MAKE) --no-print-directory signoff-run & signoff_pid=$$!; \
	{ own=0; \
	  $(MAKE) --no-print-directory own-checks || own=1; \
	  $(MAKE) --no-print-directory own-checks-self-test || own=1; \
	  $(MAKE) --no-print-directory views-check VIEWS_CPUS=$(OWN_CPUS) || own=1; \
	  $(MAKE) --no-print-directory views-check-self-test VIEWS_CPUS=$(firstword $(subst -, ,$(OWN_CPUS))) || own=1; \
	  exit $$own; } & own_pid=$$!; \
	wait $$signoff_pid || failed=1; \
	wait $$own_pid || failed=1; \
	exit $$failed
