# ============================================================================
# tools.mk : tool names and the synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH     ?= gatesyn
ROUTER    ?= laypnr
ROUTER_HOOKS ?= tools/router_hooks.tcl
SIMULATOR ?= poppy
EQUIV     ?= eqcheck

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PKG   := rtl/igu_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
LEVELS    := igu_slice igu_top

SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/flow
EQ_DIR    := $(BUILD)/eq

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth equiv equiv-place $(foreach level,$(LEVELS),equiv-place-$(level))

synth: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v)

$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc $(RTL_FILES)
	@mkdir -p $(@D)
	env -u CORE_PERIOD $(SYNTH) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synth.tcl:" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of each synthesized level with its RTL
# ----------------------------------------------------------------------------
equiv: $(foreach level,$(LEVELS),$(EQ_DIR)/$(level)/passed)

$(EQ_DIR)/%/passed: $(SYNTH_DIR)/%/synth.v tools/equiv.sh
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $< $(SYNTH_DIR)/$*/stages $(EQ_DIR)/$* $(RTL_FILES)

# ----------------------------------------------------------------------------
# Equivalence of each placed level with its RTL
# ----------------------------------------------------------------------------
# The netlist is the last of the placement flow, with scan flops and chains.
# The proof holds scan_en low and leaves scan_out out.
PLACE_STAGE  ?= 6_detail_place
PLACE_EQ_DIR := $(EQ_DIR)/place/$(PLACE_STAGE)

equiv-place: $(foreach level,$(LEVELS),equiv-place-$(level))

$(foreach level,$(LEVELS),equiv-place-$(level)): equiv-place-%: $(PLACE_EQ_DIR)/%/passed

# Synthesis only lends its stages as hints, so it is neither run again nor
# a reason to prove the placed netlist again.
$(PLACE_EQ_DIR)/%/passed: $(PLACE_DIR)/%/$(PLACE_STAGE).v tools/equiv.sh
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $< $(SYNTH_DIR)/$*/stages $(@D) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Testbench in the four-state simulator
# ----------------------------------------------------------------------------
.PHONY: bench-four-state

bench-four-state:
	tb/run.sh --sim tools/four_state_run.sh

# ----------------------------------------------------------------------------
# Synthesis of the patched copy (release 1.1)
# ----------------------------------------------------------------------------
# The script runs from the copy's root, so that it reads the patched RTL.
ECO_SYNTH_DIR := $(BUILD)/eco/synth

$(ECO_SYNTH_DIR)/%/synth.v: tools/synth.tcl $(BUILD)/eco/src/patched
	@mkdir -p $(@D)
	cd $(BUILD)/eco/src && env -u CORE_PERIOD $(SYNTH) $(CURDIR)/tools/synth.tcl $* $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synth.tcl:" $(@D)/synth.log

# Release 1.0's and 1.1's netlists are synthesized at 909 ps, also under
# GRADE=1200, which exports the grade's period to every recipe. Release
# 1.2's sources, with the port repairs, synthesized at its period:
GRADE_SYNTH_DIR := $(BUILD)/eco/synth_1200

$(GRADE_SYNTH_DIR)/%/synth.v: tools/synth.tcl $(BUILD)/eco/src_1_2/patched
	@mkdir -p $(@D)
	cd $(BUILD)/eco/src_1_2 && CORE_PERIOD=833 $(SYNTH) $(CURDIR)/tools/synth.tcl $* $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synth.tcl:" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of surviving mutants with the RTL
# ----------------------------------------------------------------------------
# Each description names a mutant and the level at whose ports it is
# proved. The mutated copy goes beside the result.
MUTANT_CASES     := $(wildcard tests/cases/mutant_proof/*.txt)
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof

.PHONY: mutant-proof

mutant-proof: $(patsubst tests/cases/mutant_proof/%.txt,$(MUTANT_PROOF_DIR)/%/passed,$(MUTANT_CASES))

$(MUTANT_PROOF_DIR)/%/passed: tests/cases/mutant_proof/%.txt tools/mutant_proof.sh $(RTL_FILES)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/mutant_proof.sh $< $(@D)

# Each bad description must fail its proof.
.PHONY: mutant-proof-bad

mutant-proof-bad:
	@for case in tests/cases/mutant_proof_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  if SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/mutant_proof.sh $$case $(MUTANT_PROOF_DIR)/bad/$$name > $(MUTANT_PROOF_DIR)/bad_$$name.log 2>&1; then \
	    echo "mutant proof passed the bad case $$name"; exit 1; \
	  else \
	    echo "mutant proof failed the bad case $$name, as it must: $$(tail -n 1 $(MUTANT_PROOF_DIR)/bad_$$name.log)"; \
	  fi; \
	done
