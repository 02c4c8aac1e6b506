# ============================================================================
# Makefile : build, check and sign off Mullet-IGU
# ============================================================================

BUILD   ?= build
THREADS ?= 4

.PHONY: all bench pictures signoff signoff-1.1 release-1.1 release-1.0 bad-cases ci clean

# A stage that fails leaves no database for the next one to take.
.DELETE_ON_ERROR:

all: flow-place

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include eco/eco.mk

# Every script that make runs finds the flow's platform, also in a shell
# that does not set it.
export FLOW_HOME

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
bench:
	tb/run.sh

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------
# The routed slice and top side by side, drawn from the final databases.
PICTURE_DOC ?= doc/pictures/routed.png

pictures: $(PICTURE_DOC)

$(PICTURE_DOC): flow-pictures
	convert $(PICTURES)/igu_slice_routed.png -resize 400x $(PICTURES)/slice_small.png
	convert $(PICTURES)/igu_top_routed.png -resize x600 $(PICTURES)/top_small.png
	convert $(PICTURES)/slice_small.png $(PICTURES)/top_small.png -background white -gravity center +append $@

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
ci:
	checks/ci.sh

# Release 1.2 is the newest. Releases 1.1 and 1.0 are rebuilt at the head by
# targets of their own, and their files compared with their recorded sums.
signoff:
	ROUTER=$(ROUTER) checks/signoff.sh

release-1.1:
	$(MAKE) synth slice-final slice-views top-final eco-src $(BUILD)/eco/synth/igu_top/synth.v eco-final views-files
	checks/release_1_0.sh
	RELEASE_SUMS=runs/release_1_1.sha256 checks/release_1_0.sh

release-1.0:
	$(MAKE) synth slice-final slice-views top-final $(SLICE_HANDOFF_FILES)
	checks/release_1_0.sh

# Release 1.1's whole sign-off and own checks, as its clean rebuild ran them
signoff-1.1:
	ROUTER=$(ROUTER) checks/signoff_1_1.sh

# The project's own checks, each on its bad inputs, which it must fail
bad-cases:
	ROUTER=$(ROUTER) checks/bad_cases.sh
	$(MAKE) chain-map-bad
	tests/cases/scan_shift_bad/run.sh
	tests/cases/mbist_fault_missing/run.sh
	tests/cases/four_state_x_output/run.sh
	tests/cases/dropin_lef_bad/run.sh
	tests/cases/reset_assertion_bad/run.sh
	@mkdir -p $(BUILD)/mutant_proof
	$(MAKE) mutant-proof-bad

clean:
	rm -rf $(BUILD)/*
