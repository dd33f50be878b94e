# Release 1.2: the 1 GHz grade of the release 1.1 function
#
# The grade builds from the 1.1 sources (the 1.0 sources with eco/*.patch) and
# from grade/*.patch, where its timing needs an RTL change, applied to a copy
# under build/g1ghz/src. It runs the whole flow again in its own build folder,
# with the grade's constraints and with the flow settings of grade/settings.tcl
# over flow/config.tcl. The outline, the ports, their pins and order and the
# supply bumps are the 1.0 ones.

GRADE_DIR := $(BUILD)/g1ghz
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_BENCH := $(addprefix $(GRADE_SRC)/,$(BENCH_FILES))
GRADE_SDC := constraints/func_1ghz.sdc
# the grade's clk period in ns, for the bench runs and the description of the design
GRADE_PERIOD := 1.0
GRADE_SETTINGS := grade/settings.tcl
GRADE_SOURCE_INPUTS := design.json grade/grade.mk $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(GRADE_PATCHES)

# The grade's description of the design: its sources, its constraints, and its
# clock, at which every bench run goes
GRADE_DESCRIPTION := .files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) \
  | .model = $$src + "/" + .model | .clocks[0].period_ns = $(GRADE_PERIOD) | .clocks[0].target_ns = $(GRADE_PERIOD) \
  | .flow.sdc = [$$sdc] | .bench.plusargs |= map(. + " +period_ns=$(GRADE_PERIOD)")

$(GRADE_SRC)/inputs.sha: $(GRADE_SOURCE_INPUTS) FORCE
	$(call stamp,grade sources,$(GRADE_SOURCE_INPUTS))

# The 1.1 sources, then the grade's own patches, which touch rtl/ only: the bench
# of the grade is the 1.1 bench.
$(GRADE_DESIGN): $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model
	mkdir -p $(GRADE_SRC)
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(GRADE_SRC)
	for file in $(ECO_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$file; done
	for file in $(GRADE_PATCHES); do \
	  if grep -E '^\+\+\+ ' $$file | grep -qv '^+++ b/rtl/'; then echo "$$file patches more than rtl/"; exit 1; fi; \
	  patch -s -d $(GRADE_SRC) -p1 < $$file; \
	done
	jq --arg src $(GRADE_SRC) --arg sdc $(GRADE_SDC) '$(GRADE_DESCRIPTION)' design.json > $@.new
	mv $@.new $@

$(GRADE_RTL) $(GRADE_BENCH): $(GRADE_DESIGN)
	test -f $@

# The whole flow of the grade, in its own folder. The layout's scripts read the
# folder, the constraints and the grade's settings from the environment.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) SYNTH_FOR_SPEED=1 RTL_FILES="$(GRADE_RTL)" BENCH_FILES="$(GRADE_BENCH)" \
  FUNC_SDC=$(GRADE_SDC) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  BUILD_DIR=$(abspath $(GRADE_DIR)) SDC_FILE=$(abspath $(GRADE_SDC)) SETTINGS_FILE=$(abspath $(GRADE_SETTINGS))
GRADE_SYNTH := $(GRADE_DIR)/synth/$(TOP).v

.PHONY: grade-sources grade-synth grade-place grade-route grade-final
grade-sources: $(GRADE_DESIGN)

grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_DIR)/synth/cell_report.txt
	grep -E '^(instances|logic cells|flops|macros|LVT|RVT|SLVT)' $(GRADE_DIR)/synth/cell_report.txt
	grep -E '^(worst slack|total negative slack)' $(GRADE_DIR)/synth/results.rpt

# layout stages, each with its database under build/g1ghz/STAGE
.PHONY: grade-floorplan grade-cts grade-views grade-views-cases
grade-floorplan: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_DIR)/floorplan/$(TOP).odb

grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_DIR)/place/$(TOP).odb

grade-cts: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_DIR)/cts/$(TOP).odb

grade-route: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_DIR)/route/$(TOP).odb

grade-final: $(GRADE_DESIGN)
	$(GRADE_MAKE) final

grade-views: $(GRADE_DESIGN)
	$(GRADE_MAKE) views

grade-views-cases: grade-views
	$(GRADE_MAKE) check-views-cases

# Sign-off of the grade and its own checks, as for 1.0 on the grade's layout
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1ghz.toml
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-1ghz
GRADE_CHECKS = $(GRADE_MAKE) BENCH_PERIOD=$(GRADE_PERIOD) CLOCK_SPEF_DIR=$(abspath $(GRADE_SIGNOFF_DIR))/parasitics

# (grade-checks, and grade-clock-tree on the parasitics of the grade's sign-off)
.PHONY: grade-own-checks grade-checks grade-clock-tree grade-function
grade-own-checks:
	failed=0; \
	$(MAKE) --no-print-directory grade-checks || failed=1; \
	$(MAKE) --no-print-directory grade-clock-tree || failed=1; \
	[ $$failed = 0 ]

grade-checks: $(GRADE_DESIGN)
	failed=0; \
	for check in check-memories check-floorplan check-placed check-xprop sim-random-start sim-four-state check-scan; do \
	  $(GRADE_CHECKS) $$check || failed=1; \
	done; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(GRADE_DIR)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	[ $$failed = 0 ]

grade-clock-tree: $(GRADE_DESIGN)
	$(GRADE_CHECKS) check-clock-tree

grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-grade-function

# Failing setup endpoints of the grade's layout, grouped by register family, with
# the slow-corner parasitics of its last sign-off run (GRADE_SPEF to change them)
GRADE_ENDPOINTS_DB ?= $(GRADE_DIR)/final/$(TOP).odb
GRADE_ENDPOINTS_SPEF ?= $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef

.PHONY: grade-endpoints
grade-endpoints:
	mkdir -p $(GRADE_DIR)/checks
	GRADE_DB=$(GRADE_ENDPOINTS_DB) GRADE_SPEF=$(GRADE_ENDPOINTS_SPEF) GRADE_SDC=$(GRADE_SDC) \
	  GRADE_OUT=$(GRADE_DIR)/checks/endpoints.txt GRADE_SLACK_MAX=$(or $(GRADE_SLACK_MAX),0) \
	  timeout $(CHECK_TIMEOUT_S) $(call layout,scripts/grade_endpoints.tcl,$(GRADE_DIR)/checks/endpoints.log) > /dev/null 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/checks/endpoints.log; exit 1; }
	grep '^grade endpoints:' $(GRADE_DIR)/checks/endpoints.log
	if [ -s $(GRADE_DIR)/checks/endpoints.txt ]; then python3 scripts/grade_groups.py $(GRADE_DIR)/checks/endpoints.txt --by end; fi

# read-path and write-path slack of every SRAM of the grade at SS, for the rebank note
.PHONY: grade-macro-paths
grade-macro-paths: $(GRADE_DESIGN)
	MACRO_REPORT_SPEF=$(abspath $(GRADE_SIGNOFF_DIR))/parasitics/SS.spef $(GRADE_MAKE) macro-paths

# the grade's layout for runs/
.PHONY: grade-picture
grade-picture: $(GRADE_DESIGN)
	PICTURE_DEF=$(GRADE_DIR)/final/$(TOP).def PICTURE_FILE=$(GRADE_DIR)/final/$(TOP)_1ghz.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
