# ============================================================================
# views.mk                   Hand-off views for chip integration
# ============================================================================

# Included by the Makefile, and can be run alone with make -f mk/views.mk.
# make views empties VIEWS and builds every view afresh from FINAL_RESULTS
# whenever the content of the database or of a script or constraint that
# the views are made from has changed, so a view never outlives the
# database that it was written from.

VIEWS_MK      := $(lastword $(MAKEFILE_LIST))

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
WORK_HOME     ?= $(CURDIR)/build/flow
FINAL_RESULTS ?= $(WORK_HOME)/results/asap7/gauja_pfe/base

VIEWS         ?= build/views
VIEWS_WORK    := $(VIEWS)/work
VIEWS_CPUS    ?= 9-10
VIEWS_JOBS    ?= 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

VIEWS_ODB     := $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS     := $(FINAL_RESULTS)/6_final.gds

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MACROS  := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(WORK_HOME)/lib/$(macro).lib)

# The cell libraries in the flavours that the flow places, as at sign-off
views_libs = $(foreach vt,RVT LVT SLVT, \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(VIEWS_MACROS)

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func mbist shift capture

VIEWS_FILES   := $(VIEWS)/gauja_pfe.gds $(VIEWS)/gauja_pfe.v $(VIEWS)/gauja_pfe_lvs.v $(VIEWS)/gauja_pfe.lef \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gauja_pfe_$(corner).lib $(VIEWS)/gauja_pfe_$(corner)_min.lib \
                                                   $(VIEWS)/gauja_pfe_$(corner).spef) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEWS)/gauja_pfe_$(mode).sdc)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# $(call views_openroad,SCRIPT,LOG): one thread on the views' CPUs, with the
# log's tail shown when the tool fails
views_openroad = taskset -c $(VIEWS_CPUS) openroad -threads 1 -exit -no_init -no_splash $(1) > $(2) 2>&1 \
                 || { tail -20 $(2); echo "FAIL views: $(1) failed, see $(2)"; exit 1; }

# $(call views_nonempty,FILE)
views_nonempty = test -s $(1) || { echo "FAIL views: $(1) is missing or empty"; exit 1; }

VIEWS_PYTHON = taskset -c $(VIEWS_CPUS) python3

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-build views-self-test views-commit

