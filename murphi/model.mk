# ============================================================================
# model.mk  Murphi model checks of the slice ordering rules
# ============================================================================

MODEL_BUILD ?= build/murphi

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) sh murphi/run.sh
