# Release 1.4: two defects of the 1.1 function fixed on the 1.3 layout with metal
# changes only
#
# The 1.4 sources are the 1.3 sources (rtl/, eco/*.patch, lp/*.patch) with
# eco14/rtl.patch, and the 1.4 bench is the 1.1 bench (tb/, eco/bench.patch)
# with eco14/bench.patch, both applied to a copy under build/eco14/src. The
# bench patch is also applied alone over the 1.3 sources, under
# build/eco14/base/src, so that its cases can be seen to fail on 1.3.

E14_DIR := $(BUILD)/eco14
E14_SRC := $(E14_DIR)/src
E14_BASE_SRC := $(E14_DIR)/base/src
E14_RTL_PATCH := eco14/rtl.patch
E14_BENCH_PATCH := eco14/bench.patch
E14_DESIGN := $(E14_SRC)/design.json
E14_BASE_DESIGN := $(E14_BASE_SRC)/design.json
E14_RTL := $(addprefix $(E14_SRC)/,$(RTL_FILES))
E14_BENCH := $(addprefix $(E14_SRC)/,$(BENCH_FILES))
E14_BASE_RTL := $(addprefix $(E14_BASE_SRC)/,$(RTL_FILES))
E14_BASE_BENCH := $(addprefix $(E14_BASE_SRC)/,$(BENCH_FILES))
# The cases of each defect run inside the bench runs +test=width and
# +test=frames, since the description holds at most 12 runs. Each can also run
# alone, as below, to be seen failing on 1.3.
E14_TESTS := +test=width_collision +test=port_in_frame +test=width +test=frames
E14_SOURCE_INPUTS := design.json eco14/eco14.mk $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(LP_PATCHES) \
  $(E14_RTL_PATCH) $(E14_BENCH_PATCH)

$(E14_SRC)/inputs.sha: $(E14_SOURCE_INPUTS) FORCE
	$(call stamp,1.4 sources,$(E14_SOURCE_INPUTS))

$(E14_BASE_SRC)/inputs.sha: $(E14_SOURCE_INPUTS) FORCE
	$(call stamp,1.4 bench on 1.3 sources,$(E14_SOURCE_INPUTS))

# $(call e14_sources,FOLDER,PATCHES OF 1.4): the 1.3 sources, then the patches
# of 1.4 named; the RTL patch touches rtl/ only and the bench patch tb/ only.
define e14_sources
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	mkdir -p $(1)
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(1)
	for file in $(ECO_PATCHES) $(LP_PATCHES); do patch -s -d $(1) -p1 < $$file; done
	if grep -E '^\+\+\+ ' $(E14_RTL_PATCH) | grep -qv '^+++ b/rtl/'; then echo "$(E14_RTL_PATCH) patches more than rtl/"; exit 1; fi
	if grep -E '^\+\+\+ ' $(E14_BENCH_PATCH) | grep -qv '^+++ b/tb/'; then echo "$(E14_BENCH_PATCH) patches more than tb/"; exit 1; fi
	for file in $(2); do patch -s -d $(1) -p1 < $$file; done
	jq --arg src $(1) --arg sdc $(LP_SDC) '$(LP_DESCRIPTION)' design.json > $(1)/design.json.new
	mv $(1)/design.json.new $(1)/design.json
endef

$(E14_DESIGN): $(E14_SRC)/inputs.sha
	$(call e14_sources,$(E14_SRC),$(E14_RTL_PATCH) $(E14_BENCH_PATCH))

$(E14_BASE_DESIGN): $(E14_BASE_SRC)/inputs.sha
	$(call e14_sources,$(E14_BASE_SRC),$(E14_BENCH_PATCH))

$(E14_RTL) $(E14_BENCH): $(E14_DESIGN)
	test -f $@

$(E14_BASE_RTL) $(E14_BASE_BENCH): $(E14_BASE_DESIGN)
	test -f $@

.PHONY: e14-sources
e14-sources: $(E14_DESIGN) $(E14_BASE_DESIGN)

# Function checks of the 1.4 sources, and of the 1.4 bench on the 1.3 sources,
# in folders of their own
E14_ON_SOURCES = $(MAKE) --no-print-directory SIM_DIR=$(E14_DIR)/sim CHECKS_DIR=$(E14_DIR)/checks \
  RTL_FILES="$(E14_RTL)" BENCH_FILES="$(E14_BENCH)" BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(E14_DESIGN)
