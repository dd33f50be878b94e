# Command lines of synthesis, layout, simulation and equivalence checking
# Included by the top Makefile, which gives BUILD, TOP, RTL_FILES and REWRITE_BYTES.

SYNTH_THREADS ?= 4
# 1 for a speed grade: synthesis searches longer and builds for speed beside the clock
SYNTH_FOR_SPEED ?=
LAYOUT_THREADS ?= 8
CHECK_THREADS ?= 4
PROOF_THREADS ?= 4
PROOF_WALL_S ?= 900

# synthesis
# The run writes into run/, and its results are copied up only where they changed,
# so that a run with the same outcome leaves the later stages alone.
SYNTH_DIR := $(BUILD)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)

define run_synthesis
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_RUN)/sources.txt
	SYNTH_OUT=$(SYNTH_RUN) SYNTH_TOP=$(TOP) SYNTH_SOURCES=$(SYNTH_RUN)/sources.txt \
	SYNTH_SDC=$(FUNC_SDC) MEMORY_LIST=$(BUILD)/setup/memories.tcl \
	REWRITE_BYTES=$(REWRITE_BYTES) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_FOR_SPEED=$(SYNTH_FOR_SPEED) \
	  gatesyn tools/synth.tcl > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_RUN)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|FLOW-042|PROOF-001)\]' $(SYNTH_RUN)/synth.log || true
endef

# layout: $(call layout,SCRIPT,LOG) runs one stage script
layout = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(2) $(1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -n 1)

# Each stage runs flow/STAGE.tcl into build/STAGE/, and flow/stages.mk lists its inputs.
$(BUILD)/%/$(TOP).odb:
	mkdir -p $(@D)
	$(call layout,flow/$*.tcl,$(@D)/$*.log) > /dev/null \
	  || { tail -n 40 $(@D)/$*.log; exit 1; }

# The last stage's script is flow/finish.tcl.
# ECO_SPEF_DIR may name the parasitics of a sign-off run.
$(eco_db):
	mkdir -p $(@D)
	$(call layout,flow/eco.tcl,$(@D)/eco.log) > /dev/null \
	  || { tail -n 40 $(@D)/eco.log; exit 1; }

$(final_db):
	mkdir -p $(@D)
	FINAL_FROM=$(FINAL_FROM) $(call layout,flow/finish.tcl,$(@D)/finish.log) > /dev/null \
	  || { tail -n 40 $(@D)/finish.log; exit 1; }

# layout checks: a name in the SDC that matches nothing stops the run
layout_check = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) --no-guess -log $(2) $(1)

# equivalence of the placed netlist with the RTL
# The checker refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs in inputs/ below it.
PROOF_DIR = $(realpath $(BUILD))/equivalence

define run_reference
	mkdir -p $(PROOF_DIR)/inputs
	gatesyn ref --top $(TOP) $(if $(REWRITE_BYTES),-G REWRITE_BYTES=$(REWRITE_BYTES)) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(PROOF_DIR)/inputs/reference.findings \
	  -o $(PROOF_DIR)/inputs/reference.v $(RTL_FILES) > $(PROOF_DIR)/reference.log 2>&1 \
	  || { tail -n 40 $(PROOF_DIR)/reference.log; exit 1; }
endef

define run_equivalence
	sed -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|' -e 's|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(PROOF_WALL_S)|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
	  tools/equivalence.yaml > $(PROOF_DIR)/job.yaml
	cd $(PROOF_DIR) && { eqcheck --config job.yaml > check.log 2>&1 && status=0 || status=$$?; \
	  tail -n 20 check.log; echo "equivalence exit $$status"; test $$status -eq 0; }
endef

# hand-off views
# Each corner's timing views come from a session of its own, because with a second
# corner loaded the fast model gets the slow clock-to-output.
$(views_dir)/$(TOP).lef $(views_dir)/$(TOP).pins.txt &: $(view_inputs)
	mkdir -p $(@D)
	VIEW_STEP=abstract $(call layout,flow/views.tcl,$(@D)/layout.log) > /dev/null \
	  || { tail -n 40 $(@D)/layout.log; exit 1; }

$(views_dir)/$(TOP)_%.spef: $(view_inputs)
	mkdir -p $(@D)
	VIEW_STEP=parasitics VIEW_CORNER=$* $(call layout,flow/views.tcl,$(@D)/$*_spef.log) > /dev/null \
	  || { tail -n 40 $(@D)/$*_spef.log; exit 1; }

$(foreach mode,$(view_modes),$(views_dir)/$(TOP).$(mode).sdc): $(views_dir)/$(TOP).%.sdc: \
  constraints/%.sdc $(view_inputs) $(views_dir)/$(TOP)_SS.spef
	mkdir -p $(@D)
	VIEW_STEP=constraints VIEW_MODE=$* $(call layout,flow/views.tcl,$(@D)/$*.log) > /dev/null \
	  || { tail -n 40 $(@D)/$*.log; exit 1; }

$(views_dir)/$(TOP)_%.lib: $(view_inputs) $(views_dir)/$(TOP)_%.spef $(views_dir)/$(TOP).func.model.sdc
	mkdir -p $(@D)
	VIEW_STEP=model VIEW_CORNER=$* $(call layout,flow/views.tcl,$(@D)/$*.log) > /dev/null \
	  || { tail -n 40 $(@D)/$*.log; exit 1; }

# read-back of the views, one session for each check in scripts/check_views.tcl
view_check = VIEW_DIE='$(view_die)' laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(1) \
  scripts/check_views.tcl > /dev/null

$(view_checks_dir)/%.log: $(view_check_inputs)
	mkdir -p $(@D)
	VIEW_CHECK=$* $(call view_check,$@.new) || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@

# A broken copy of one view among links to the others
$(view_cases_dir)/%.refused: tests/cases/hand_off_views/%.sed $(view_check_inputs)
	rm -rf $(view_cases_dir)/$*
	mkdir -p $(view_cases_dir)/$*
	ln -s $(abspath $(view_files)) $(view_cases_dir)/$*/
	view=$$(sed -n '1s/^# \([^ :]*\):.*/\1/p' $<); test -n "$$view"; \
	case_dir=$(view_cases_dir)/$*; \
	rm $$case_dir/$$view; \
	sed -f $< $(views_dir)/$$view > $$case_dir/$$view; \
	if cmp -s $(views_dir)/$$view $$case_dir/$$view; then echo "$*: $$view unchanged"; exit 1; fi; \
	if VIEW_CHECK=$(firstword $(subst ., ,$*)) VIEWS_DIR=$$case_dir $(call view_check,$$case_dir/check.log); then \
	  tail -n 20 $$case_dir/check.log; echo "$*: the broken $$view passed"; exit 1; fi; \
	grep -q "^views check: $$view FAIL" $$case_dir/check.log \
	  || { tail -n 20 $$case_dir/check.log; echo "$*: no verdict on $$view"; exit 1; }; \
	grep -A 20 '^views check: .* FAIL' $$case_dir/check.log > $@
