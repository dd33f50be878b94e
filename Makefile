# Tahoua-RPE build: memory release, synthesis, layout, checks and sign-off

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP := tahoua_rpe
BUILD := build
REWRITE_BYTES ?= 64
export FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

RTL_FILES := $(shell jq -r '.files[]' design.json)
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
BENCH_TIMESCALE := $(shell jq -r '.bench.timescale' design.json)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
SIGNOFF_CONFIG := signoff/$(TOP).toml
# The functional constraints; a speed grade names its own.
FUNC_SDC ?= constraints/func.sdc

.PHONY: all setup synth sim ci signoff clean FORCE
all: synth final views

# The patches of the 1.1 and 1.4 sources, on which the later releases build.
# The ECOs that laid 1.1 and 1.4 onto earlier layouts (eco/eco.mk,
# eco14/eco14.mk and their scripts) are no longer part of the build; they run
# at commit 190dd57 (README, section Releases built by earlier commits).
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
E14_RTL_PATCH := eco14/rtl.patch
E14_BENCH_PATCH := eco14/bench.patch

include flow/stages.mk
include tools/tools.mk
include tools/checks.mk
include grade/grade.mk
include lp/lp.mk
include lp/activity.mk
include tools/lp_proof.mk
include rel15/rel15.mk

# A stage runs again only when the content of its inputs changes. Its stamp holds
# a hash of them and is rewritten only when that hash differs, so make sees an
# unchanged stamp as old.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# memory release
SETUP_INPUTS := design.json flow/setup.tcl $(RTL_FILES) \
  $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef $(LIB_DIR)/fakeram*.lib $(PLATFORM_DIR)/verilog/fakeram*)

$(BUILD)/setup/inputs.sha: $(SETUP_INPUTS) FORCE
	$(call stamp,setup,$(SETUP_INPUTS))

$(BUILD)/setup/memories.tcl: $(BUILD)/setup/inputs.sha
	tclsh flow/setup.tcl design.json $(BUILD)/setup

setup: $(BUILD)/setup/memories.tcl

# synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
  $(BUILD)/setup/memories.tcl

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) REWRITE_BYTES=$(REWRITE_BYTES)$(if $(SYNTH_FOR_SPEED), SYNTH_FOR_SPEED=$(SYNTH_FOR_SPEED)),$(SYNTH_INPUTS))

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	$(run_synthesis)
	for file in $(TOP).v results.rpt timing.rpt cells.rpt; do \
	  cmp -s $(SYNTH_RUN)/$$file $(SYNTH_DIR)/$$file || cp $(SYNTH_RUN)/$$file $(SYNTH_DIR)/$$file; \
	done
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_RUN)/stages $(SYNTH_DIR)/stages
	touch $@

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/done
	test -f $@

$(BUILD)/synth/cell_report.txt: $(BUILD)/synth/$(TOP).v scripts/cell_report.tcl
	tclsh scripts/cell_report.tcl $< > $@

synth: $(BUILD)/synth/cell_report.txt
	grep -E '^(instances|logic cells|flops|macros|LVT|RVT|SLVT)' $<
	grep -E '^(worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt

# simulation of the bench on the RTL
SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
# BENCH_DESIGN names the description whose bench runs are run, BENCH_TESTS a few of them.
BENCH_DESIGN ?= design.json
BENCH_TESTS ?=
SIM_INPUTS := design.json $(RTL_FILES) $(BENCH_FILES) scripts/sim_models.tcl

$(SIM_DIR)/inputs.sha: $(SIM_INPUTS) FORCE
	$(call stamp,sim,$(SIM_INPUTS))