E14_ON_BASE = $(MAKE) --no-print-directory SIM_DIR=$(E14_DIR)/base/sim CHECKS_DIR=$(E14_DIR)/base/checks \
  RTL_FILES="$(E14_BASE_RTL)" BENCH_FILES="$(E14_BASE_BENCH)" BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(E14_BASE_DESIGN)

.PHONY: e14-sim e14-sim-four-state e14-sim-random-start e14-check-xprop e14-cases-on-1.3
e14-sim: $(E14_DESIGN)
	$(E14_ON_SOURCES) sim

e14-sim-four-state: $(E14_DESIGN)
	$(E14_ON_SOURCES) sim-four-state

e14-sim-random-start: $(E14_DESIGN)
	$(E14_ON_SOURCES) sim-random-start

e14-check-xprop: $(E14_DESIGN)
	$(E14_ON_SOURCES) check-xprop

# The cases of 1.4 must fail on the 1.3 sources in both simulators, alone and in their runs,
# with a failed check of the bench: a run that stops before its checks counts
# as no answer.
e14-cases-on-1.3: $(E14_BASE_DESIGN)
	failed=0; \
	for test in $(E14_TESTS); do \
	  name=$$(echo "$$test" | tr -d '+'); \
	  for simulator in sim sim-four-state; do \
	    log=$$([ $$simulator = sim ] && echo $(E14_DIR)/base/sim/$$name.log || echo $(E14_DIR)/base/checks/bench4/$$name.log); \
	    rm -f $$log; \
	    if $(E14_ON_BASE) $$simulator BENCH_TESTS=$$test BENCH4_TESTS=$$test > $(E14_DIR)/base/$$simulator.$$name.out 2>&1; then \
	      echo "case $$test passes on 1.3 in $$simulator"; failed=1; \
	    elif grep -q '^BENCH FAIL' $$log 2> /dev/null; then \
	      echo "case $$test fails on 1.3 in $$simulator, as it must: $$(grep -c '^ERROR\|^%Error\|error' $$log) error lines, first: $$(grep -m 1 -i 'error' $$log)"; \
	    else \
	      echo "case $$test gave no bench verdict on 1.3 in $$simulator (see $(E14_DIR)/base/$$simulator.$$name.out)"; failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed = 0 ]

# Synthesis of the 1.4 RTL in its own folder, by the 1.3 rules. Its netlist is
# what the sign-off proves the ECO layout against; the layout itself is not
# built from it.
E14_MAKE = $(MAKE) --no-print-directory BUILD=$(E14_DIR) SYNTH_FOR_SPEED=$(LP_SYNTH_FOR_SPEED) \
  RTL_FILES="$(E14_RTL)" BENCH_FILES="$(E14_BENCH)" \
  FUNC_SDC=$(LP_SDC) FLOW_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS)" \
  BUILD_DIR=$(abspath $(E14_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS))
E14_SYNTH := $(E14_DIR)/synth/$(TOP).v

# The netlist that sign-off proves the layout against: the 1.3 synthesis with
# the fan-in cones of the registers that eco14/rtl.patch changes
# (eco14/registers.txt) taken from the 1.4 synthesis. Against the whole 1.4
# synthesis, whose flat optimisation restructured the CRC cones that it left
# unchanged, sign-off's equivalence check left 32 CRC registers undecided
# (run r22).
E14_CONES := $(E14_DIR)/cones/$(TOP).v
E14_CONES_INPUTS := $(LP_DIR)/synth/$(TOP).v $(E14_SYNTH) eco14/registers.txt scripts/synth_cones.py

$(E14_DIR)/cones/inputs.sha: $(E14_CONES_INPUTS) FORCE
	$(call stamp,1.4 cones,$(E14_CONES_INPUTS))

$(E14_CONES): $(E14_DIR)/cones/inputs.sha
	python3 scripts/synth_cones.py --base $(LP_DIR)/synth/$(TOP).v --patched $(E14_SYNTH) \
	  --registers eco14/registers.txt --out $@.new > $(@D)/synth_cones.log || { cat $(@D)/synth_cones.log; exit 1; }
	mv $@.new $@
	tail -n 1 $(@D)/synth_cones.log

$(LP_DIR)/synth/$(TOP).v:
	$(MAKE) --no-print-directory lp-synth

.PHONY: e14-synth
e14-synth: $(E14_DESIGN)
	$(E14_MAKE) $(E14_DIR)/synth/cell_report.txt
	grep -E '^(instances|logic cells|flops|macros|LVT|RVT|SLVT)' $(E14_DIR)/synth/cell_report.txt
	$(MAKE) --no-print-directory $(E14_CONES)

