# =============================================================================
# Makefile
# Build, check and sign-off targets for fogbank-dfe
# =============================================================================

BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

.DEFAULT_GOAL := ci

include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk

SIGNOFF_OUT := $(BUILD)/signoff-runs

.PHONY: ci lock function-top function-part early-part early-top

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

lock:
	signoff lock

function-top:
	signoff run signoff/fogbank_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_top

function-part:
	signoff run signoff/fogbank_part.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_part

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

early-part: place-part
	signoff run signoff/fogbank_part.toml --early $(PART_PLACED_DEF) --out $(SIGNOFF_OUT)/early_part

early-top: synth-top
	signoff run signoff/fogbank_top.toml --early $(TOP_SYNTH)/fogbank_top.v --out $(SIGNOFF_OUT)/early_top

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: lock function-top function-part place-part check-part equiv-placed-part early-part early-top
