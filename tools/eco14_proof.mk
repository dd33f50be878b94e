# Equivalence of the 1.4 RTL with the 1.3 RTL outside the two cases that 1.4 fixes
# Included by the top Makefile after eco14/eco14.mk.

# The checker takes no assumption on internal nets, so the two cases are left
# out by the reference. It is the 1.3 RTL with eco14_exclusions.patch, which
# makes width_ready and the next h1_port_q x in exactly those cases, and under
# golden_x: dont_care the 1.4 RTL may take any value there. The rest is the
# method of lp_proof.mk.
#
# dont_care covers every x of the reference, and the 1.3 reference has four x
# bits of its own, the open defaults of if/else-if chains, each read only in a
# cycle in which its register holds. A second run proves the 1.3 gates against
# the unpatched 1.3 reference with golden_x: free, so none of these reaches a
# port, and the patched reference must hold the patch's three x bits more.
E14_PROOF_DIR = $(realpath $(BUILD))/eco14/proof
E14_EXCLUSIONS := tools/eco14_exclusions.patch

# $(call e14_proof,FOLDER,ROOT OF THE REFERENCE SOURCES,ROOT OF THE CANDIDATE
# SOURCES,GOLDEN_X) leaves the exit code of the checker in FOLDER/status.
define e14_proof
	test -d $(dir $(1))
	rm -rf $(1)
	mkdir -p $(1)/inputs
	gatesyn ref --top $(TOP) $(if $(REWRITE_BYTES),-G REWRITE_BYTES=$(REWRITE_BYTES)) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	  --findings $(1)/inputs/golden.findings -o $(1)/inputs/golden.v \
	  $(addprefix $(2)/,$(RTL_FILES)) > $(1)/golden.log 2>&1 \
	  || { tail -n 40 $(1)/golden.log; exit 1; }
	gatesyn --top $(TOP) $(if $(REWRITE_BYTES),-G REWRITE_BYTES=$(REWRITE_BYTES)) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	  --registers keep --same-polarity --threads $(PROOF_THREADS) \
	  --dump blast=$(1)/inputs/candidate.gates.v --stop-after blast \
	  $(addprefix $(3)/,$(RTL_FILES)) > $(1)/candidate.log 2>&1 \
	  || { tail -n 40 $(1)/candidate.log; exit 1; }
	test -s $(1)/inputs/candidate.gates.v
	sed -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|' -e 's|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(PROOF_WALL_S)|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
	  -e 's|@GOLDEN_X@|$(4)|' tools/eco14_equivalence.yaml > $(1)/job.yaml
	cd $(1) && { eqcheck --config job.yaml > check.log 2>&1 && status=0 || status=$$?; \
	  grep -v 'search is at work' check.log | tail -n 12; echo $$status > status; }
endef

# the 1.3 sources with the two cases opened
define e14_reference
	test -d $(dir $(1))
	rm -rf $(1)
	mkdir -p $(1)/release_1.3
	tar -c -C $(LP_SRC) $(RTL_FILES) | tar -x -C $(1)/release_1.3
	patch -s -F 0 -d $(1)/release_1.3 -p1 < $(E14_EXCLUSIONS)
endef

# constant x bits written into a reference
e14_x_bits = grep -oE "[0-9]+'[bh]x+" $(1) | awk -F"'" '{ bits += $$1 } END { print bits + 0 }'