# The ECO stage on the 1.3 final database
# The start is checked against the signed-off 1.3 DEF first. The stage rewires
# the spares of eco14/eco14.list, routes the touched nets again and writes the
# database, DEF and netlist; the changes against 1.3 are listed after it.
E14_FINAL := $(E14_DIR)/final/$(TOP).odb
E14_START := $(LP_DIR)/final/$(TOP)
E14_LIST := eco14/eco14.list
E14_LAYOUT_INPUTS := $(E14_START).odb $(E14_START).def flow/config.tcl $(GRADE_SETTINGS) $(LP_SETTINGS) \
  flow/eco14.tcl $(E14_LIST) $(LP_SDC) scripts/def_changes.py
E14_START_SUM = $(shell awk '$$2 == "g1ghz_lp/final/$(TOP).def" {print $$1}' $(RELEASED_SUMS))
E14_LAYOUT_ENV = BUILD_DIR=$(abspath $(BUILD)) ECO14_OUT=$(abspath $(E14_DIR))/final SDC_FILE=$(abspath $(LP_SDC)) \
  SETTINGS_FILE=$(abspath $(LP_SETTINGS)) THREADS=$(LAYOUT_THREADS)

$(E14_DIR)/final/inputs.sha: $(E14_LAYOUT_INPUTS) FORCE
	$(call stamp,eco14 LAYOUT_THREADS=$(LAYOUT_THREADS),$(E14_LAYOUT_INPUTS))

$(E14_START).odb $(E14_START).def:
	$(MAKE) --no-print-directory lp-final

$(E14_FINAL): $(E14_DIR)/final/inputs.sha
	test -n "$(E14_START_SUM)" || { echo "no 1.3 DEF sum in $(RELEASED_SUMS)"; exit 1; }
	sum=$$(md5sum < $(E14_START).def | cut -d' ' -f1); \
	  [ "$$sum" = "$(E14_START_SUM)" ] || { echo "the 1.3 DEF is $$sum, not the signed-off $(E14_START_SUM)"; exit 1; }
	rm -rf $(E14_DIR)/views $(@D)/$(TOP).gds $(@D)/$(TOP).def $(@D)/$(TOP).v
	mkdir -p $(@D)
	$(E14_LAYOUT_ENV) $(call layout,flow/eco14.tcl,$(@D)/eco14.log) > /dev/null || { tail -n 40 $(@D)/eco14.log; exit 1; }
	! grep -E '^\[(ERROR|WARNING DRT)' $(@D)/eco14.log
	grep -E '^(eco: [0-9]|spare:|wire: touched)|ANT-000[12]|DRT-0199' $(@D)/eco14.log | tail -n 24
	python3 scripts/def_changes.py $(E14_START).def $(@D)/$(TOP).def --list $(@D)/rewired.txt > $(@D)/changes.txt
	cat $(@D)/changes.txt

# GDS and hand-off views of 1.4, by the rules of 1.0, with the pin order of the
# 1.3 floorplan, which the ECO keeps
E14_ON_LAYOUT = BUILD_DIR=$(abspath $(E14_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
  $(MAKE) --no-print-directory BUILD=$(E14_DIR) FUNC_SDC=$(LP_SDC) FLOW_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS)" \
  -o $(E14_FINAL) view_pins=$(LP_DIR)/floorplan/$(TOP).pins.tcl

.PHONY: e14-final e14-views e14-views-cases
e14-final: $(E14_FINAL)
	$(E14_ON_LAYOUT) $(E14_DIR)/final/$(TOP).gds

e14-views: e14-final
	$(E14_ON_LAYOUT) views

e14-views-cases: e14-views
	$(E14_ON_LAYOUT) check-views-cases

# Sign-off of 1.4 and its own checks
E14_SIGNOFF_CONFIG := signoff/$(TOP)_eco14.toml
E14_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco14
E14_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
E14_LAYOUT_CHECKS = $(MAKE) --no-print-directory BUILD=$(E14_DIR) SIM_DIR=$(E14_DIR)/sim CHECKS_DIR=$(E14_DIR)/checks \
  RTL_FILES="$(E14_RTL)" BENCH_FILES="$(E14_BENCH)" BENCH_PERIOD=$(LP_PERIOD) BENCH_DESIGN=$(E14_DESIGN) \
  FUNC_SDC=$(LP_SDC) FLOW_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS)" \
  BUILD_DIR=$(abspath $(E14_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
  SCAN_NETLIST=$(E14_DIR)/final/$(TOP).v SCAN_CHAINS=$(LP_DIR)/place/scan_chains.txt \
  CLOCK_DB=$(E14_FINAL) CLOCK_SPEF_DIR=$(abspath $(E14_SIGNOFF_DIR))/parasitics

