# Own sign-off checks: four-state reset, scan shift, clock tree and the bench in four states
# Included by the top Makefile, which gives BUILD, TOP, RTL_FILES, PLATFORM_DIR and CHECK_THREADS.

CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT_S ?= 1800
# The Makefile sets the simulation folder after this include, and the
# four-state runs name its bench as a prerequisite, which is read here.
SIM_DIR ?= $(BUILD)/sim

# simulator command line
check_sim = timeout $(CHECK_TIMEOUT_S) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps

# run-time models
# The kit ships RVT cell models only, so each flavour gets a renamed copy. Flops
# and latches get 10 ps from clock to output, so that no simulator can let a flop
# behind more zero-delay clock buffers take its neighbour's new value.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_LOGIC_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
KIT_SEQUENTIAL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
CELL_MODEL_FILES := $(foreach flavour,R L SL,$(CHECKS_DIR)/cells/asap7_$(flavour).v)
CELL_MODELS := -nospecify $(foreach file,$(CELL_MODEL_FILES),-v $(file))

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_LOGIC_MODELS) $(KIT_SEQUENTIAL_MODELS) $(KIT_CELL_DIR)/empty.v
	test $(words $(KIT_LOGIC_MODELS)) -eq 4 && test $(words $(KIT_SEQUENTIAL_MODELS)) -eq 1
	mkdir -p $(@D)
	{ cat $(KIT_LOGIC_MODELS) $(KIT_CELL_DIR)/empty.v; \
	  sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
	      -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' $(KIT_SEQUENTIAL_MODELS); } \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	test "$$(grep -c 'buf #0.01' $@.new)" -gt 20
	mv $@.new $@

# The kit's fakeram model ORs a write into the old word; the copy writes plainly.
$(CHECKS_DIR)/fakeram_256x64.v: $(PLATFORM_DIR)/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.new
	grep -q 'mem\[addr_in\] <= wd_in;' $@.new
	mv $@.new $@

# four-state reset check, on the RTL or, with XPROP_NETLIST, on a netlist
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_NETLIST ?=
XPROP_RESET_CYCLES ?= 4
XPROP_BENCH := tests/xprop/tahoua_rpe_xprop_tb.sv

ifeq ($(XPROP_NETLIST),)
xprop_design = $(RTL_FILES) $(wildcard tests/xprop/cells/*.sv)
else
xprop_design = $(CELL_MODELS) $(XPROP_NETLIST)
endif

# $(call run_xprop,RESET_CYCLES,LOG)
define run_xprop
	mkdir -p $(XPROP_DIR)
	status=0; \
	$(check_sim) $(xprop_design) $(CHECKS_DIR)/fakeram_256x64.v $(XPROP_BENCH) --top tahoua_rpe_xprop_tb \
	  +reset_cycles=$(1) > $(2) 2>&1 || status=$$?; \
	{ grep -v '^warning: ce_in' $(2) || true; } | tail -n 24; \
	echo "four-state reset check: exit $$status, log $(2)"; \
	[ $$status -eq 0 ] && grep -qx 'XPROP PASS' $(2)
endef

XPROP_LOG = $(XPROP_DIR)/$(if $(XPROP_NETLIST),netlist,rtl)

.PHONY: check-xprop check-xprop-bad
check-xprop: $(CHECKS_DIR)/fakeram_256x64.v $(if $(XPROP_NETLIST),$(CELL_MODEL_FILES))
	$(call run_xprop,$(XPROP_RESET_CYCLES),$(XPROP_LOG).log)

# bad input: no reset pulse at all
check-xprop-bad: $(CHECKS_DIR)/fakeram_256x64.v $(if $(XPROP_NETLIST),$(CELL_MODEL_FILES))
	$(call run_xprop,0,$(XPROP_LOG)_bad.log)

# scan shift check on the stitched netlist
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_CHAIN_COUNT ?= 16
SCAN_CASE := tests/cases/scan_chains

# $(call run_scan,NETLIST,CHAIN_FILE,CHAIN_COUNT,LOG)
define run_scan
	mkdir -p $(SCAN_DIR)
	status=0; \
	$(check_sim) $(CELL_MODELS) $(CHECKS_DIR)/fakeram_256x64.v $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  +chain_file=$(2) +chains=$(3) > $(4) 2>&1 || status=$$?; \
	{ grep -v '^warning: ce_in' $(4) || true; } | tail -n 24; \
	echo "scan shift check: exit $$status, log $(4)"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(4)
endef

.PHONY: check-scan check-scan-bad
check-scan: $(CELL_MODEL_FILES) $(CHECKS_DIR)/fakeram_256x64.v
	$(call run_scan,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_CHAIN_COUNT),$(SCAN_DIR)/scan.log)

# bad input: the two-chain case with the third flop of chain 1 fed from chain 0
check-scan-bad: $(CELL_MODEL_FILES) $(CHECKS_DIR)/fakeram_256x64.v
	mkdir -p $(SCAN_DIR)
	sed 's/\.SI(chain_1_1_held)/.SI(chain_0_1)/' $(SCAN_CASE)/two_chains.v > $(SCAN_DIR)/broken_link.v
	! cmp -s $(SCAN_CASE)/two_chains.v $(SCAN_DIR)/broken_link.v
	$(call run_scan,$(SCAN_DIR)/broken_link.v,$(SCAN_CASE)/two_chains.txt,2,$(SCAN_DIR)/scan_bad.log)

# clock tree check, one router session for each mode and corner
CLOCK_DIR := $(CHECKS_DIR)/clock
CLOCK_DB ?= $(BUILD)/final/$(TOP).odb
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS TT FF
CLOCK_BAD_DB ?= $(BUILD)/place/$(TOP).odb

# $(call run_clock_tree,DB,MODE,CORNER,SPEF,LOG)
define run_clock_tree
CLOCK_CHECK_DB=$(1) CLOCK_CHECK_MODE=$(2) CLOCK_CHECK_CORNER=$(3) CLOCK_CHECK_SPEF=$(4) \
  timeout $(CHECK_TIMEOUT_S) laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(5) \
  scripts/check_clock_tree.tcl > /dev/null 2>&1
endef

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree:
	mkdir -p $(CLOCK_DIR)
	failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_DIR)/$${mode}_$$corner.log; \
	    spef=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef); \
	    if ! $(call run_clock_tree,$(CLOCK_DB),$$mode,$$corner,$$spef,$$log); then failed=1; fi; \
	    if grep -q '^clock tree, mode' $$log; then sed -n '/^clock tree, mode/,$$p' $$log; else tail -n 15 $$log || true; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# bad input: the placed database, whose clock is still one net without a tree
check-clock-tree-bad:
	mkdir -p $(CLOCK_DIR)
	status=0; \
	$(call run_clock_tree,$(CLOCK_BAD_DB),shift,SS,,$(CLOCK_DIR)/bad.log) || status=$$?; \
	if grep -q '^clock tree, mode' $(CLOCK_DIR)/bad.log; then sed -n '/^clock tree, mode/,$$p' $(CLOCK_DIR)/bad.log; \
	else tail -n 15 $(CLOCK_DIR)/bad.log; fi; \
	[ $$status -eq 0 ]

# read-path and write-path slack of every SRAM at the slow corner, for the rebank note
.PHONY: macro-paths
macro-paths:
	mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT_S) laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -log $(CHECKS_DIR)/macro_paths.log scripts/report_macro_paths.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/macro_paths.log; exit 1; }
	sed -n '/^macro .*read ps/,$$p' $(CHECKS_DIR)/macro_paths.log | grep -v '^\['

# testbench runs in the four-state simulator
# The bench simulator takes register writes one clk_ctrl edge late, which hid a
# calendar fault; every run of design.json goes through the four-state one too.
BENCH4_DIR := $(CHECKS_DIR)/bench4
BENCH4_SEED ?= 1
BENCH4_TESTS ?=
BENCH4_RTL ?= $(RTL_FILES)

.PHONY: sim-four-state sim-four-state-bad
sim-four-state: $(SIM_DIR)/bench
	mkdir -p $(BENCH4_DIR)
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(BENCH4_DIR)/$$name.log; status=0; \
	  $(check_sim) --seed $(BENCH4_SEED) $(SIM_DIR)/models/*.v $(BENCH4_RTL) $(BENCH_FILES) \
	    --top $(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qE '^(ERROR|BENCH FAIL)' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (exit $$status, see $$log)"; grep -E '^ERROR' $$log | head -n 3; \
	  fi; \
	done < <(if [ -n "$(BENCH4_TESTS)" ]; then printf '%s\n' $(BENCH4_TESTS); else jq -r '.bench.plusargs[]' $(BENCH_DESIGN); fi); \
	echo "four-state bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# bad input: the calendar with the empty flag of tests/cases/width_handover
sim-four-state-bad: $(SIM_DIR)/bench
	rm -rf $(BENCH4_DIR)/bad && mkdir -p $(BENCH4_DIR)/bad
	cp rtl/rpe_calendar.sv $(BENCH4_DIR)/bad/
	patch -s -d $(BENCH4_DIR)/bad -p2 < tests/cases/width_handover/empty_flag_lag.patch
	! cmp -s rtl/rpe_calendar.sv $(BENCH4_DIR)/bad/rpe_calendar.sv
	! $(MAKE) --no-print-directory sim-four-state BENCH4_DIR=$(BENCH4_DIR)/bad BENCH4_TESTS=+test=width \
	  BENCH4_RTL="$(patsubst rtl/rpe_calendar.sv,$(BENCH4_DIR)/bad/rpe_calendar.sv,$(RTL_FILES))"
