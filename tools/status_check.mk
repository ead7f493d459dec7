# =============================================================================
# status_check.mk
# MBIST status stability check bound into the bench
# =============================================================================

BUILD ?= build

STATUS_CHECK_BUILD   ?= $(BUILD)/status_check
STATUS_CHECK_RUNS    ?= mbist mbist_resets
STATUS_CHECK_THREADS ?= 2
STATUS_CHECK_TIMEOUT ?= 600
STATUS_CHECK_RTL     ?= rtl

STATUS_CHECK_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STATUS_CHECK_SOURCES = $(STATUS_CHECK_RTL)/fogbank_pkg.sv \
                       $(sort $(wildcard $(STATUS_CHECK_RTL)/lib/*.sv)) \
                       $(sort $(wildcard $(STATUS_CHECK_RTL)/part/*.sv)) \
                       $(sort $(wildcard $(STATUS_CHECK_RTL)/top/*.sv)) \
                       tb/fogbank_fault_pkg.sv \
                       $(sort $(wildcard rtl/models/*.sv)) \
                       tb/fogbank_tb.sv \
                       tb/fogbank_status_check.sv

# The check reaches inside the top, which the sign-off bench must not, so
# it runs the bench's MBIST runs again with the checker bound in.
# $(1) run
status_check_run = folder=$(STATUS_CHECK_BUILD)/$(1); rm -rf $$folder && mkdir -p $$folder; \
  timeout $(STATUS_CHECK_TIMEOUT) poppy sim -nospecify --seed 1 \
    --threads $(STATUS_CHECK_THREADS) --build-threads $(STATUS_CHECK_THREADS) \
    --cache $(STATUS_CHECK_BUILD)/cache -v $(STATUS_CHECK_CELLS) $(STATUS_CHECK_SOURCES) \
    --top fogbank_tb +test=$(1) +period_ns=$(GRADE_PERIOD_NS_$(GRADE)) > $$folder/sim.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$folder/sim.log && ! grep -q 'ERROR\|BENCH FAIL' $$folder/sim.log; then \
    echo "PASS  $(1): $$(grep -m 1 '^status check' $$folder/sim.log)"; \
  else \
    echo "FAIL  $(1) (exit $$status): $$(grep -m 1 'BENCH FAIL\|ERROR' $$folder/sim.log || tail -n 1 $$folder/sim.log)"; \
    false; \
  fi

.PHONY: status-check

status-check:
	@test -f $(STATUS_CHECK_CELLS) || { echo "FAIL  no cell models at $(STATUS_CHECK_CELLS)"; exit 1; }
	@status=0; \
	for run in $(STATUS_CHECK_RUNS); do \
	  ( $(call status_check_run,$$run) ) || status=1; \
	done; \
	exit $$status

# A controller whose core reset clears done and fail must fail the check
STATUS_CHECK_BAD = $(BUILD)/bad-inputs/status_check

.PHONY: status-check-fails-on-bad-input

status-check-fails-on-bad-input:
	@rm -rf $(STATUS_CHECK_BAD) && mkdir -p $(STATUS_CHECK_BAD)
	@cp -r rtl $(STATUS_CHECK_BAD)/rtl
	@perl -0pi -e 's/(\n        )(if \(\(state == RUN\) && request && finished\) begin\n            done <=)/$$1if (rst) begin\n            done <= 5\x27d0;\n            fail <= 5\x27d0;\n        end else $$2/' \
	  $(STATUS_CHECK_BAD)/rtl/top/fogbank_bist_ctrl.sv
	@grep -q "done <= 5'd0" $(STATUS_CHECK_BAD)/rtl/top/fogbank_bist_ctrl.sv || { echo "FAIL  the bad copy was not made"; exit 1; }
	@! $(MAKE) --no-print-directory status-check STATUS_CHECK_RTL=$(STATUS_CHECK_BAD)/rtl \
	    STATUS_CHECK_BUILD=$(STATUS_CHECK_BAD)/runs STATUS_CHECK_RUNS=mbist_resets > $(STATUS_CHECK_BAD)/check.log 2>&1
	@grep -m 1 'changed from' $(STATUS_CHECK_BAD)/check.log
	@echo "the status check failed on a controller whose core reset clears done and fail"
