# Release 1.5: the 1.4 function with the port registers of both clock domains
# reset one cycle before the logic behind them, laid out anew
#
# The 1.5 sources are the 1.4 sources (rtl/ with eco/*.patch, lp/*.patch and
# eco14/rtl.patch) with rel15/rtl.patch, and the 1.5 bench is the 1.4 bench
# (tb/ with eco/bench.patch and eco14/bench.patch) with rel15/bench.patch, its
# reset case, and rel15/bench_model.patch, the reset cycles of 1.5 in its
# model. The reset case alone is also applied over the 1.4 sources and bench,
# under build/rel15/base/src, so that it can be seen to fail on 1.4. The whole
# flow runs as for 1.3, in build/rel15.

R15_DIR := $(BUILD)/rel15
R15_SRC := $(R15_DIR)/src
R15_BASE_SRC := $(R15_DIR)/base/src
R15_RTL_PATCHES := $(E14_RTL_PATCH) rel15/rtl.patch
R15_CASE_PATCHES := $(E14_BENCH_PATCH) rel15/bench.patch
R15_BENCH_PATCHES := $(R15_CASE_PATCHES) rel15/bench_model.patch
R15_DESIGN := $(R15_SRC)/design.json
R15_BASE_DESIGN := $(R15_BASE_SRC)/design.json
R15_RTL := $(addprefix $(R15_SRC)/,$(RTL_FILES))
R15_BENCH := $(addprefix $(R15_SRC)/,$(BENCH_FILES))
R15_BASE_RTL := $(addprefix $(R15_BASE_SRC)/,$(RTL_FILES))
R15_BASE_BENCH := $(addprefix $(R15_BASE_SRC)/,$(BENCH_FILES))
R15_SETTINGS := rel15/settings.tcl
# The reset case runs inside the bench run +test=resets, since the description
# holds at most 12 runs, and alone as below.
R15_TESTS := +test=reset_ports +test=resets
R15_SOURCE_INPUTS := design.json rel15/rel15.mk $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(LP_PATCHES) \
  $(R15_RTL_PATCHES) $(R15_BENCH_PATCHES)

$(R15_SRC)/inputs.sha: $(R15_SOURCE_INPUTS) FORCE
	$(call stamp,1.5 sources,$(R15_SOURCE_INPUTS))

$(R15_BASE_SRC)/inputs.sha: $(R15_SOURCE_INPUTS) FORCE
	$(call stamp,1.5 reset case on 1.4 sources,$(R15_SOURCE_INPUTS))

# $(call r15_sources,FOLDER,PATCHES): the 1.3 sources, then the patches named,
# each of which touches rtl/ or tb/ only
define r15_sources
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	mkdir -p $(1)
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(1)
	for file in $(ECO_PATCHES) $(LP_PATCHES); do patch -s -d $(1) -p1 < $$file; done
	for file in $(2); do \
	  if grep -E '^\+\+\+ ' $$file | grep -qv '^+++ b/\(rtl\|tb\)/'; then echo "$$file patches more than rtl/ and tb/"; exit 1; fi; \
	  patch -s -d $(1) -p1 < $$file; \
	done
	jq --arg src $(1) --arg sdc $(LP_SDC) '$(LP_DESCRIPTION)' design.json > $(1)/design.json.new
	mv $(1)/design.json.new $(1)/design.json
endef

$(R15_DESIGN): $(R15_SRC)/inputs.sha
	$(call r15_sources,$(R15_SRC),$(R15_RTL_PATCHES) $(R15_BENCH_PATCHES))

$(R15_BASE_DESIGN): $(R15_BASE_SRC)/inputs.sha
	$(call r15_sources,$(R15_BASE_SRC),$(E14_RTL_PATCH) $(R15_CASE_PATCHES))

$(R15_RTL) $(R15_BENCH): $(R15_DESIGN)
	test -f $@

