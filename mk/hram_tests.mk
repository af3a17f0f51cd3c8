# ============================================================================
# hram_tests.mk  HyperRAM device model and controller unit tests
# ============================================================================

HRAM_BUILD := $(BUILD)/hram_tests
hram_hash   = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-12)

HRAM_VFLAGS := --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-hram full-hram
test: test-hram
full: full-hram

# ---- builds ----------------------------------------------------------------
# The controller's modules are found by name under -y, so the hash covers
# every platform file and primitive model.
HRAM_LIBRARY := $(sort $(wildcard rtl/platform/*.v) $(filter-out %/EHXPLLL.v,$(wildcard rtl/sim/ecp5/*.v)))
HRAM_MODEL   := tests/hram/hyperram_model.v

HRAM_MODEL_IN  := tests/hram/model_tb.v $(HRAM_MODEL) mk/hram_tests.mk
HRAM_MODEL_BIN := $(HRAM_BUILD)/model-$(call hram_hash,$(HRAM_MODEL_IN))/model_tb
$(HRAM_MODEL_BIN):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator $(HRAM_VFLAGS) --top-module model_tb --Mdir $(@D) -o model_tb \
	    tests/hram/model_tb.v $(HRAM_MODEL) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

HRAM_UNIT_IN  := tests/hram/hram_tb.v $(HRAM_MODEL) $(HRAM_LIBRARY) mk/hram_tests.mk
HRAM_UNIT_BIN := $(HRAM_BUILD)/unit-$(call hram_hash,$(HRAM_UNIT_IN))/hram_tb
$(HRAM_UNIT_BIN):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator $(HRAM_VFLAGS) --top-module hram_tb --Mdir $(@D) -o hram_tb \
	    -y rtl/platform -y rtl/sim/ecp5 tests/hram/hram_tb.v $(HRAM_MODEL) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The same testbench in Icarus, where a released pad floats and a driver
# fight shows as unknown, which the two-state build cannot see. Only this
# build checks that DQ and RWDS float during an hram reset.
HRAM_ICARUS_VVP := $(HRAM_BUILD)/icarus-$(call hram_hash,$(HRAM_UNIT_IN))/hram_tb.vvp
$(HRAM_ICARUS_VVP):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	iverilog -g2012 -DFOUR_STATE -s hram_tb -o $@ -y rtl/platform -y rtl/sim/ecp5 \
	    tests/hram/hram_tb.v $(HRAM_MODEL) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# ---- runs ------------------------------------------------------------------
# Each run is name:expectation:command. A run expected to fail carries a
# planted device fault, and passes only when it ends, not timed out, with a
# summary that counts a failed check. The dll_slow run gives the DDRDLLA
# model 400 edge clock cycles (4 us) to lock, longer than the 0.96 us from an
# hram reset to the controller's first transaction.
HRAM_RUNS := model:pass:$(HRAM_MODEL_BIN) \
             unit:pass:$(HRAM_UNIT_BIN) \
             dll_slow:pass:$(HRAM_UNIT_BIN)@+dll_lock_cycles=400@+bursts=8 \
             unit_icarus:pass:vvp@-n@$(HRAM_ICARUS_VVP)@+bursts=12 \
             fault_read:fail:$(HRAM_UNIT_BIN)@+fault_read@+bursts=8 \
             fault_write:fail:$(HRAM_UNIT_BIN)@+fault_write@+bursts=8 \
             fault_id:fail:$(HRAM_UNIT_BIN)@+fault_id@+bursts=8 \
             fault_cr0:fail:$(HRAM_UNIT_BIN)@+fault_cr0@+bursts=8

define hram_run_all
	@mkdir -p $(HRAM_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(1); do \
	    name=$${run%%:*}; rest=$${run#*:}; expect=$${rest%%:*}; command=$${rest#*:}; \
	    log=$(HRAM_BUILD)/logs/$$name.log; \
	    if timeout $(2) $${command//@/ } > $$log 2>&1; then status=0; else status=$$?; fi; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1 || true); \
	    clean=0; if [ $$status -eq 0 ] && [[ "$$summary" == *" 0 failed" ]]; then clean=1; fi; \
	    if [ "$$expect" = pass ] && [ $$clean -eq 1 ]; then \
	        passed=$$((passed + 1)); echo "PASS $$name: $$summary"; \
	    elif [ "$$expect" = fail ] && [ $$status -ne 124 ] && [ -n "$$summary" ] && [ $$clean -eq 0 ]; then \
	        passed=$$((passed + 1)); echo "PASS $$name (planted fault caught): $$summary"; \
	        grep '^FAIL' $$log | head -3 | sed 's/^/    /' || true; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$name: expected $$expect, exit $$status, $${summary:-no summary}"; \
	        grep -E '^FAIL|ERROR' $$log | head -8 | sed 's/^/    /' || true; \
	    fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test-hram: $(HRAM_MODEL_BIN) $(HRAM_UNIT_BIN) $(HRAM_ICARUS_VVP)
	$(call hram_run_all,$(HRAM_RUNS),1200,test-hram)

# The top-level HyperRAM steps with a planted device fault must fail. The
# top-level binary is made by top_tests.mk, read after this file, so it is
# named in the recipe, and test-top runs first so that a parallel make never
# builds it twice at once.
.PHONY: test-hram-top-fault
test: test-hram-top-fault
test-hram-top-fault: | test-top
	@$(MAKE) --no-print-directory PVERIFY_JOBS=4 $(PVERIFY_TOP_BIN) > /dev/null
	$(call hram_run_all,top_fault_read:fail:$(PVERIFY_TOP_BIN)@+hram_only@+hram_fault_read,1500,test-hram-top-fault)

# ---- outside CI ----------------------------------------------------------------
full-hram: $(HRAM_UNIT_BIN)
	$(call hram_run_all,unit_long:pass:$(HRAM_UNIT_BIN)@+bursts=600@+seed=7,7200,full-hram)
