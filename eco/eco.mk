# Release 1.1: the drain skip as a functional ECO on the 1.0 layout
#
# The 1.0 RTL, bench and model stay as released. Their patched copies are made
# under build/eco11/src, synthesized on their own, and the change is laid onto
# the 1.0 final database by flow/eco11.tcl.

ECO_DIR := $(BUILD)/eco11
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SOURCE_INPUTS := design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)

$(ECO_SRC)/inputs.sha: $(ECO_SOURCE_INPUTS) FORCE
	$(call stamp,eco sources,$(ECO_SOURCE_INPUTS))

# Patched copies of the sources and a design description that names them
$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$file; done
	jq --arg src $(ECO_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .model = $$src + "/" + .model' \
	  design.json > $@.new
	mv $@.new $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_DESIGN)
	test -f $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL in its own build folder
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(ECO_SYNTH)

# Function checks of the patched design, in folders of their own
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco11.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco11
ECO_ON_SOURCES = $(MAKE) --no-print-directory SIM_DIR=$(ECO_DIR)/sim CHECKS_DIR=$(ECO_DIR)/checks \
  RTL_FILES="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)"

.PHONY: eco-sim eco-sim-four-state eco-sim-random-start eco-check-xprop eco-function
eco-sim: $(ECO_DESIGN)
	$(ECO_ON_SOURCES) sim

eco-sim-four-state: $(ECO_DESIGN)
	$(ECO_ON_SOURCES) sim-four-state

eco-sim-random-start: $(ECO_DESIGN)
	$(ECO_ON_SOURCES) sim-random-start

eco-check-xprop: $(ECO_DESIGN)
	$(ECO_ON_SOURCES) check-xprop

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-eco-function

# The ECO on the 1.0 final database
# The plan names the registers whose next state changed and copies their new
# fan-in cones from the patched synthesis, down to nets that 1.0 already has.
ECO_FINAL := $(ECO_DIR)/final/$(TOP).odb
ECO_LAYOUT_INPUTS := $(final_db) $(BUILD)/synth/$(TOP).v $(ECO_SYNTH) scripts/eco_cones.py scripts/eco_removed.py \
  flow/config.tcl flow/eco11.tcl eco/hold_pins.txt eco/exact_cones.txt eco/clock_swaps.txt constraints/func.sdc constraints/shift.sdc

$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $@

$(ECO_DIR)/final/inputs.sha: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,eco11,$(ECO_LAYOUT_INPUTS))

$(ECO_FINAL): $(ECO_DIR)/final/inputs.sha
	rm -rf $(ECO_DIR)/views $(ECO_DIR)/final/$(TOP).gds
	mkdir -p $(ECO_DIR)/plan $(@D)
	python3 scripts/eco_cones.py --base $(BUILD)/synth/$(TOP).v --patched $(ECO_SYNTH) \
	  --final $(BUILD)/final/$(TOP).v --exact eco/exact_cones.txt --plan $(ECO_DIR)/plan/eco11.plan \
	  > $(ECO_DIR)/plan/eco_cones.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/plan/eco_cones.log; exit 1; }
	tail -n 12 $(ECO_DIR)/plan/eco_cones.log
	$(call layout,flow/eco11.tcl,$(@D)/eco11.log) > /dev/null || { tail -n 40 $(@D)/eco11.log; exit 1; }
	grep -E '^(edit|placement|repair|global route|hold)' $(@D)/eco11.log
	python3 scripts/eco_removed.py --start $(BUILD)/final/$(TOP).def --final $(@D)/$(TOP).def \
	  --swaps eco/clock_swaps.txt --out $(@D)/swept.toml

# GDS and hand-off views of 1.1, by the same rules as those of 1.0, with the
# pin order of the 1.0 floorplan, which the ECO keeps
ECO_ON_LAYOUT = BUILD_DIR=$(abspath $(ECO_DIR)) $(MAKE) --no-print-directory BUILD=$(ECO_DIR) -o $(ECO_FINAL) \
  view_pins=$(BUILD)/floorplan/$(TOP).pins.tcl

.PHONY: eco eco-views eco-views-cases
eco: $(ECO_FINAL)
	$(ECO_ON_LAYOUT) $(ECO_DIR)/final/$(TOP).gds

eco-views: eco
	$(ECO_ON_LAYOUT) views

eco-views-cases: eco-views
	$(ECO_ON_LAYOUT) check-views-cases

# Own checks of 1.1: the patched sources, and the scan chains and clock trees
# of the ECO layout
ECO_LAYOUT_CHECKS = $(ECO_ON_SOURCES) SCAN_NETLIST=$(ECO_DIR)/final/$(TOP).v CLOCK_DB=$(ECO_FINAL) \
  CLOCK_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics

# (eco-checks, and eco-clock-tree on the parasitics of the 1.1 sign-off)
.PHONY: eco-own-checks eco-checks eco-clock-tree
eco-own-checks:
	failed=0; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	$(MAKE) --no-print-directory eco-clock-tree || failed=1; \
	[ $$failed = 0 ]