# Everything that the views are made from. The views are built again when
# the content of any of these changes or a view is missing, and otherwise
# kept, so that make signoff can follow make views and make views-commit
# without a second build.
VIEWS_INPUTS  := $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_TECH) $(VIEWS_RULES) $(VIEWS_MACROS) \
                 $(call views_libs,SS) $(call views_libs,TT) $(call views_libs,FF) \
                 $(sort $(wildcard flow/views_*.tcl scripts/views_*.py constraints/*.sdc)) \
                 doc/interface.rst signoff/gauja_pfe.bumps.toml $(VIEWS_MK)

# The folder is emptied on a line of its own, because make -n still runs
# every line that calls $(MAKE). The first line writes the inputs' hash
# beside the folder and empties the folder when the hash differs from the
# one that the last build left in it; the second builds into an empty
# folder and keeps the hash.
views:
	@mkdir -p $(dir $(VIEWS)); \
	{ for file in $(VIEWS_INPUTS); do sha256sum "$$file" || exit 1; done; } | sha256sum > $(VIEWS).inputs; \
	if cmp -s $(VIEWS).inputs $(VIEWS)/inputs.sha && $(foreach file,$(VIEWS_FILES),test -s $(file) &&) true; then \
	    echo "views: up to date with $(FINAL_RESULTS), kept"; \
	else echo "views: inputs changed or a view is missing, built afresh"; rm -rf $(VIEWS); fi
	@if [ ! -f $(VIEWS)/inputs.sha ]; then \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j$(VIEWS_JOBS) -f $(VIEWS_MK) views-build \
	        FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) FINAL_RESULTS=$(FINAL_RESULTS) VIEWS=$(VIEWS) && \
	    cp $(VIEWS).inputs $(VIEWS)/inputs.sha && \
	    echo "views: built in $$(( $$(date +%s) - start )) s from $(FINAL_RESULTS)"; \
	fi

views-build: $(VIEWS_FILES)
	$(VIEWS_PYTHON) scripts/views_check.py sdc $(foreach mode,$(VIEWS_MODES),$(VIEWS)/gauja_pfe_$(mode).sdc)
	$(VIEWS_PYTHON) scripts/views_check.py lef $(VIEWS)/gauja_pfe.lef --ports doc/interface.rst \
	    --tech $(VIEWS_TECH) --work $(VIEWS_WORK)
	$(VIEWS_PYTHON) scripts/views_check.py liberty \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gauja_pfe_$(corner).lib $(VIEWS)/gauja_pfe_$(corner)_min.lib) \
	    --work $(VIEWS_WORK)

# Every check of the views on a broken case
views-self-test:
	$(VIEWS_PYTHON) scripts/views_check.py self-test --work $(VIEWS_WORK)

# The committed LEF and Liberty, from the views just built
views-commit:
	@for file in gauja_pfe.lef $(foreach corner,$(VIEWS_CORNERS),gauja_pfe_$(corner).lib gauja_pfe_$(corner)_min.lib); do \
	    $(call views_nonempty,$(VIEWS)/$$file); cp $(VIEWS)/$$file views/$$file; done

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------

$(VIEWS)/gauja_pfe.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call views_nonempty,$@)

$(VIEWS)/gauja_pfe_lvs.v: $(VIEWS)/gauja_pfe.v

$(VIEWS)/gauja_pfe.v: $(VIEWS_ODB) $(call views_libs,TT) flow/views_netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: netlists from $(VIEWS_ODB)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_LIBS="$(call views_libs,TT)" FLOW_HOME=$(FLOW_HOME) \
	VIEWS_NETLIST=$@ VIEWS_LVS_NETLIST=$(VIEWS)/gauja_pfe_lvs.v \
	$(call views_openroad,flow/views_netlist.tcl,$(VIEWS_WORK)/netlist.log)
	$(VIEWS_PYTHON) scripts/views_check.py netlist --plain $@ --lvs $(VIEWS)/gauja_pfe_lvs.v \
	    --physical $(VIEWS_WORK)/physical_only.txt

$(VIEWS)/gauja_pfe.lef: $(VIEWS_ODB) flow/views_lef.tcl scripts/views_lef.py doc/interface.rst signoff/gauja_pfe.bumps.toml
	@mkdir -p $(VIEWS_WORK)
	@echo "views: abstract from $(VIEWS_ODB)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_RAW_LEF=$(VIEWS_WORK)/gauja_pfe.raw.lef VIEWS_LAYERS=$(VIEWS_WORK)/layers.txt \
	VIEWS_PORTS=$(VIEWS_WORK)/design_ports.txt \
	$(call views_openroad,flow/views_lef.tcl,$(VIEWS_WORK)/lef.log)
	$(VIEWS_PYTHON) scripts/views_lef.py --raw $(VIEWS_WORK)/gauja_pfe.raw.lef --layers $(VIEWS_WORK)/layers.txt \
	    --design $(VIEWS_WORK)/design_ports.txt --ports doc/interface.rst --bumps signoff/gauja_pfe.bumps.toml --out $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules hold one extraction corner, so the three files are the
# same extraction under the names of the corners.
$(VIEWS)/gauja_pfe_SS.spef: $(VIEWS_ODB) $(VIEWS_RULES) flow/views_spef.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: extraction of $(VIEWS_ODB)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$@ \
	$(call views_openroad,flow/views_spef.tcl,$(VIEWS_WORK)/spef.log)
	$(call views_nonempty,$@)

$(VIEWS)/gauja_pfe_TT.spef $(VIEWS)/gauja_pfe_FF.spef: $(VIEWS)/gauja_pfe_SS.spef
	cp $< $@

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------

# The model and its minimum model of a corner come from one session. Static
# patterns, because gauja_pfe_%.lib would also match the minimum models.
VIEWS_MODELS     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gauja_pfe_$(corner).lib)
VIEWS_MIN_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gauja_pfe_$(corner)_min.lib)

$(VIEWS_MIN_MODELS): $(VIEWS)/gauja_pfe_%_min.lib: $(VIEWS)/gauja_pfe_%.lib
	$(call views_nonempty,$@)

$(VIEWS_MODELS): $(VIEWS)/gauja_pfe_%.lib: $(VIEWS)/gauja_pfe_%.spef $(VIEWS_ODB) flow/views_liberty.tcl \
                 scripts/views_liberty.py constraints/views.sdc constraints/common.sdc
	@echo "views: timing model and minimum model at $*"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_SPEF=$< \
	$(call views_openroad,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*.log)
	$(VIEWS_PYTHON) scripts/views_check.py drivers $(VIEWS_WORK)/liberty_$*.sdc
	$(VIEWS_PYTHON) scripts/views_liberty.py --raw $(VIEWS_WORK)/gauja_pfe_$*.raw.lib \
	    --power $(VIEWS_WORK)/power_$*.rpt --outline $(VIEWS_WORK)/outline_$*.txt \
	    --outputs $(VIEWS_WORK)/outputs_$*.tsv --corner $* --out $@ --out-min $(VIEWS)/gauja_pfe_$*_min.lib

$(VIEWS)/gauja_pfe_%.sdc: constraints/%.sdc $(VIEWS)/gauja_pfe_SS.spef $(VIEWS_ODB) flow/views_sdc.tcl \
                          constraints/common.sdc
	@echo "views: constraints of mode $*"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$* VIEWS_SPEF=$(VIEWS)/gauja_pfe_SS.spef VIEWS_SDC=$@ \
	VIEWS_LIBS_SS="$(call views_libs,SS)" VIEWS_LIBS_TT="$(call views_libs,TT)" VIEWS_LIBS_FF="$(call views_libs,FF)" \
	$(call views_openroad,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)
	$(call views_nonempty,$@)

# ----------------------------------------------------------------------------
# Timing model against flat timing
# ----------------------------------------------------------------------------

# Each model's port arcs at its corner, late paths through the model and
# early ones through its minimum model, against the final layout with that
# corner's parasitics, within 5 ps or 2%; the corners run side by side on
# the CPUs of VIEWS_CPUS. The self-test breaks one arc of a copy of each
# model and of a minimum model.
VIEWS_CHECK = MODEL_DIR=$(VIEWS) ODB=$(VIEWS_ODB) SPEF_DIR=$(VIEWS) WORK=$(VIEWS)/check \
              CPUS=$(VIEWS_CPUS) CORNERS="$(VIEWS_CORNERS)" FLOW_HOME=$(FLOW_HOME) \
              scripts/check_timing_model.sh

.PHONY: views-check views-check-self-test

views-check:
	@mkdir -p $(VIEWS)/check
	$(VIEWS_CHECK)

views-check-self-test:
	@mkdir -p $(VIEWS)/check
	$(VIEWS_CHECK) --self-test
