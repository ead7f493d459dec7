# =============================================================================
# Makefile
# Build, check and sign-off targets for fogbank-dfe
# =============================================================================

# The grade: 1060 (1.06 GHz, the released grade) or 1200 (1.2 GHz). Each has
# its own build folder and sign-off configurations, so that neither
# overwrites the other.
GRADE ?= 1060
include flow/grade.mk

# A BUILD given on the command line serves trials; otherwise the grade's
# folder, also where an outer make exported another grade's
ifneq ($(origin BUILD),command line)
BUILD := $(GRADE_BUILD)
endif
THREADS ?= 4

export BUILD THREADS

.DEFAULT_GOAL := ci

include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include flow/own_checks.mk
include flow/crosstalk_timing.mk
include flow/crosstalk_nets.mk
include flow/ir.mk
include flow/handoff.mk
include flow/range_invert.mk
include flow/eco_invert.mk
include flow/eco_xtalk.mk
include tools/netsim.mk
include tools/handoff_sims.mk
include tools/power_sim.mk
include tools/latency.mk
include tools/released_bench.mk
include tools/status_check.mk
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
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

function-part:
	signoff run $(PART_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/function_part

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

early-part: place-part
	signoff run $(PART_CONFIG) --early $(PART_PLACED_DEF) --out $(SIGNOFF_OUT)/early_part

early-top: place-top
	signoff run $(TOP_CONFIG) --early $(TOP_PLACED_DEF) --out $(SIGNOFF_OUT)/early_top

# The 1.2 GHz grade in CI: both levels' constraints on their synthesized
# netlists, where the partition's ports stand for its views
.PHONY: early-synth early-1200
early-synth: synth-part synth-top
	signoff run $(PART_CONFIG) --early $(BUILD)/fogbank_part/synth/fogbank_part.v --out $(SIGNOFF_OUT)/early_synth_part
	signoff run $(TOP_CONFIG) --early $(BUILD)/fogbank_top/synth/fogbank_top.v --out $(SIGNOFF_OUT)/early_synth_top

early-1200: grade-designs
	$(MAKE) --no-print-directory early-synth GRADE=1200

# The 1.2 GHz grade's design descriptions match the released grade's but for
# the period
.PHONY: grade-designs
grade-designs:
	$(PYTHON) flow/grade_designs.py --check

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
	    --config flow/fogbank_part/config.mk --limits $(PART_LIMITS) \
	    --lef $(LAYOUT_PART_LEFS) --pending $(BAD)/pending > $(BAD)/pending.log 2>&1
	sed -e 's/- VDD ( PIN VDD ) ( \* VDD )/- VDD ( PIN VDD )/' $(PART_PLACED_DEF) > $(BAD)/unpowered.def
	env LEFS='$(LAYOUT_PART_LEFS)' DEF=$(PART_PLACED_DEF) openroad -no_init -exit flow/check_supply_def.tcl > $(BAD)/supply_good.log 2>&1
	! env LEFS='$(LAYOUT_PART_LEFS)' DEF=$(BAD)/unpowered.def openroad -no_init -exit flow/check_supply_def.tcl > $(BAD)/supply.log 2>&1
	@echo "every own check failed on its bad input"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The release is the base levels' databases with the range-invert ECO and
# the crosstalk repair made in them. make signoff rebuilds the base levels,
# checks them byte for byte, makes the ECO at both levels and runs the
# command on the ECO's configurations, partition first, since the top's run
# reads the partition's, then the own checks on the edited levels.
# signoff-base signs off the base levels alone under their own
# configurations, in either grade. Every step runs even when one before it
# fails, and the target fails at the end if any did.
SIGNOFF_STEPS      = signoff-part-invert signoff-top-invert own-checks-invert
SIGNOFF_BASE_STEPS = signoff-part signoff-top own-checks

signoff_steps = status=0; \
  for step in $(1); do \
    $(MAKE) --no-print-directory $$step || status=1; \
  done; \
  exit $$status

# SIGNOFF_ARGS passes options to each run, --record to renew runs/signoff.csv
.PHONY: signoff signoff-base signoff-part signoff-top signoff-part-invert signoff-top-invert own-checks
signoff: lock
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-base: lock
	$(call signoff_steps,$(SIGNOFF_BASE_STEPS))

signoff-part: final-part abstract-part
	signoff run $(PART_CONFIG) $(SIGNOFF_ARGS)

signoff-top: final-top
	signoff run $(TOP_CONFIG) $(SIGNOFF_ARGS)

signoff-part-invert: eco-invert-part range-invert-synth
	signoff run $(PART_INVERT_CONFIG) $(SIGNOFF_ARGS)

signoff-top-invert: eco-xtalk-top range-invert-synth
	signoff run $(TOP_INVERT_CONFIG) $(SIGNOFF_ARGS)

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

CI_STEPS = lock function-top function-part place-part check-part equiv-placed-part early-part \
           early-top place-top check-top checks-fail-on-bad-input drain-mutant-proof \
           drain-mutant-proof-fails-on-bad-input early-1200 \
           status-check status-check-fails-on-bad-input

# The range-invert ECO's function, on about four threads beside the steps
# above, and with its log printed after them
CI_INVERT_STEPS = range-invert-copy function-invert range-invert-copy-fails-on-bad-input \
                  released-bench released-bench-fails-on-bad-input

.PHONY: ci-invert
ci:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/ci_invert.status
	{ $(MAKE) --no-print-directory -j1 ci-invert > $(BUILD)/ci_invert.log 2>&1; echo $$? > $(BUILD)/ci_invert.status; } & \
	$(MAKE) --no-print-directory -j1 $(CI_STEPS); status=$$?; \
	wait; \
	echo "--- range-invert ECO"; cat $(BUILD)/ci_invert.log; \
	[ "$$(cat $(BUILD)/ci_invert.status 2>/dev/null)" = 0 ] || { echo "the range-invert ECO's steps failed"; status=1; }; \
	exit $$status

ci-invert: $(CI_INVERT_STEPS)
