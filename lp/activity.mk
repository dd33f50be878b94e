# Register activity of the workload run, cycle by cycle

# The 1 GHz grade's sources unless another description is named, for example
# ACTIVITY_DESIGN=$(BUILD)/g1ghz_lp/src/design.json for 1.3
ACTIVITY_DESIGN ?= $(BUILD)/g1ghz/src/design.json
ACTIVITY_NAME ?= $(or $(notdir $(patsubst %/src/,%,$(dir $(ACTIVITY_DESIGN)))),design)
ACTIVITY_DIR ?= $(BUILD)/activity/$(ACTIVITY_NAME)
ACTIVITY_SCOPE ?= tahoua_rpe_tb.dut
ACTIVITY_PLUSARGS ?= +test=workload +period_ns=1.0
ACTIVITY_THREADS ?= 4
ACTIVITY_MIN_BITS ?= 64
ACTIVITY_KEEP_VCD ?=

.PHONY: register-activity
register-activity: $(ACTIVITY_DESIGN)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ACTIVITY_SOURCES=1 $(ACTIVITY_DIR)/bench
	$(ACTIVITY_DIR)/bench +verilator+seed+1 $(ACTIVITY_PLUSARGS) +activity_vcd=$(ACTIVITY_DIR)/workload.vcd \
	  > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(ACTIVITY_DIR)/workload.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -qE 'BENCH FAIL|%Error' $(ACTIVITY_DIR)/workload.log \
	  || { tail -n 20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	python3 scripts/register_activity.py count --groups $(ACTIVITY_DIR)/groups.json \
	  --vcd $(ACTIVITY_DIR)/workload.vcd --min-bits $(ACTIVITY_MIN_BITS) > $(ACTIVITY_DIR)/activity.txt.new \
	  || { cat $(ACTIVITY_DIR)/activity.txt.new; exit 1; }
	mv $(ACTIVITY_DIR)/activity.txt.new $(ACTIVITY_DIR)/activity.txt
	$(if $(ACTIVITY_KEEP_VCD),,rm -f $(ACTIVITY_DIR)/workload.vcd)
	cat $(ACTIVITY_DIR)/activity.txt

# Good and broken inputs of both steps
.PHONY: register-activity-cases
register-activity-cases:
	tests/cases/register_activity/run_cases.sh $(BUILD)/activity/cases

# The source lists are read from the description, which may not exist before
# the first run, so these rules are read by the inner make alone.
ifdef ACTIVITY_SOURCES
ACTIVITY_RTL := $(shell jq -r '.files[]' $(ACTIVITY_DESIGN))
ACTIVITY_BENCH := $(shell jq -r '.bench.files[]' $(ACTIVITY_DESIGN))
ACTIVITY_TOP := $(shell jq -r '.bench.top' $(ACTIVITY_DESIGN))
ACTIVITY_TIMESCALE := $(shell jq -r '.bench.timescale' $(ACTIVITY_DESIGN))
ACTIVITY_INPUTS := $(ACTIVITY_DESIGN) $(ACTIVITY_RTL) lp/activity.mk scripts/register_activity.py \
  scripts/sim_models.tcl
ACTIVITY_BENCH_INPUTS := $(ACTIVITY_RTL) $(ACTIVITY_BENCH) lp/activity.mk scripts/activity_dump.sv \
  $(ACTIVITY_DIR)/trace.vlt

$(ACTIVITY_DIR)/inputs.sha: $(ACTIVITY_INPUTS) FORCE
	$(call stamp,register activity $(ACTIVITY_SCOPE),$(ACTIVITY_INPUTS))

# Register groups and their clock gates, from the RTL without its checkers. The
# trace configuration is replaced only when it changes, to keep the bench.
$(ACTIVITY_DIR)/groups.json: $(ACTIVITY_DIR)/inputs.sha
	rm -rf $(ACTIVITY_DIR)/models $(ACTIVITY_DIR)/tree
	tclsh scripts/sim_models.tcl $(PLATFORM_DIR) $(ACTIVITY_DIR)/models $(ACTIVITY_RTL)
	verilator --json-only -DSYNTHESIS -Wno-fatal -Wno-lint -Wno-style --top-module $(TOP) \
	  -Mdir $(ACTIVITY_DIR)/tree $(ACTIVITY_DIR)/models/*.v $(ACTIVITY_RTL) > $(ACTIVITY_DIR)/tree.log 2>&1 \
	  || { tail -n 40 $(ACTIVITY_DIR)/tree.log; exit 1; }
	python3 scripts/register_activity.py select --design $(ACTIVITY_DESIGN) \
	  --tree $(ACTIVITY_DIR)/tree/V$(TOP).tree.json --scope $(ACTIVITY_SCOPE) \
	  --groups $@ --trace-config $(ACTIVITY_DIR)/trace.vlt.new
	cmp -s $(ACTIVITY_DIR)/trace.vlt.new $(ACTIVITY_DIR)/trace.vlt \
	  && rm $(ACTIVITY_DIR)/trace.vlt.new || mv $(ACTIVITY_DIR)/trace.vlt.new $(ACTIVITY_DIR)/trace.vlt

$(ACTIVITY_DIR)/trace.vlt: $(ACTIVITY_DIR)/groups.json
	test -f $@

$(ACTIVITY_DIR)/bench.sha: $(ACTIVITY_BENCH_INPUTS) FORCE
	$(call stamp,activity bench $(ACTIVITY_TIMESCALE) $(ACTIVITY_TOP),$(ACTIVITY_BENCH_INPUTS))

# Bench with the trace
$(ACTIVITY_DIR)/bench: $(ACTIVITY_DIR)/bench.sha
	rm -rf $(ACTIVITY_DIR)/obj
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j $(ACTIVITY_THREADS) \
	  --timescale $(ACTIVITY_TIMESCALE) --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module $(ACTIVITY_TOP) -Mdir $(ACTIVITY_DIR)/obj -o bench \
	  $(ACTIVITY_DIR)/trace.vlt $(ACTIVITY_DIR)/models/*.v $(ACTIVITY_RTL) $(ACTIVITY_BENCH) scripts/activity_dump.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -n 40 $(ACTIVITY_DIR)/build.log; exit 1; }
	cp $(ACTIVITY_DIR)/obj/bench $@
endif