.PHONY: e14-equivalence e14-equivalence-bad
e14-equivalence: $(E14_DESIGN) $(LP_DESIGN)
	$(call e14_reference,$(E14_PROOF_DIR))
	$(call e14_proof,$(E14_PROOF_DIR)/excluded,$(E14_PROOF_DIR)/release_1.3,$(E14_SRC),dont_care)
	$(call e14_proof,$(E14_PROOF_DIR)/x_of_1.3,$(LP_SRC),$(LP_SRC),free)
	failed=0; \
	status=$$(cat $(E14_PROOF_DIR)/excluded/status); \
	echo "1.4 against 1.3 outside the two fixed cases: equivalence exit $$status"; \
	[ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(E14_PROOF_DIR)/excluded/check.log || failed=1; \
	status=$$(cat $(E14_PROOF_DIR)/x_of_1.3/status); \
	echo "1.3 against its own reference, every x free: equivalence exit $$status"; \
	[ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(E14_PROOF_DIR)/x_of_1.3/check.log || failed=1; \
	opened=$$($(call e14_x_bits,$(E14_PROOF_DIR)/excluded/inputs/golden.v)); \
	own=$$($(call e14_x_bits,$(E14_PROOF_DIR)/x_of_1.3/inputs/golden.v)); \
	echo "x bits in the reference: $$own of 1.3, $$opened with the two cases opened"; \
	[ $$opened -eq $$((own + 3)) ] || failed=1; \
	[ $$failed = 0 ]

# The same proof on a copy of the 1.4 sources with a third change, which is not
# one of the cases left out. Only a difference (exit 1) passes.
E14_BAD := $(BUILD)/eco14/bad
E14_BAD_SED ?= tests/cases/eco14_proof_bad/port_on_later_beats.sed
E14_BAD_FILE := rtl/rpe_rewriter_head.sv
E14_BAD_PROOF = $(realpath $(BUILD))/eco14/proof_bad

e14-equivalence-bad: $(E14_DESIGN) $(LP_DESIGN)
	rm -rf $(E14_BAD)
	mkdir -p $(E14_BAD)/src
	tar -c -C $(E14_SRC) rtl | tar -x -C $(E14_BAD)/src
	sed -i -f $(E14_BAD_SED) $(E14_BAD)/src/$(E14_BAD_FILE)
	if cmp -s $(E14_SRC)/$(E14_BAD_FILE) $(E14_BAD)/src/$(E14_BAD_FILE); then \
	  echo "$(E14_BAD_SED) leaves $(E14_BAD_FILE) unchanged"; exit 1; \
	fi
	diff $(E14_SRC)/$(E14_BAD_FILE) $(E14_BAD)/src/$(E14_BAD_FILE) || true
	$(call e14_reference,$(E14_BAD_PROOF))
	$(call e14_proof,$(E14_BAD_PROOF)/excluded,$(E14_BAD_PROOF)/release_1.3,$(E14_BAD)/src,dont_care)
	status=$$(cat $(E14_BAD_PROOF)/excluded/status); \
	case $$status in \
	  1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(E14_BAD_PROOF)/excluded/check.log \
	       || { echo "exit 1 without a verdict in $(E14_BAD_PROOF)/excluded/check.log"; exit 1; }; \
	     echo "$(E14_BAD_SED): equivalence exit 1, the difference is found" ;; \
	  0) echo "$(E14_BAD_SED): equivalence exit 0, the proof passes on a broken copy"; exit 1 ;; \
	  *) echo "$(E14_BAD_SED): equivalence exit $$status, no answer"; exit 1 ;; \
	esac

# The 1.4 final netlist against the whole synthesis of the 1.4 RTL, register by
# register from the first clock (registers: paired, mode strict), with scan_en
# held at 0 and the scan outputs made inner wires in both. Sign-off's equiv check
# proves the layout against the cone netlist, since its bounded proof leaves the
# 32 CRC registers whose XOR trees the whole synthesis built anew undecided; this
# proof stands in for it on the whole synthesis. Only exit 0 with its verdict
# passes.
E14_SYNTH_PROOF = $(realpath $(BUILD))/eco14/synth_proof
E14_SYNTH_PROOF_BAD = $(realpath $(BUILD))/eco14/synth_proof_bad

# $(call e14_synth_proof,FOLDER,CANDIDATE NETLIST) leaves the exit code in FOLDER/status.
define e14_synth_proof
	test -d $(dir $(1))
	rm -rf $(1)
	mkdir -p $(1)/inputs
	tclsh tools/drop_port.tcl scan_out $(E14_SYNTH) $(1)/inputs/golden.v
	tclsh tools/drop_port.tcl scan_out $(2) $(1)/inputs/netlist.v
	sed -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|' -e 's|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(PROOF_WALL_S)|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
	  tools/eco14_synth_equivalence.yaml > $(1)/job.yaml
	cd $(1) && { eqcheck --config job.yaml > check.log 2>&1 && status=0 || status=$$?; \
	  grep -v 'search is at work' check.log | tail -n 8 | cut -c 1-400; echo $$status > status; }