$(R15_BASE_RTL) $(R15_BASE_BENCH): $(R15_BASE_DESIGN)
	test -f $@

.PHONY: r15-sources
r15-sources: $(R15_DESIGN) $(R15_BASE_DESIGN)

# Function checks of the 1.5 sources, and of the reset case on the 1.4 sources,
# in folders of their own
R15_ON_SOURCES = $(MAKE) --no-print-directory SIM_DIR=$(R15_DIR)/sim CHECKS_DIR=$(R15_DIR)/checks \
  RTL_FILES="$(R15_RTL)" BENCH_FILES="$(R15_BENCH)" BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(R15_DESIGN)
R15_ON_BASE = $(MAKE) --no-print-directory SIM_DIR=$(R15_DIR)/base/sim CHECKS_DIR=$(R15_DIR)/base/checks \
  RTL_FILES="$(R15_BASE_RTL)" BENCH_FILES="$(R15_BASE_BENCH)" BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(R15_BASE_DESIGN)

.PHONY: r15-sim r15-sim-four-state r15-sim-random-start r15-check-xprop r15-cases-on-1.4
r15-sim: $(R15_DESIGN)
	$(R15_ON_SOURCES) sim

r15-sim-four-state: $(R15_DESIGN)
	$(R15_ON_SOURCES) sim-four-state

r15-sim-random-start: $(R15_DESIGN)
	$(R15_ON_SOURCES) sim-random-start

r15-check-xprop: $(R15_DESIGN)
	$(R15_ON_SOURCES) check-xprop

# The reset case must fail on the 1.4 sources in both simulators, alone and in
# its run, with a failed check of the bench: a run that stops before its checks
# counts as no answer.
r15-cases-on-1.4: $(R15_BASE_DESIGN)
	failed=0; \
	for test in $(R15_TESTS); do \
	  name=$$(echo "$$test" | tr -d '+'); \
	  for simulator in sim sim-four-state; do \
	    log=$$([ $$simulator = sim ] && echo $(R15_DIR)/base/sim/$$name.log || echo $(R15_DIR)/base/checks/bench4/$$name.log); \
	    rm -f $$log; \
	    if $(R15_ON_BASE) $$simulator BENCH_TESTS=$$test BENCH4_TESTS=$$test > $(R15_DIR)/base/$$simulator.$$name.out 2>&1; then \
	      echo "case $$test passes on 1.4 in $$simulator"; failed=1; \
	    elif grep -q '^BENCH FAIL' $$log 2> /dev/null; then \
	      echo "case $$test fails on 1.4 in $$simulator, as it must: $$(grep -c '^ERROR\|^%Error\|error' $$log) error lines, first: $$(grep -m 1 -i 'error' $$log)"; \
	    else \
	      echo "case $$test gave no bench verdict on 1.4 in $$simulator (see $(R15_DIR)/base/$$simulator.$$name.out)"; failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed = 0 ]

# The whole flow of 1.5 in its own folder, by the rules of 1.3, with the ECO
# stage after routing: the routed layout's parasitics at the fast corner are
# extracted in a session of their own, and the ECO pads the hold ends that miss
# at that corner alone (flow/eco.tcl).
R15_ECO_SPEF_DIR := $(R15_DIR)/eco/parasitics
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_DIR) SYNTH_FOR_SPEED=$(LP_SYNTH_FOR_SPEED) \
  RTL_FILES="$(R15_RTL)" BENCH_FILES="$(R15_BENCH)" \
  FUNC_SDC=$(LP_SDC) FLOW_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS) $(R15_SETTINGS)" \
  BUILD_DIR=$(abspath $(R15_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(R15_SETTINGS)) \
  FINAL_FROM=eco ECO_SPEF_DIR=$(abspath $(R15_ECO_SPEF_DIR))
