# ============================================================================
# tools.mk : tool names and the synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH     ?= gatesyn
ROUTER    ?= laypnr
SIMULATOR ?= poppy
EQUIV     ?= eqcheck

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PKG   := rtl/igu_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
LEVELS    := igu_slice igu_top

SYNTH_DIR := $(BUILD)/synth
EQ_DIR    := $(BUILD)/eq

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth equiv

synth: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v)

$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc $(RTL_FILES)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synth.tcl:" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of each synthesized level with its RTL
# ----------------------------------------------------------------------------
equiv: $(foreach level,$(LEVELS),$(EQ_DIR)/$(level)/passed)

$(EQ_DIR)/%/passed: $(SYNTH_DIR)/%/synth.v tools/equiv.sh
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $(SYNTH_DIR)/$* $(EQ_DIR)/$* $(RTL_FILES)
