# Loop group gate stuck closed
# One group gate of the occupancy loop is held closed in a copy of the 1.3 sources
# by the sed script of tests/cases/lp_gate_stuck. The bench must fail on that copy.
LP_STUCK := $(LP_DIR)/stuck
LP_STUCK_SED ?= tests/cases/lp_gate_stuck/group_closed.sed
LP_STUCK_ON_COPY = $(MAKE) --no-print-directory SIM_DIR=$(LP_STUCK)/sim \
  RTL_FILES="$(addprefix $(LP_STUCK)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(LP_STUCK)/,$(BENCH_FILES))" \
  BENCH_PERIOD=$(LP_PERIOD)

.PHONY: lp-gate-stuck
lp-gate-stuck: $(LP_DESIGN)
	rm -rf $(LP_STUCK)
	mkdir -p $(LP_STUCK)
	tar -c -C $(LP_SRC) rtl tb model | tar -x -C $(LP_STUCK)
	sed -i -f $(LP_STUCK_SED) $(LP_STUCK)/rtl/rpe_calendar_loop.sv
	if cmp -s $(LP_SRC)/rtl/rpe_calendar_loop.sv $(LP_STUCK)/rtl/rpe_calendar_loop.sv; then \
	  echo "$(LP_STUCK_SED) leaves the loop unchanged"; exit 1; \
	fi
	diff $(LP_SRC)/rtl/rpe_calendar_loop.sv $(LP_STUCK)/rtl/rpe_calendar_loop.sv || true
	$(LP_STUCK_ON_COPY) $(LP_STUCK)/sim/bench > $(LP_STUCK)/build.log 2>&1 \
	  || { tail -n 20 $(LP_STUCK)/build.log; echo "the bench did not build on the stuck copy"; exit 1; }
	status=0; $(LP_STUCK_ON_COPY) sim > $(LP_STUCK)/bench.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|bench:)' $(LP_STUCK)/bench.log; \
	if [ $$status -eq 0 ]; then echo "the bench passes with a loop group gate stuck closed"; exit 1; fi; \
	grep -qE '^bench: [0-9]+ passed, [1-9][0-9]* failed$$' $(LP_STUCK)/bench.log \
	  || { echo "no bench result in $(LP_STUCK)/bench.log"; exit 1; }

# Spare cells missing or wired
# A copy of the placed database loses its first spare cluster, and one spare gate
# drives another. The placed check must fail on its spares line, and only there.
LP_SPARES_BAD := $(LP_DIR)/spares_missing