$(SIM_DIR)/bench: $(SIM_DIR)/inputs.sha
	rm -rf $(SIM_DIR)/obj $(SIM_DIR)/models
	tclsh scripts/sim_models.tcl $(PLATFORM_DIR) $(SIM_DIR)/models $(RTL_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --timescale $(BENCH_TIMESCALE) \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -o bench \
	  $(SIM_DIR)/models/*.v $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }
	cp $(SIM_DIR)/obj/bench $@

sim: $(SIM_DIR)/bench
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  if $(SIM_DIR)/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/$$name.log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|%Error' $(SIM_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (see $(SIM_DIR)/$$name.log)"; \
	  fi; \
	done < <(if [ -n "$(BENCH_TESTS)" ]; then printf '%s\n' $(BENCH_TESTS); else jq -r '.bench.plusargs[]' $(BENCH_DESIGN); fi); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# reset run from random start states
# Every variable, memories included, starts random. The assertions stay on and must
# stay quiet through the random state before the first reset.
RANDOM_START_SEEDS ?= 1 2 3 4 5 6

.PHONY: sim-random-start
sim-random-start: $(SIM_DIR)/bench
	passed=0; failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(SIM_DIR)/random_start_$$seed.log; \
	  if $(SIM_DIR)/bench +verilator+rand+reset+2 +verilator+seed+$$seed +test=resets +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed (see $$log)"; \
	  fi; \
	done; \
	echo "random start: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# static drop split of the last sign-off run, along the worst path of each rail
.PHONY: ir-split
ir-split:
	python3 scripts/ir_split.py --signoff $(BUILD)/signoff/$(TOP) --def $(BUILD)/final/$(TOP).def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --out $(BUILD)/signoff/ir_split.txt

# equivalence of the placed netlist with the RTL
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
PLACED_DEF := $(BUILD)/place/$(TOP).def

$(PLACED_NETLIST) $(PLACED_DEF): $(place_db)
	test -f $@

PROOF_LIBS := $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x64.lib

.PHONY: equivalence
equivalence: $(PLACED_NETLIST) $(BUILD)/synth/$(TOP).v
	rm -rf $(PROOF_DIR)
	$(run_reference)
	tclsh tools/drop_port.tcl scan_out $(PLACED_NETLIST) $(PROOF_DIR)/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(PROOF_DIR)/inputs/stages
	$(run_equivalence)

# own checks
.PHONY: check-memories check-cells check-placed
check-memories:
	tclsh scripts/check_memories.tcl $(BUILD)

check-cells: $(PLACED_NETLIST)
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(PLACED_NETLIST)

check-placed: $(place_db)
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(place_db) \
	    $(call layout_check,scripts/check_placed.tcl,$(BUILD)/place/check_$$mode.log) > /dev/null \
	    || { tail -n 20 $(BUILD)/place/check_$$mode.log; exit 1; }; \
	  grep -E '^(pass|FAIL|note)' $(BUILD)/place/check_$$mode.log; \
	done

# continuous integration
# The function checks of 1.0, of the 1 GHz grade's sources, of 1.3's and of 1.5's
# run beside the flow to placement. Once placement fails, the
# steps that read it are counted as failed without running.
CI_DIR := $(BUILD)/ci
CI_STEPS := place check-placed equivalence early check-floorplan check-cells
CI_ALONE := check-memories sim-four-state lp-sim lp-sim-four-state register-activity-cases \
  r15-sim r15-sim-four-state r15-cases-on-1.4 power-windows power-windows-bad

.PHONY: function early
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/signoff-early

ci: $(GRADE_DESIGN) $(LP_DESIGN) $(R15_DESIGN) $(R15_BASE_DESIGN)
	mkdir -p $(CI_DIR)
	passed=0; failed=0; \
	report() { \
	  if [ "$$2" = 0 ]; then passed=$$((passed + 1)); echo "pass $$1"; \
	  else failed=$$((failed + 1)); echo "FAIL $$1"; tail -n 30 $(CI_DIR)/$$1.log; fi; \
	}; \
	( $(MAKE) --no-print-directory function > $(CI_DIR)/function.log 2>&1 ) & function_job=$$!; \
	( $(MAKE) --no-print-directory grade-function > $(CI_DIR)/grade-function.log 2>&1 ) & grade_function_job=$$!; \
	( $(MAKE) --no-print-directory lp-function > $(CI_DIR)/lp-function.log 2>&1 ) & lp_function_job=$$!; \
	( $(MAKE) --no-print-directory r15-function > $(CI_DIR)/r15-function.log 2>&1 ) & r15_function_job=$$!; \
	placed=1; \
	for step in $(CI_STEPS); do \
	  if [ $$placed = 0 ]; then echo "not run, placement failed" > $(CI_DIR)/$$step.log; report $$step 1; continue; fi; \
	  status=0; $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1 || status=$$?; \
	  if [ $$step = place ] && [ $$status != 0 ]; then placed=0; fi; \
	  report $$step $$status; \
	done; \
	for step in $(CI_ALONE); do \
	  status=0; $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1 || status=$$?; \
	  report $$step $$status; \
	done; \
	status=0; wait $$function_job || status=$$?; \
	report function $$status; \
	status=0; wait $$grade_function_job || status=$$?; \
	report grade-function $$status; \
	status=0; wait $$lp_function_job || status=$$?; \
	report lp-function $$status; \
	status=0; wait $$r15_function_job || status=$$?; \
	report r15-function $$status; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# sign-off: every level from a clean checkout to GDS, then the command and our own checks
# Every release that the build lays out (1.0, 1.2, 1.3 and 1.5) is built, and
# the final DEF and synthesized netlist of each signed-off one are compared byte for byte with the sums in
# signoff/released.md5. Then the newest release and 1.0 are judged, the newest
# first so that its verdict comes earliest, and signoff-all judges every
# release instead. Only one sign-off runs at a time, since a sign-off of this
# design takes most of the machine's memory (two side by side ran it out).
# Each release's own checks run beside its sign-off. Every step runs even after
# one fails, and the target fails at the end. The peak memory and time of the
# builds, the comparison, each sign-off and the whole run are in
# build/signoff-STEP.mem.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= 6
NEWEST_RELEASE := 1.5
SIGNOFF_RELEASES := $(NEWEST_RELEASE) 1.0
RELEASES := 1.5 1.3 1.2 1.0
RELEASE_BUILDS := all grade-final grade-views lp-final lp-views r15-synth r15-final r15-views

# $(call judge,RELEASE,CONFIG AND FLAGS,OWN CHECKS,CLOCK TREE CHECK)
# The clock tree check reads the parasitics that the sign-off writes, so it runs
# once the sign-off has ended.
define judge
	failed=0; \
	scripts/peak_memory.sh $(BUILD)/signoff-$(1).mem signoff run $(2) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff-$(1).log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory $(3) > $(BUILD)/own-checks-$(1).log 2>&1 || failed=1; \
	wait $$job || failed=1; \
	$(MAKE) --no-print-directory $(4) >> $(BUILD)/own-checks-$(1).log 2>&1 || failed=1; \
	cat $(BUILD)/signoff-$(1).log $(BUILD)/own-checks-$(1).log; \
	echo "release $(1): own checks $$([ $$failed = 0 ] && echo pass || echo FAIL), sign-off $$(cat $(BUILD)/signoff-$(1).mem)"; \
	[ $$failed = 0 ]
endef

.PHONY: signoff-1.0 signoff-1.2 signoff-1.3 signoff-1.5 own-checks
signoff-1.0: all
	$(call judge,1.0,$(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS),own-checks,check-clock-tree)

signoff-1.2: grade-final grade-views
	$(call judge,1.2,$(GRADE_SIGNOFF_CONFIG) --release $(GRADE_SIGNOFF_FLAGS),grade-checks,grade-clock-tree)

signoff-1.3: lp-final lp-views
	$(call judge,1.3,$(LP_SIGNOFF_CONFIG) --release $(LP_SIGNOFF_FLAGS),lp-checks,lp-clock-tree)

signoff-1.5: r15-synth r15-final r15-views
	$(call judge,1.5,$(R15_SIGNOFF_CONFIG) --release $(R15_SIGNOFF_FLAGS),r15-checks,r15-clock-tree)

# Own checks of 1.0 but the clock tree's (check-clock-tree), which reads the
# parasitics of its sign-off
own-checks:
	failed=0; \
	for check in check-memories check-floorplan check-xprop check-scan sim-random-start sim-four-state; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	tclsh scripts/cell_report.tcl --max-slvt-percent 32 $(BUILD)/final/$(TOP).v | grep -E 'SLVT' || failed=1; \
	[ $$failed = 0 ]

# byte comparison of the signed-off releases
RELEASED_SUMS := signoff/released.md5

.PHONY: released-compare released-compare-bad
released-compare:
	scripts/compare_released.sh $(RELEASED_SUMS) $(BUILD)

# Each broken copy of tests/cases/released_compare must be refused.
released-compare-bad:
	tests/cases/released_compare/run_cases.sh $(RELEASED_SUMS) $(BUILD) $(BUILD)/released_compare

# Power window of the releases whose benches print none (1.3 and 1.4)
# Power and the static drop are judged over the 1,000 cycles in which the
# workload run measures its sustained rates. Each of these releases' benches is
# run again with two lines that print the window, as the 1.5 bench prints it,
# and the [power] window of its configuration must be the one printed.
POWER_WINDOW_DIR := $(BUILD)/power_window
POWER_WINDOW_CASES := 1.3,$(LP_SRC),$(LP_SIGNOFF_CONFIG) 1.4,$(R15_BASE_SRC),signoff/$(TOP)_eco14.toml

.PHONY: power-windows power-windows-bad
power-windows: $(LP_DESIGN) $(R15_BASE_DESIGN)
	failed=0; \
	for case in $(POWER_WINDOW_CASES); do \
	  IFS=, read -r release source config <<< "$$case"; \
	  dir=$(POWER_WINDOW_DIR)/$$release; mkdir -p $$dir; \
	  python3 scripts/power_window.py insert $$source/tb/tahoua_rpe_tb.sv $$dir/tahoua_rpe_tb.sv || { failed=1; continue; }; \
	  $(MAKE) --no-print-directory SIM_DIR=$$dir/sim RTL_FILES="$(addprefix $$source/,$(RTL_FILES))" \
	    BENCH_FILES="$$source/model/rpe_model_pkg.sv $$dir/tahoua_rpe_tb.sv" BENCH_PERIOD=$(LP_PERIOD) \
	    BENCH_TESTS=+test=workload sim > $$dir/sim.log 2>&1 || { tail -n 5 $$dir/sim.log; failed=1; continue; }; \
	  python3 scripts/power_window.py compare $$dir/sim/test=workload.log $$config || failed=1; \
	done; \
	[ $$failed = 0 ]

# A configuration whose window is a cycle off must be refused.
power-windows-bad: power-windows
	mkdir -p $(POWER_WINDOW_DIR)/bad
	awk '/^from_ns = [0-9]+$$/ {$$3 = $$3 + 1} {print}' $(LP_SIGNOFF_CONFIG) > $(POWER_WINDOW_DIR)/bad/config.toml
	! cmp -s $(LP_SIGNOFF_CONFIG) $(POWER_WINDOW_DIR)/bad/config.toml
	! python3 scripts/power_window.py compare $(POWER_WINDOW_DIR)/1.3/sim/test=workload.log $(POWER_WINDOW_DIR)/bad/config.toml

# Under make -n the steps are listed but not measured, so that the records of
# the last run stay as they are.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
measure = $(if $(DRY_RUN),,scripts/peak_memory.sh $(BUILD)/signoff-$(1).mem)

.PHONY: signoff-all signoff-steps
signoff:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/released-compare.log $(foreach step,run builds compare $(SIGNOFF_RELEASES),$(BUILD)/signoff-$(step).mem)
	$(call measure,run) $(MAKE) --no-print-directory signoff-steps

signoff-all:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASES="$(RELEASES)"

signoff-steps:
	failed=0; \
	$(call measure,builds) $(MAKE) --no-print-directory -k $(RELEASE_BUILDS) || failed=1; \
	$(call measure,compare) $(MAKE) --no-print-directory -k released-compare-bad released-compare \
	  $(if $(DRY_RUN),,| tee $(BUILD)/released-compare.log) || failed=1; \
	for release in $(SIGNOFF_RELEASES); do \
	  $(MAKE) --no-print-directory signoff-$$release || failed=1; \
	done; \
	for step in builds compare; do \
	  echo "$$step: $$(cat $(BUILD)/signoff-$$step.mem 2> /dev/null || echo no record)"; \
	done; \
	grep -h '^released results' $(BUILD)/released-compare.log 2> /dev/null || echo "released results: no record"; \
	for release in $(SIGNOFF_RELEASES); do \
	  echo "release $$release: $$(cat $(BUILD)/signoff-$$release.mem 2> /dev/null || echo no record)"; \
	done; \
	[ $$failed = 0 ]

clean:
	rm -rf $(BUILD)/*