endef

.PHONY: e14-synth-equivalence e14-synth-equivalence-bad
e14-synth-equivalence: $(E14_FINAL) e14-synth
	$(call e14_synth_proof,$(E14_SYNTH_PROOF),$(E14_DIR)/final/$(TOP).v)
	status=$$(cat $(E14_SYNTH_PROOF)/status); \
	echo "1.4 final netlist against the whole 1.4 synthesis: equivalence exit $$status"; \
	[ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(E14_SYNTH_PROOF)/check.log

# The same proof with the 1.3 final netlist, which lacks the ECO, as candidate.
# Only a difference (exit 1) that a trace shows passes.
e14-synth-equivalence-bad: $(E14_START).odb e14-synth
	$(call e14_synth_proof,$(E14_SYNTH_PROOF_BAD),$(E14_START).v)
	status=$$(cat $(E14_SYNTH_PROOF_BAD)/status); \
	case $$status in \
	  1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1).*a trace differs' $(E14_SYNTH_PROOF_BAD)/check.log \
	       || { echo "exit 1 without a differing trace in $(E14_SYNTH_PROOF_BAD)/check.log"; exit 1; }; \
	     echo "1.3 final netlist against the whole 1.4 synthesis: equivalence exit 1, the difference is found" ;; \
	  0) echo "1.3 final netlist against the whole 1.4 synthesis: equivalence exit 0, the proof passes without the ECO"; exit 1 ;; \
	  *) echo "1.3 final netlist against the whole 1.4 synthesis: equivalence exit $$status, no answer"; exit 1 ;; \
	esac

# The whole 1.4 synthesis against the 1.4 RTL, with the stages of that
# synthesis as hints and the job of the placed-netlist proof (equivalence.yaml).
# With e14-synth-equivalence it carries the 1.4 layout to the 1.4 RTL in two
# steps, where the direct proof (e14-layout-equivalence) gives no answer.
E14_SYNTH_RTL_PROOF = $(realpath $(BUILD))/eco14/synth_rtl_proof
E14_SYNTH_RTL_PROOF_BAD = $(realpath $(BUILD))/eco14/synth_rtl_proof_bad

.PHONY: e14-synth-rtl-equivalence e14-synth-rtl-equivalence-bad
e14-synth-rtl-equivalence: e14-synth $(E14_DESIGN)
	rm -rf $(E14_SYNTH_RTL_PROOF)
	$(MAKE) --no-print-directory PROOF_DIR=$(E14_SYNTH_RTL_PROOF) RTL_FILES="$(E14_RTL)" \
	  E14_NETLIST=$(E14_SYNTH) E14_STAGES=$(E14_DIR)/synth/stages e14-layout-equivalence-run
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(E14_SYNTH_RTL_PROOF)/check.log

# The same proof with the 1.3 synthesis, which lacks both fixes, as candidate.
# Only a difference (exit 1) passes.
e14-synth-rtl-equivalence-bad: e14-synth $(E14_DESIGN) $(LP_DIR)/synth/$(TOP).v
	rm -rf $(E14_SYNTH_RTL_PROOF_BAD)
	$(MAKE) --no-print-directory PROOF_DIR=$(E14_SYNTH_RTL_PROOF_BAD) RTL_FILES="$(E14_RTL)" \
	  E14_NETLIST=$(LP_DIR)/synth/$(TOP).v E14_STAGES=$(E14_DIR)/synth/stages e14-layout-equivalence-run \
	  > $(E14_DIR)/synth_rtl_proof_bad.log 2>&1 || true
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(E14_SYNTH_RTL_PROOF_BAD)/check.log; then \
	  echo "1.3 synthesis against the 1.4 RTL: equivalence exit 1, the difference is found"; \
	  grep -o 'suspect: [^ ]*' $(E14_SYNTH_RTL_PROOF_BAD)/check.log | head -n 4; \
	else \
	  echo "1.3 synthesis against the 1.4 RTL: no difference found (see $(E14_DIR)/synth_rtl_proof_bad.log)"; exit 1; \
	fi
