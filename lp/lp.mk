# Release 1.3: the 1 GHz grade on a low-power base with spare cells
#
# 1.3 builds from the 1.1 sources (the 1.0 sources with eco/*.patch) and from
# lp/*.patch, its power changes to rtl/, applied to a copy under
# build/g1ghz_lp/src. The whole flow runs again in its own build folder, with the
# 1 GHz grade's constraints and with the settings of lp/settings.tcl over
# flow/config.tcl. The outline, the ports, their pins and order and the supply
# bumps are the 1.0 ones.

LP_DIR := $(BUILD)/g1ghz_lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_DESIGN := $(LP_SRC)/design.json
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_BENCH := $(addprefix $(LP_SRC)/,$(BENCH_FILES))
LP_SDC := constraints/func_1ghz.sdc
LP_PERIOD := 1.0
LP_SETTINGS := lp/settings.tcl
LP_SOURCE_INPUTS := design.json lp/lp.mk $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(LP_PATCHES)

# The description of the design: its sources, its constraints, and its clock,
# at which every bench run goes
LP_DESCRIPTION := .files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) \
  | .model = $$src + "/" + .model | .clocks[0].period_ns = $(LP_PERIOD) | .clocks[0].target_ns = $(LP_PERIOD) \
  | .flow.sdc = [$$sdc] | .bench.plusargs |= map(. + " +period_ns=$(LP_PERIOD)")

$(LP_SRC)/inputs.sha: $(LP_SOURCE_INPUTS) FORCE
	$(call stamp,low-power sources,$(LP_SOURCE_INPUTS))

# The 1.1 sources, then the patches of 1.3, which touch rtl/ only: its bench is
# the 1.1 bench.
$(LP_DESIGN): $(LP_SRC)/inputs.sha
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model
	mkdir -p $(LP_SRC)
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(LP_SRC)
	for file in $(ECO_PATCHES); do patch -s -d $(LP_SRC) -p1 < $$file; done
	for file in $(LP_PATCHES); do \
	  if grep -E '^\+\+\+ ' $$file | grep -qv '^+++ b/rtl/'; then echo "$$file patches more than rtl/"; exit 1; fi; \
	  patch -s -d $(LP_SRC) -p1 < $$file; \
	done
	jq --arg src $(LP_SRC) --arg sdc $(LP_SDC) '$(LP_DESCRIPTION)' design.json > $@.new
	mv $@.new $@

$(LP_RTL) $(LP_BENCH): $(LP_DESIGN)
	test -f $@

# The whole flow of 1.3, in its own folder. The layout's scripts read the folder,
# the constraints and the settings from the environment.
LP_SYNTH_FOR_SPEED ?= 1
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) SYNTH_FOR_SPEED=$(LP_SYNTH_FOR_SPEED) \
  RTL_FILES="$(LP_RTL)" BENCH_FILES="$(LP_BENCH)" \
  FUNC_SDC=$(LP_SDC) FLOW_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS)" \
  BUILD_DIR=$(abspath $(LP_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS))
LP_SYNTH := $(LP_DIR)/synth/$(TOP).v

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-cts lp-route lp-final lp-views lp-views-cases
lp-sources: $(LP_DESIGN)

lp-synth: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/synth/cell_report.txt
	grep -E '^(instances|logic cells|flops|macros|LVT|RVT|SLVT)' $(LP_DIR)/synth/cell_report.txt
	grep -E '^(worst slack|total negative slack)' $(LP_DIR)/synth/results.rpt

lp-floorplan: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/floorplan/$(TOP).odb

lp-place: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/place/$(TOP).odb

lp-cts: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/cts/$(TOP).odb

lp-route: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/route/$(TOP).odb

lp-final: $(LP_DESIGN)
	$(LP_MAKE) final

lp-views: $(LP_DESIGN)
	$(LP_MAKE) views

lp-views-cases: lp-views
	$(LP_MAKE) check-views-cases