.PHONY: e14-own-checks e14-checks e14-clock-tree e14-function e14-floorplan e14-final-placed
e14-own-checks:
	failed=0; \
	$(MAKE) --no-print-directory e14-checks || failed=1; \
	$(MAKE) --no-print-directory e14-clock-tree || failed=1; \
	[ $$failed = 0 ]

e14-checks: $(E14_DESIGN)
	failed=0; \
	for check in check-memories check-xprop sim-random-start sim-four-state check-scan; do \
	  $(E14_LAYOUT_CHECKS) $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory e14-floorplan || failed=1; \
	$(MAKE) --no-print-directory e14-final-placed || failed=1; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(E14_DIR)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	$(MAKE) --no-print-directory e14-synth-equivalence || failed=1; \
	$(MAKE) --no-print-directory e14-synth-equivalence-bad || failed=1; \
	[ $$failed = 0 ]

e14-clock-tree: $(E14_DESIGN)
	$(E14_LAYOUT_CHECKS) check-clock-tree

e14-function: $(E14_DESIGN)
	signoff run $(E14_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-e14-function

# Sign-off's equivalence check on the variant whose files.synth is the whole 1.4
# synthesis. The check leaves the CRC registers undecided there, which
# signoff/pending holds open with e14-synth-equivalence standing in, so the run
# ends SIGNOFF PARTIAL with equiv failed and pending.
.PHONY: e14-whole-synthesis-equiv
e14-whole-synthesis-equiv: $(E14_FINAL) e14-synth
	signoff run $(E14_SIGNOFF_CONFIG) -D variant=-whole -D netlist=synth --only equiv \
	  --out $(E14_DIR)/signoff-whole-synthesis-equiv

# Floorplan and scan targets on the final DEF, which keeps the 1.3 floorplan
e14-floorplan: $(E14_FINAL)
	CHECK_STAGE=place CHECK_DB=$(E14_DIR)/final/$(TOP).def BUILD_DIR=$(abspath $(E14_DIR)) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The placed check on the final layout: the spares of the ECO list are wired as
# the list says, every other spare is still tied and open, and the spares left
# are counted by region and type.
e14-final-placed: $(E14_FINAL)
	mkdir -p $(E14_DIR)/checks
	CHECK_MODE=func CHECK_DB=$(E14_FINAL) SPARES_USED=$(abspath $(E14_LIST)) BUILD_DIR=$(abspath $(E14_DIR)) \
	  SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
	  $(call layout_check,scripts/check_placed.tcl,$(E14_DIR)/checks/final_placed.log) > /dev/null \
	  || { tail -n 20 $(E14_DIR)/checks/final_placed.log; exit 1; }
	grep -E '^(pass|FAIL|note: spares)' $(E14_DIR)/checks/final_placed.log

# A spare that the ECO list does not name is wired in a copy of the final
# database. The placed check must fail on its spares line, and only there.
E14_SPARES_BAD := $(E14_DIR)/spares_unlisted

.PHONY: e14-spares-bad
e14-spares-bad: $(E14_FINAL)
	rm -rf $(E14_SPARES_BAD)
	mkdir -p $(E14_SPARES_BAD)
	BREAK_IN=$(E14_FINAL) BREAK_OUT=$(E14_SPARES_BAD)/$(TOP).odb \
	  $(call layout_check,tests/cases/spares_unlisted/wire_unlisted.tcl,$(E14_SPARES_BAD)/break.log) > /dev/null \
	  || { tail -n 20 $(E14_SPARES_BAD)/break.log; exit 1; }
	status=0; CHECK_MODE=func CHECK_DB=$(E14_SPARES_BAD)/$(TOP).odb SPARES_USED=$(abspath $(E14_LIST)) \
	  BUILD_DIR=$(abspath $(E14_DIR)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
	  $(call layout_check,scripts/check_placed.tcl,$(E14_SPARES_BAD)/check.log) > /dev/null || status=$$?; \
	grep -E '^(pass|FAIL)' $(E14_SPARES_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "the placed check passes with an unlisted spare wired"; exit 1; fi; \
	grep -q '^FAIL spares.*spare_scaler_1_INVx2_0/A is not tied' $(E14_SPARES_BAD)/check.log || { echo "no failed spares line for the unlisted spare"; exit 1; }; \
	if grep '^FAIL' $(E14_SPARES_BAD)/check.log | grep -qv '^FAIL spares'; then echo "another check failed too"; exit 1; fi

# A copy of the final DEF with one signal wire lifted from M7 to M8 must fail the
# floorplan check's signal layers line, which reads the routed wires.
.PHONY: e14-floorplan-bad
e14-floorplan-bad: $(E14_FINAL)
	mkdir -p $(E14_DIR)/floorplan_bad
	awk '/^NETS/ {nets = 1} nets && !done && /NEW M7 \(/ {sub(/NEW M7 \(/, "NEW M8 ("); done = 1} {print}' \
	  $(E14_DIR)/final/$(TOP).def > $(E14_DIR)/floorplan_bad/$(TOP).def
	! cmp -s $(E14_DIR)/final/$(TOP).def $(E14_DIR)/floorplan_bad/$(TOP).def
	status=0; CHECK_STAGE=place CHECK_DB=$(E14_DIR)/floorplan_bad/$(TOP).def BUILD_DIR=$(abspath $(E14_DIR)) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(E14_DIR)/floorplan_bad/check.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(E14_DIR)/floorplan_bad/check.log; \
	grep -q '^FAIL signal layers: above M7' $(E14_DIR)/floorplan_bad/check.log || { echo "the lifted wire passed"; exit 1; }; \
	if grep '^FAIL' $(E14_DIR)/floorplan_bad/check.log | grep -qv '^FAIL signal layers'; then echo "another check failed too"; exit 1; fi

# Timing through the rewired spares and nets, on the parasitics of the 1.4
# sign-off, one corner a session
.PHONY: e14-paths
e14-paths: $(E14_FINAL)
	mkdir -p $(E14_DIR)/checks
	for run in func,SS func,FF shift,SS shift,FF; do \
	  mode=$${run%,*}; corner=$${run#*,}; log=$(E14_DIR)/checks/rewired_$${mode}_$$corner.log; \
	  REWIRED_MODE=$$mode REWIRED_CORNER=$$corner REWIRED_SPEF=$(E14_SIGNOFF_DIR)/parasitics/$$corner.spef \
	  BUILD_DIR=$(abspath $(BUILD)) SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
	    timeout $(CHECK_TIMEOUT_S) $(call layout,scripts/report_rewired_paths.tcl,$$log) > /dev/null 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  grep -E '^(rewired paths|net |Startpoint|Endpoint)|slack \(' $$log; \
	done

# Layout picture of 1.4: spare clusters in red, the spares that the ECO list
# wires in green
.PHONY: e14-picture
e14-picture: e14-final
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(E14_DIR)/final/$(TOP).gds --def $(E14_DIR)/final/$(TOP).def \
	  --used $(E14_LIST) --out $(E14_DIR)/final/$(TOP)_eco14.png --width 1000

# read-path and write-path slack of every SRAM at SS, for the rebank note
.PHONY: e14-macro-paths
e14-macro-paths: $(E14_FINAL)
	MACRO_REPORT_DB=$(abspath $(E14_FINAL)) MACRO_REPORT_SPEF=$(abspath $(E14_SIGNOFF_DIR))/parasitics/SS.spef \
	  $(MAKE) --no-print-directory BUILD=$(E14_DIR) CHECKS_DIR=$(E14_DIR)/checks BUILD_DIR=$(abspath $(E14_DIR)) \
	  SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) macro-paths

# The 1.4 final netlist proved against the 1.4 RTL, guided by the stages of the
# 1.3 synthesis, from which all but the rewired logic comes. Sign-off's own
# equivalence check proves it against the cone netlist.
E14_PROOF_DIR_LAYOUT = $(realpath $(E14_DIR))/equivalence

.PHONY: e14-layout-equivalence
e14-layout-equivalence: $(E14_FINAL) $(E14_DESIGN)
	rm -rf $(E14_PROOF_DIR_LAYOUT)
	$(MAKE) --no-print-directory PROOF_DIR=$(E14_PROOF_DIR_LAYOUT) RTL_FILES="$(E14_RTL)" \
	  E14_NETLIST=$(E14_DIR)/final/$(TOP).v E14_STAGES=$(LP_DIR)/synth/stages e14-layout-equivalence-run

.PHONY: e14-layout-equivalence-run
e14-layout-equivalence-run:
	$(run_reference)
	tclsh tools/drop_port.tcl scan_out $(E14_NETLIST) $(PROOF_DIR)/inputs/netlist.v
	cp -r $(E14_STAGES) $(PROOF_DIR)/inputs/stages
	$(run_equivalence)