.PHONY: lp-spares-bad
lp-spares-bad: $(LP_DESIGN)
	$(LP_MAKE) $(LP_DIR)/place/$(TOP).odb
	rm -rf $(LP_SPARES_BAD)
	mkdir -p $(LP_SPARES_BAD)
	BREAK_IN=$(LP_DIR)/place/$(TOP).odb BREAK_OUT=$(LP_SPARES_BAD)/$(TOP).odb \
	  $(call layout_check,tests/cases/spares_missing/break_spares.tcl,$(LP_SPARES_BAD)/break.log) > /dev/null \
	  || { tail -n 20 $(LP_SPARES_BAD)/break.log; exit 1; }
	status=0; CHECK_MODE=func CHECK_DB=$(LP_SPARES_BAD)/$(TOP).odb BUILD_DIR=$(abspath $(LP_DIR)) \
	  SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
	  $(call layout_check,scripts/check_placed.tcl,$(LP_SPARES_BAD)/check.log) > /dev/null || status=$$?; \
	grep -E '^(pass|FAIL)' $(LP_SPARES_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "the placed check passes without spare cells"; exit 1; fi; \
	grep -q '^FAIL spares' $(LP_SPARES_BAD)/check.log || { echo "no failed spares line"; exit 1; }; \
	if grep '^FAIL' $(LP_SPARES_BAD)/check.log | grep -qv '^FAIL spares'; then echo "another check failed too"; exit 1; fi

# Power by unit and class from a sign-off run's power step, 1.3 unless another
# run is named (POWER_RUN=$(GRADE_SIGNOFF_DIR) POWER_NETLIST=$(GRADE_DIR)/final/$(TOP).v for 1.2)
POWER_RUN ?= $(LP_SIGNOFF_DIR)
POWER_NETLIST ?= $(LP_DIR)/final/$(TOP).v
POWER_OUT ?= $(POWER_RUN)/power_breakdown.txt
POWER_BAD := $(BUILD)/power_breakdown_bad
power_breakdown = python3 scripts/power_breakdown.py --power $(1) --activity $(POWER_RUN)/activity/activity.tcl \
  --netlist $(POWER_NETLIST) $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --macro-mw 2.5

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	$(call power_breakdown,$(POWER_RUN)/power/instances.tsv) > $(POWER_OUT).new || { cat $(POWER_OUT).new; exit 1; }
	mv $(POWER_OUT).new $(POWER_OUT)
	cat $(POWER_OUT)

# A power table with one line cut short must be refused.
power-breakdown-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	sed '5s/\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/instances.tsv
	! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_BAD)/instances.tsv
	status=0; $(call power_breakdown,$(POWER_BAD)/instances.tsv) > $(POWER_BAD)/out.txt 2>&1 || status=$$?; \
	cat $(POWER_BAD)/out.txt | tail -n 2; \
	if [ $$status -eq 0 ]; then echo "the breakdown takes a power table with a short line"; exit 1; fi; \
	grep -q 'unparsed line' $(POWER_BAD)/out.txt || { echo "refused for another reason"; exit 1; }

# The placed check on the final layout, so that the spare cells are seen to
# outlast the tree, repair, routing and fill
.PHONY: lp-final-placed
lp-final-placed: $(LP_DESIGN)
	mkdir -p $(LP_DIR)/checks
	CHECK_MODE=func CHECK_DB=$(LP_DIR)/final/$(TOP).odb BUILD_DIR=$(abspath $(LP_DIR)) \
	  SDC_FILE=$(abspath $(LP_SDC)) SETTINGS_FILE=$(abspath $(LP_SETTINGS)) \
	  $(call layout_check,scripts/check_placed.tcl,$(LP_DIR)/checks/final_placed.log) > /dev/null \
	  || { tail -n 20 $(LP_DIR)/checks/final_placed.log; exit 1; }
	grep -E '^(pass|FAIL|note: spares)' $(LP_DIR)/checks/final_placed.log

# Layout picture of 1.3 with its spare clusters marked, as in runs/
.PHONY: lp-spare-picture
lp-spare-picture: $(LP_DESIGN)
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(LP_DIR)/final/$(TOP).gds --def $(LP_DIR)/final/$(TOP).def \
	  --out $(LP_DIR)/final/$(TOP)_1ghz_lp_spares.png --width 1000

# What 1.3 left unread (run r22): SLVT cells by stage, kind and unit against
# 1.2, and the worst hold paths at FF with the clock gate on each side
.PHONY: lp-vt-by-stage lp-hold-paths
lp-vt-by-stage:
	python3 scripts/vt_by_stage.py synth=$(LP_DIR)/synth/$(TOP).v place=$(LP_DIR)/place/$(TOP).def \
	  cts=$(LP_DIR)/cts/$(TOP).def route=$(LP_DIR)/final/$(TOP).def

lp-hold-paths:
	mkdir -p $(LP_DIR)/checks
	HOLD_REPORT_DB=$(LP_DIR)/final/$(TOP).odb HOLD_REPORT_SPEF=$(LP_SIGNOFF_DIR)/parasitics/FF.spef HOLD_REPORT_SDC=$(LP_SDC) \
	  $(call layout,scripts/report_hold_paths.tcl,$(LP_DIR)/checks/hold_paths.log) > /dev/null \
	  || { tail -n 20 $(LP_DIR)/checks/hold_paths.log; exit 1; }
	sed -n '/^hold paths/,$$p' $(LP_DIR)/checks/hold_paths.log