# Sign-off of 1.3 and its own checks, as for the 1 GHz grade
LP_SIGNOFF_CONFIG := signoff/$(TOP)_1ghz_lp.toml
LP_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-1ghz-lp
LP_CHECKS = $(LP_MAKE) BENCH_PERIOD=$(LP_PERIOD) CLOCK_SPEF_DIR=$(abspath $(LP_SIGNOFF_DIR))/parasitics

.PHONY: lp-own-checks lp-checks lp-clock-tree lp-function
lp-own-checks:
	failed=0; \
	$(MAKE) --no-print-directory lp-checks || failed=1; \
	$(MAKE) --no-print-directory lp-clock-tree || failed=1; \
	[ $$failed = 0 ]

lp-checks: $(LP_DESIGN)
	failed=0; \
	for check in check-memories check-floorplan check-placed check-xprop sim-random-start sim-four-state check-scan; do \
	  $(LP_CHECKS) $$check || failed=1; \
	done; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(LP_DIR)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	$(MAKE) --no-print-directory lp-final-placed || failed=1; \
	[ $$failed = 0 ]

lp-clock-tree: $(LP_DESIGN)
	$(LP_CHECKS) check-clock-tree

lp-function: $(LP_DESIGN)
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-lp-function

# Failing setup endpoints of the layout, grouped by register family
LP_ENDPOINTS_DB ?= $(LP_DIR)/final/$(TOP).odb
LP_ENDPOINTS_SPEF ?= $(LP_SIGNOFF_DIR)/parasitics/SS.spef

.PHONY: lp-endpoints lp-macro-paths lp-picture
lp-endpoints:
	mkdir -p $(LP_DIR)/checks
	GRADE_DB=$(LP_ENDPOINTS_DB) GRADE_SPEF=$(LP_ENDPOINTS_SPEF) GRADE_SDC=$(LP_SDC) \
	  GRADE_OUT=$(LP_DIR)/checks/endpoints.txt GRADE_SLACK_MAX=$(or $(GRADE_SLACK_MAX),0) \
	  timeout $(CHECK_TIMEOUT_S) $(call layout,scripts/grade_endpoints.tcl,$(LP_DIR)/checks/endpoints.log) > /dev/null 2>&1 \
	  || { tail -n 20 $(LP_DIR)/checks/endpoints.log; exit 1; }
	grep '^grade endpoints:' $(LP_DIR)/checks/endpoints.log
	if [ -s $(LP_DIR)/checks/endpoints.txt ]; then python3 scripts/grade_groups.py $(LP_DIR)/checks/endpoints.txt --by end; fi

# read-path and write-path slack of every SRAM at SS, for the rebank note
lp-macro-paths: $(LP_DESIGN)
	MACRO_REPORT_SPEF=$(abspath $(LP_SIGNOFF_DIR))/parasitics/SS.spef $(LP_MAKE) macro-paths

lp-picture: $(LP_DESIGN)
	PICTURE_DEF=$(LP_DIR)/final/$(TOP).def PICTURE_FILE=$(LP_DIR)/final/$(TOP)_1ghz_lp.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# Function checks of the 1.3 sources, in folders of their own
LP_ON_SOURCES = $(MAKE) --no-print-directory SIM_DIR=$(LP_DIR)/sim CHECKS_DIR=$(LP_DIR)/checks \
  RTL_FILES="$(LP_RTL)" BENCH_FILES="$(LP_BENCH)" BENCH_PERIOD=$(LP_PERIOD)

.PHONY: lp-sim lp-sim-four-state lp-sim-random-start lp-check-xprop
lp-sim: $(LP_DESIGN)
	$(LP_ON_SOURCES) sim

lp-sim-four-state: $(LP_DESIGN)
	$(LP_ON_SOURCES) sim-four-state

lp-sim-random-start: $(LP_DESIGN)
	$(LP_ON_SOURCES) sim-random-start

lp-check-xprop: $(LP_DESIGN)
	$(LP_ON_SOURCES) check-xprop

-include lp/checks.mk
