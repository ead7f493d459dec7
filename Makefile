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
include flow/own_checks.mk
include flow/ir.mk
include flow/handoff.mk
include tools/netsim.mk
include tools/handoff_sims.mk
include tools/power_sim.mk
include tools/latency.mk
include tools/proofs.mk

SIGNOFF_OUT := $(BUILD)/signoff-runs

.PHONY: ci lock function-top function-part early-part early-top handoff

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

lock:
	signoff lock

# The goals need a layout, since the outline is one of them, so they run in
# the whole sign-off run only.
function-top:
	signoff run signoff/fogbank_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

function-part:
	signoff run signoff/fogbank_part.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/function_part

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

early-part: place-part
	signoff run signoff/fogbank_part.toml --early $(PART_PLACED_DEF) --out $(SIGNOFF_OUT)/early_part

early-top: place-top
	signoff run signoff/fogbank_top.toml --early $(TOP_PLACED_DEF) --out $(SIGNOFF_OUT)/early_top

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

# Each own check must fail here, on a copy broken on purpose.
BAD := $(BUILD)/bad-inputs

.PHONY: checks-fail-on-bad-input
checks-fail-on-bad-input: place-part
	rm -rf $(BAD) && mkdir -p $(BAD)
	head -c 200000 $(PART_PLACED_DEF) > $(BAD)/truncated.def
	! $(MAKE) --no-print-directory check-part PART_PLACED_DEF=$(BAD)/truncated.def > $(BAD)/truncated.log 2>&1
	echo "floorplan_fogbank_part_macros  deliberate row under which nothing fails" > $(BAD)/pending
	! $(PYTHON) flow/check_floorplan.py --def $(PART_PLACED_DEF) --plan $(LAYOUT_PART)/floorplan/plan.json \
	    --config flow/fogbank_part/config.mk --limits signoff/fogbank_part.limits.toml \
	    --lef $(LAYOUT_PART_LEFS) --pending $(BAD)/pending > $(BAD)/pending.log 2>&1
	sed -e 's/- VDD ( PIN VDD ) ( \* VDD )/- VDD ( PIN VDD )/' $(PART_PLACED_DEF) > $(BAD)/unpowered.def
	env LEFS='$(LAYOUT_PART_LEFS)' DEF=$(PART_PLACED_DEF) openroad -no_init -exit flow/check_supply_def.tcl > $(BAD)/supply_good.log 2>&1
	! env LEFS='$(LAYOUT_PART_LEFS)' DEF=$(BAD)/unpowered.def openroad -no_init -exit flow/check_supply_def.tcl > $(BAD)/supply.log 2>&1
	@echo "every own check failed on its bad input"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels to GDS, then the command on each, partition first, since the
# top's run reads the partition's. Every step runs even when one before it
# fails, and the target fails at the end if any did.
SIGNOFF_STEPS = signoff-part signoff-top own-checks

.PHONY: signoff signoff-part signoff-top own-checks
signoff: lock
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff-part: final-part abstract-part
	signoff run signoff/fogbank_part.toml

signoff-top: final-top
	signoff run signoff/fogbank_top.toml

# The project's own checks on the final layouts and netlists, each of which
# also fails once on a broken input
OWN_CHECKS = flat-timing clock-report layout-metrics added-cells netlist-sims ir latency \
             own-checks-fail-on-bad-input netlist-sims-fail-on-bad-input \
             ir-fails-on-bad-input latency-fails-on-bad-input eco-fails-on-bad-input

own-checks: final-top
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: lock function-top function-part place-part check-part equiv-placed-part early-part \
    early-top place-top check-top checks-fail-on-bad-input drain-mutant-proof \
    drain-mutant-proof-fails-on-bad-input
