# Equivalence of the 1.3 RTL with the 1.1 RTL, every clock gate read as a load enable
# Included by the top Makefile after lp/lp.mk.

# The checker takes word-level cells in the golden only. The 1.1 sources are
# therefore written as the reference, and the 1.3 sources as the generic gates
# that gatesyn dumps after bit blasting, ahead of gate optimisation and mapping.
# Registers keep their RTL names on both sides.
LP_PROOF_DIR = $(realpath $(BUILD))/g1ghz_lp/proof

# $(call lp_proof,FOLDER,ROOT OF THE 1.3 SOURCES) leaves the exit code of the
# checker in FOLDER/status.
define lp_proof
	test -d $(dir $(1))
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/release_1.1
	tar -c $(RTL_FILES) $(BENCH_FILES) | tar -x -C $(1)/release_1.1
	for file in $(ECO_PATCHES); do patch -s -d $(1)/release_1.1 -p1 < $$file; done
	gatesyn ref --top $(TOP) $(if $(REWRITE_BYTES),-G REWRITE_BYTES=$(REWRITE_BYTES)) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	  --findings $(1)/inputs/golden.findings -o $(1)/inputs/golden.v \
	  $(addprefix $(1)/release_1.1/,$(RTL_FILES)) > $(1)/golden.log 2>&1 \
	  || { tail -n 40 $(1)/golden.log; exit 1; }
	gatesyn --top $(TOP) $(if $(REWRITE_BYTES),-G REWRITE_BYTES=$(REWRITE_BYTES)) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	  --registers keep --same-polarity --threads $(PROOF_THREADS) \
	  --dump blast=$(1)/inputs/candidate.gates.v --stop-after blast \
	  $(addprefix $(2)/,$(RTL_FILES)) > $(1)/candidate.log 2>&1 \
	  || { tail -n 40 $(1)/candidate.log; exit 1; }
	test -s $(1)/inputs/candidate.gates.v
	sed -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|' -e 's|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(PROOF_WALL_S)|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
	  tools/lp_equivalence.yaml > $(1)/job.yaml
	cd $(1) && { eqcheck --config job.yaml > check.log 2>&1 && status=0 || status=$$?; \
	  grep -v 'search is at work' check.log | tail -n 12; echo $$status > status; }
endef

.PHONY: lp-equivalence lp-equivalence-bad
lp-equivalence: $(LP_DESIGN)
	$(call lp_proof,$(LP_PROOF_DIR),$(LP_SRC))
	status=$$(cat $(LP_PROOF_DIR)/status); \
	echo "1.3 against 1.1: equivalence exit $$status"; \
	test $$status -eq 0

# The same proof on a copy of the 1.3 sources in which one gate of the
# occupancy loop opens too seldom. Only a difference (exit 1) passes.
LP_NARROW := $(BUILD)/g1ghz_lp/narrow
LP_NARROW_SED ?= tests/cases/lp_gate_enable_narrow/drain_window_narrow.sed
LP_NARROW_FILE := rtl/rpe_calendar_loop.sv
LP_NARROW_PROOF = $(realpath $(BUILD))/g1ghz_lp/narrow/proof

lp-equivalence-bad: $(LP_DESIGN)
	rm -rf $(LP_NARROW)
	mkdir -p $(LP_NARROW)/src
	tar -c -C $(LP_SRC) rtl | tar -x -C $(LP_NARROW)/src
	sed -i -f $(LP_NARROW_SED) $(LP_NARROW)/src/$(LP_NARROW_FILE)
	if cmp -s $(LP_SRC)/$(LP_NARROW_FILE) $(LP_NARROW)/src/$(LP_NARROW_FILE); then \
	  echo "$(LP_NARROW_SED) leaves $(LP_NARROW_FILE) unchanged"; exit 1; \
	fi
	diff $(LP_SRC)/$(LP_NARROW_FILE) $(LP_NARROW)/src/$(LP_NARROW_FILE) || true
	$(call lp_proof,$(LP_NARROW_PROOF),$(LP_NARROW)/src)
	status=$$(cat $(LP_NARROW_PROOF)/status); \
	case $$status in \
	  1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_NARROW_PROOF)/check.log \
	       || { echo "exit 1 without a verdict in $(LP_NARROW_PROOF)/check.log"; exit 1; }; \
	     echo "narrowed gate enable: equivalence exit 1, the difference is found" ;; \
	  0) echo "narrowed gate enable: equivalence exit 0, the proof passes on a broken copy"; exit 1 ;; \
	  *) echo "narrowed gate enable: equivalence exit $$status, no answer"; exit 1 ;; \
	esac