eco-checks:
	failed=0; \
	for check in check-xprop sim-random-start sim-four-state; do \
	  $(ECO_ON_SOURCES) $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory eco-bench-on-release eco-skip-faults || failed=1; \
	$(ECO_LAYOUT_CHECKS) check-scan || failed=1; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(ECO_DIR)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	[ $$failed = 0 ]

eco-clock-tree:
	$(ECO_LAYOUT_CHECKS) check-clock-tree

# Each broken drain skip of tests/cases/drain_skip must fail the late run.
ECO_SKIP_FAULTS := $(basename $(notdir $(wildcard tests/cases/drain_skip/*.patch)))

.PHONY: eco-skip-faults
eco-skip-faults: $(ECO_DESIGN)
	caught=0; \
	for fault in $(ECO_SKIP_FAULTS); do \
	  dir=$(ECO_DIR)/faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  tar -c -C $(ECO_SRC) rtl | tar -x -C $$dir; \
	  patch -s -d $$dir -p1 < tests/cases/drain_skip/$$fault.patch; \
	  if $(MAKE) --no-print-directory SIM_DIR=$$dir/sim RTL_FILES="$(addprefix $$dir/,$(RTL_FILES))" \
	       BENCH_FILES="$(ECO_BENCH)" $$dir/sim/bench > $$dir/build.log 2>&1 \
	     && ! { $$dir/sim/bench +verilator+seed+1 +test=late +period_ns=$(BENCH_PERIOD) > $$dir/late.log 2>&1 \
	            && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/late.log | tail -n 1)" = "BENCH PASS" ] \
	            && ! grep -qE 'BENCH FAIL|%Error' $$dir/late.log; }; then \
	    caught=$$((caught + 1)); echo "caught $$fault: $$(grep -m 1 -E '^ERROR|%Error' $$dir/late.log)"; \
	  else \
	    echo "MISSED $$fault (see $$dir)"; \
	  fi; \
	done; \
	echo "drain skip faults: $$caught of $(words $(ECO_SKIP_FAULTS)) caught"; \
	[ $$caught -eq $(words $(ECO_SKIP_FAULTS)) ] && [ $$caught -gt 0 ]

# Early proof of the edited netlist, before placement, against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_SYNTH)
	test -f $(ECO_DIR)/edit/$(TOP).v
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" PLACED_NETLIST=$(ECO_DIR)/edit/$(TOP).v \
	  -o $(place_db) -o $(ECO_DIR)/synth/done equivalence

# The 1.1 bench on the 1.0 RTL: the drain skip cases of the late run must fail
# there, in both simulators, and every other run must pass.
.PHONY: eco-bench-on-release
eco-bench-on-release: $(ECO_DESIGN)
	mkdir -p $(ECO_DIR)/release_rtl
	! $(MAKE) --no-print-directory SIM_DIR=$(ECO_DIR)/release_rtl/sim BENCH_FILES="$(ECO_BENCH)" sim \
	  > $(ECO_DIR)/release_rtl/sim.log 2>&1
	grep -qx 'bench: 11 passed, 1 failed' $(ECO_DIR)/release_rtl/sim.log
	grep -qx 'FAIL test=late (see $(ECO_DIR)/release_rtl/sim/test=late.log)' $(ECO_DIR)/release_rtl/sim.log
	grep -E '^(NOTE lag|FIGURE lag)' $(ECO_DIR)/release_rtl/sim/test=late.log
	! $(MAKE) --no-print-directory CHECKS_DIR=$(ECO_DIR)/release_rtl/checks BENCH_FILES="$(ECO_BENCH)" \
	  BENCH4_TESTS=+test=late sim-four-state > $(ECO_DIR)/release_rtl/four_state.log 2>&1
	grep -qx 'four-state bench: 0 passed, 1 failed' $(ECO_DIR)/release_rtl/four_state.log
	grep -h -E '^(NOTE lag|FIGURE lag)' $(ECO_DIR)/release_rtl/checks/bench4/*.log
	echo "1.1 bench on the 1.0 RTL: the late run fails in both simulators, and the other eleven pass in the bench simulator"

# Worst setup (SS) and hold (FF) paths through the ECO's new cells, with the
# parasitics of the last sign-off run of 1.1
.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_DIR)/checks
	for run in func,SS func,FF shift,FF; do \
	  mode=$${run%,*}; corner=$${run#*,}; log=$(ECO_DIR)/checks/eco_paths_$${mode}_$$corner.log; \
	  ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef \
	    timeout $(CHECK_TIMEOUT_S) $(call layout,scripts/report_eco_paths.tcl,$$log) > /dev/null 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  grep -E '^(eco paths|Startpoint|Endpoint)|slack \(' $$log; \
	done

# Pictures of 1.1 for runs/: the layout, and a map of the cells that the ECO
# added (red) and removed (blue) over the standing ones (grey)
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)
	PICTURE_DEF=$(ECO_DIR)/final/$(TOP).def PICTURE_FILE=$(ECO_DIR)/final/$(TOP)_eco11.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	python3 scripts/eco_map.py --start $(BUILD)/final/$(TOP).def --final $(ECO_DIR)/final/$(TOP).def \
	  --out $(ECO_DIR)/final/$(TOP)_eco11_map.png