R15_PARASITICS_INPUTS := $(R15_DIR)/route/$(TOP).odb flow/config.tcl $(GRADE_SETTINGS) $(LP_SETTINGS) $(R15_SETTINGS) \
  flow/eco_parasitics.tcl

$(R15_ECO_SPEF_DIR)/inputs.sha: $(R15_PARASITICS_INPUTS) FORCE
	$(call stamp,1.5 eco parasitics,$(R15_PARASITICS_INPUTS))

$(R15_ECO_SPEF_DIR)/FF.spef: $(R15_ECO_SPEF_DIR)/inputs.sha
	BUILD_DIR=$(abspath $(R15_DIR)) SETTINGS_FILE=$(abspath $(R15_SETTINGS)) ECO_PARASITICS=$(abspath $@) \
	  $(call layout,flow/eco_parasitics.tcl,$(@D)/parasitics.log) > /dev/null || { tail -n 20 $(@D)/parasitics.log; exit 1; }

.PHONY: r15-synth r15-floorplan r15-place r15-cts r15-route r15-final r15-views r15-views-cases
r15-synth: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/synth/cell_report.txt
	grep -E '^(instances|logic cells|flops|macros|LVT|RVT|SLVT)' $(R15_DIR)/synth/cell_report.txt
	grep -E '^(worst slack|total negative slack)' $(R15_DIR)/synth/results.rpt

r15-floorplan: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/floorplan/$(TOP).odb

r15-place: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/place/$(TOP).odb

r15-cts: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/cts/$(TOP).odb

r15-route: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/route/$(TOP).odb

r15-final: $(R15_DESIGN)
	$(R15_MAKE) $(R15_DIR)/route/$(TOP).odb
	$(MAKE) --no-print-directory $(R15_ECO_SPEF_DIR)/FF.spef
	$(R15_MAKE) final
	grep -E '^(hold|worst slack|tns)|VIOLATED' $(R15_DIR)/eco/eco.log | tail -n 12

r15-views: $(R15_DESIGN)
	$(R15_MAKE) views

r15-views-cases: r15-views
	$(R15_MAKE) check-views-cases

# Sign-off of 1.5 and its own checks, as for 1.3
R15_SIGNOFF_CONFIG := signoff/$(TOP)_rel15.toml
R15_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-rel15
R15_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
R15_CHECKS = $(R15_MAKE) BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(R15_DESIGN) SIM_DIR=$(R15_DIR)/sim \
  CHECKS_DIR=$(R15_DIR)/checks CLOCK_SPEF_DIR=$(abspath $(R15_SIGNOFF_DIR))/parasitics

.PHONY: r15-own-checks r15-checks r15-clock-tree r15-function
r15-own-checks:
	failed=0; \
	$(MAKE) --no-print-directory r15-checks || failed=1; \
	$(MAKE) --no-print-directory r15-clock-tree || failed=1; \
	[ $$failed = 0 ]

r15-checks: $(R15_DESIGN)
	failed=0; \
	for check in check-memories check-floorplan check-placed check-xprop sim-random-start sim-four-state check-scan; do \
	  $(R15_CHECKS) $$check || failed=1; \
	done; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(R15_DIR)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	$(MAKE) --no-print-directory r15-cases-on-1.4 || failed=1; \
	[ $$failed = 0 ]

r15-clock-tree: $(R15_DESIGN)
	$(R15_CHECKS) check-clock-tree

r15-function: $(R15_DESIGN)
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-r15-function

# Layout picture of 1.5
.PHONY: r15-picture r15-macro-paths
r15-picture: $(R15_DESIGN)
	PICTURE_DEF=$(R15_DIR)/final/$(TOP).def PICTURE_FILE=$(R15_DIR)/final/$(TOP)_rel15.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

r15-macro-paths: $(R15_DESIGN)
	MACRO_REPORT_SPEF=$(abspath $(R15_SIGNOFF_DIR))/parasitics/SS.spef $(R15_MAKE) macro-paths
