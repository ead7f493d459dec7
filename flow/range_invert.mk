# =============================================================================
# range_invert.mk
# Patched copy and synthesis of the range-invert ECO
# =============================================================================

PYTHON ?= python3

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Both grades share one copy, in the 1.06 GHz grade's folder
RANGE_INVERT_COPY    ?= $(GRADE_BUILD_1060)/range_invert
RANGE_INVERT_PATCHES ?= eco/range_invert
RANGE_INVERT_SCRATCH  = $(RANGE_INVERT_COPY).new

# Each patch, and the files that it may change
RANGE_INVERT_PATCH_NAMES = rtl model bench
RANGE_INVERT_MAY_rtl     = rtl/*
RANGE_INVERT_MAY_model   = model/fogbank_model.py|tests/gen_cases.py
RANGE_INVERT_MAY_bench   = tb/fogbank_tb.sv|tb/netlist/fogbank_part_handoff_tb.sv

RANGE_INVERT_PATCH_FILES = $(foreach name,$(RANGE_INVERT_PATCH_NAMES),$(RANGE_INVERT_PATCHES)/$(name).patch)

# Released description and the name of the copy's
RANGE_INVERT_DESIGNS ?= design.json:fogbank_top.json \
                        designs/fogbank_part.json:fogbank_part.json \
                        designs/fogbank_top_1200.json:fogbank_top_1200.json \
                        designs/fogbank_part_1200.json:fogbank_part_1200.json
RANGE_INVERT_RELEASED = $(foreach pair,$(RANGE_INVERT_DESIGNS),$(firstword $(subst :, ,$(pair))))

RANGE_INVERT_CASES ?= $(PYTHON) $(RANGE_INVERT_SCRATCH)/tests/gen_cases.py --invert-cases $(RANGE_INVERT_SCRATCH)/cases

# The short workload of the routed-netlist runs, which are no bench runs
RANGE_INVERT_HANDOFF_CASE ?= $(PYTHON) $(RANGE_INVERT_SCRATCH)/tests/gen_cases.py \
  --invert-handoff $(RANGE_INVERT_SCRATCH)/handoff

# The copy is remade when the content of an input changes, not its date. The
# digest of every input is rewritten only when it differs, and the copy is
# built in a scratch folder and synchronized by content, so that an unchanged
# file keeps its date and its synthesis is not redone.
.PHONY: range-invert-copy range-invert-inputs
range-invert-copy: $(RANGE_INVERT_COPY)/inputs.sha256

$(RANGE_INVERT_COPY).inputs: range-invert-inputs
	@for patch in $(RANGE_INVERT_PATCH_FILES); do \
	  [ -f $$patch ] || { echo "FAIL  $$patch is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ echo '$(RANGE_INVERT_CASES)'; echo '$(RANGE_INVERT_HANDOFF_CASE)'; echo '$(RANGE_INVERT_DESIGNS)'; \
	   find rtl model tb -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum tests/gen_cases.py $(RANGE_INVERT_PATCH_FILES) $(RANGE_INVERT_RELEASED) \
	     flow/range_invert_designs.py flow/range_invert.mk; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# $(1) patch name. A patch is made against the released files, so it must
# apply without fuzz.
range_invert_patch = \
  files=$$(sed -n 's@^\(---\|+++\) [ab]/\([^[:space:]]*\).*@\2@p' $(RANGE_INVERT_PATCHES)/$(1).patch); \
  [ -n "$$files" ] || { echo "FAIL  $(RANGE_INVERT_PATCHES)/$(1).patch names no file under a/ or b/"; exit 1; }; \
  for file in $$files; do \
    case $$file in $(RANGE_INVERT_MAY_$(1))) ;; \
      *) echo "FAIL  $(RANGE_INVERT_PATCHES)/$(1).patch changes $$file"; exit 1 ;; esac; \
  done; \
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RANGE_INVERT_SCRATCH) \
    < $(RANGE_INVERT_PATCHES)/$(1).patch > $(RANGE_INVERT_SCRATCH)/$(1).patch.log 2>&1 \
    || { cat $(RANGE_INVERT_SCRATCH)/$(1).patch.log; echo "FAIL  $(RANGE_INVERT_PATCHES)/$(1).patch does not apply"; exit 1; }

range_invert_pairs = $(foreach pair,$(RANGE_INVERT_DESIGNS),--pair $(subst :, ,$(pair)))

$(RANGE_INVERT_COPY)/inputs.sha256: $(RANGE_INVERT_COPY).inputs
	rm -rf $(RANGE_INVERT_SCRATCH)
	mkdir -p $(RANGE_INVERT_SCRATCH)/tests
	cp -r rtl model tb $(RANGE_INVERT_SCRATCH)/
	find $(RANGE_INVERT_SCRATCH) -name __pycache__ -prune -exec rm -rf {} +
	cp tests/gen_cases.py $(RANGE_INVERT_SCRATCH)/tests/
	@$(foreach name,$(RANGE_INVERT_PATCH_NAMES),$(call range_invert_patch,$(name)); )
	PYTHONDONTWRITEBYTECODE=1 $(RANGE_INVERT_CASES) || { echo "FAIL  the patched case generator stopped"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 $(RANGE_INVERT_HANDOFF_CASE) || { echo "FAIL  the patched case generator stopped"; exit 1; }
	$(PYTHON) flow/range_invert_designs.py --copy $(RANGE_INVERT_COPY) --tree $(RANGE_INVERT_SCRATCH) $(range_invert_pairs)
	rm -f $(RANGE_INVERT_SCRATCH)/*.patch.log
	cp $< $(RANGE_INVERT_SCRATCH)/inputs.sha256
	mkdir -p $(RANGE_INVERT_COPY)
	rsync -r --checksum --delete $(RANGE_INVERT_SCRATCH)/ $(RANGE_INVERT_COPY)/
	touch $@
	rm -rf $(RANGE_INVERT_SCRATCH)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The release's synthesis of the grade on the copy's RTL. Its netlists are
# the reference for equivalence of the ECO'd layouts.
RANGE_INVERT_BUILD = $(BUILD)/invert

.PHONY: range-invert-synth
range-invert-synth: range-invert-copy
	$(MAKE) --no-print-directory synth-part synth-top SYNTH_RTL=$(RANGE_INVERT_COPY)/rtl \
	  PART_SYNTH=$(RANGE_INVERT_BUILD)/fogbank_part/synth TOP_SYNTH=$(RANGE_INVERT_BUILD)/fogbank_top/synth

# -----------------------------------------------------------------------------
# Function of the patched copy
# -----------------------------------------------------------------------------

PART_INVERT_CONFIG = signoff/$(PART_NAME)_invert.toml
TOP_INVERT_CONFIG  = signoff/$(TOP_NAME)_invert.toml

.PHONY: function-invert function-part-invert function-top-invert
function-part-invert: range-invert-copy
	signoff run $(PART_INVERT_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_part_invert

function-top-invert: range-invert-copy
	signoff run $(TOP_INVERT_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_invert

# Both levels side by side, since each spends most of its three minutes
# building the bench on about two threads
function-invert: range-invert-copy
	$(MAKE) --no-print-directory -j 2 function-part-invert function-top-invert

# -----------------------------------------------------------------------------
# Patched copy on bad inputs
# -----------------------------------------------------------------------------

# Each case builds a copy of its own from a broken input, and must fail with
# the reason that was broken
RANGE_INVERT_BAD = $(BUILD)/bad-inputs/range_invert

# $(1) case name, $(2) settings, $(3) text that the failure must show
range_invert_expect_failure = echo "--- $(1)"; \
  if $(MAKE) --no-print-directory range-invert-copy RANGE_INVERT_COPY=$(RANGE_INVERT_BAD)/$(1) $(2) \
       > $(RANGE_INVERT_BAD)/$(1).log 2>&1; then \
    echo "passed on a bad input"; exit 1; \
  fi; \
  grep -q -e '$(3)' $(RANGE_INVERT_BAD)/$(1).log || { tail -n 5 $(RANGE_INVERT_BAD)/$(1).log; echo "failed, but without '$(3)'"; exit 1; }; \
  [ ! -e $(RANGE_INVERT_BAD)/$(1)/inputs.sha256 ] || { echo "left a copy behind"; exit 1; }; \
  echo "failed as expected: $$(grep -m 1 -e '$(3)' $(RANGE_INVERT_BAD)/$(1).log)"

# Case generators that break their output, in each case's scratch folder
range_invert_bad_scratch = $(RANGE_INVERT_BAD)/$(1).new
range_invert_bad_cases = $(PYTHON) $(call range_invert_bad_scratch,$(1))/tests/gen_cases.py \
  --invert-cases $(call range_invert_bad_scratch,$(1))/cases

RANGE_INVERT_NO_CASES = mkdir -p $(call range_invert_bad_scratch,no_cases)/cases
RANGE_INVERT_NO_EXPECTED = $(call range_invert_bad_cases,case_without_expected) && \
  find $(call range_invert_bad_scratch,case_without_expected)/cases -name expected.hex | head -n 1 | xargs rm
RANGE_INVERT_UNKNOWN_RUN = $(call range_invert_bad_cases,case_unknown_run) && \
  mkdir -p $(call range_invert_bad_scratch,case_unknown_run)/cases/no_such_run && \
  cp tests/cases/blocks/packets.hex tests/cases/blocks/expected.hex \
    $(call range_invert_bad_scratch,case_unknown_run)/cases/no_such_run/

.PHONY: range-invert-copy-fails-on-bad-input
range-invert-copy-fails-on-bad-input:
	@rm -rf $(RANGE_INVERT_BAD) && mkdir -p $(RANGE_INVERT_BAD)/stale $(RANGE_INVERT_BAD)/outside
	@cp $(RANGE_INVERT_PATCH_FILES) $(RANGE_INVERT_BAD)/stale/
	@awk '/^@@/ { hunk = 1 } hunk && !done && /^ / { print " stale context"; done = 1; next } { print }' \
	  $(RANGE_INVERT_PATCHES)/rtl.patch > $(RANGE_INVERT_BAD)/stale/rtl.patch
	@cp $(RANGE_INVERT_PATCH_FILES) $(RANGE_INVERT_BAD)/outside/
	@sed -e '/^\(diff --git\|---\|+++\) /s@\([ab]\)/rtl/@\1/tb/@g' $(RANGE_INVERT_PATCHES)/rtl.patch \
	  > $(RANGE_INVERT_BAD)/outside/rtl.patch
	@sed -e 's|"rtl/top/fogbank_top.sv"|"rtl/top/fogbank_gone.sv"|' design.json > $(RANGE_INVERT_BAD)/design.json
	@$(call range_invert_expect_failure,patch_missing,RANGE_INVERT_PATCHES=$(RANGE_INVERT_BAD)/none,patch is missing)
	@$(call range_invert_expect_failure,patch_stale,RANGE_INVERT_PATCHES=$(RANGE_INVERT_BAD)/stale,rtl.patch does not apply)
	@$(call range_invert_expect_failure,patch_outside,RANGE_INVERT_PATCHES=$(RANGE_INVERT_BAD)/outside,rtl.patch changes tb/)
	@$(call range_invert_expect_failure,no_cases,RANGE_INVERT_CASES='$(RANGE_INVERT_NO_CASES)',no ECO case in)
	@$(call range_invert_expect_failure,case_without_expected, \
	  RANGE_INVERT_CASES='$(RANGE_INVERT_NO_EXPECTED)',has no expected.hex)
	@$(call range_invert_expect_failure,case_unknown_run, \
	  RANGE_INVERT_CASES='$(RANGE_INVERT_UNKNOWN_RUN)',no_such_run is not a run of the bench)
	@$(call range_invert_expect_failure,released_path_missing, \
	  RANGE_INVERT_DESIGNS=$(RANGE_INVERT_BAD)/design.json:fogbank_top.json,rtl/top/fogbank_gone.sv. which does not exist)
	@echo "the patched copy failed on each bad input"
