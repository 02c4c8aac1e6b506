# ===========================================================================
# model.mk : make model, protocol model checks
# ===========================================================================

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	MODEL_BUILD=$(abspath build/model) bash $(MODEL_DIR)run.sh
