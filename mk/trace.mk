# ============================================================================
# trace.mk  trace writer and replay reader on the subsystem
# ============================================================================

TRACE_BUILD   := $(BUILD)/trace
TRACE_RTL     := $(sort $(wildcard rtl/subsystem/*.v)) rtl/platform/trace_writer.v \
                 rtl/platform/replay_reader.v
TRACE_FILES   := tests/trace/trace_harness.v tests/trace/trace_tb.cpp
TRACE_SUPPORT := $(sort $(wildcard tests/unit/*.h tests/subsystem/*.h))
TRACE_MODEL   := model/softfloat32.c model/qrd_model.c model/qrd_case.c
TRACE_CASES   := tests/cases/random_m13_n5_r3.case tests/cases/deficient_m5_n12.case \
                 tests/cases/random_m40_n16_r8.case tests/cases/random_m256_n32_r12.case

trace_hash = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-12)

.PHONY: lint-trace test-trace
lint: lint-trace
test: test-trace

# ---- lint ------------------------------------------------------------------
lint-trace:
	@mkdir -p $(TRACE_BUILD)/lint
	@status=0; for unit in trace_writer replay_reader; do \
	    verilator --lint-only -Wall --top-module $$unit rtl/platform/$$unit.v \
	        > $(TRACE_BUILD)/lint/$$unit.log 2>&1 \
	    && iverilog -g2005 -o /dev/null -s $$unit rtl/platform/$$unit.v \
	        >> $(TRACE_BUILD)/lint/$$unit.log 2>&1 \
	    || { status=1; echo "FAIL lint $$unit"; grep -v '^ ' $(TRACE_BUILD)/lint/$$unit.log | head -10; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "lint-trace: 2 passed, 0 failed"; \
	else echo "lint-trace: failed"; exit 1; fi

# ---- testbench, FPGA view of the cells ---------------------------------------
TRACE_BIN := $(TRACE_BUILD)/tb-$(call trace_hash,$(TRACE_RTL) $(TRACE_FILES) $(TRACE_SUPPORT) \
                 $(TRACE_MODEL) model/qrd_model.h model/softfloat32.h mk/trace.mk)/Vtrace_harness

$(TRACE_BIN):
	@$(call build_remove,$(TRACE_BUILD)/tb-*) && mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique --top-module trace_harness \
	    -y rtl/subsystem -y rtl/cells/fpga -y rtl/platform --Mdir $(@D) -o Vtrace_harness \
	    -CFLAGS "-O2 -std=c++17 -ffp-contract=off -DQRD_SOFT -I$(CURDIR)/tests/unit \
	             -I$(CURDIR)/tests/subsystem -I$(CURDIR)/model" \
	    tests/trace/trace_harness.v $(CURDIR)/tests/trace/trace_tb.cpp \
	    $(addprefix $(CURDIR)/,$(TRACE_MODEL)) > $(@D)/verilator.log 2>&1 \
	    || { tail -30 $(@D)/verilator.log; exit 1; }

test-trace: $(TRACE_BIN)
	@mkdir -p $(TRACE_BUILD)/logs
	@status=0; $(TRACE_BIN) --seed 1 $(TRACE_CASES) > $(TRACE_BUILD)/logs/trace.log 2>&1 \
	    || status=$$?; \
	grep -m 12 '^FAIL' $(TRACE_BUILD)/logs/trace.log || true; \
	tail -n 1 $(TRACE_BUILD)/logs/trace.log | sed 's/^/test-trace: /'; exit $$status

# ---- trace port held off -----------------------------------------------------
# Back-to-back traced frames with trace_ready low in alternate windows, on the
# probe build of the subsystem testbench: every copy and R stream must match,
# and in at least one run a solve must have waited for the R reads before it.
TRACE_HOLDS := 400 1300 2000

# The binaries are named in verify.mk, which is read after this file, so the
# prerequisites are expanded a second time. A recursive make would build them
# beside the main one in a parallel run.
.SECONDEXPANSION:

.PHONY: test-trace-hold
test: test-trace-hold

test-trace-hold: $$(VERIFY_subsystem_probe_fpga_BIN)
	@mkdir -p $(TRACE_BUILD)/logs
	@status=0; waited=0; for hold in $(TRACE_HOLDS); do \
	    log=$(TRACE_BUILD)/logs/hold_$$hold.log; \
	    $(VERIFY_subsystem_probe_fpga_BIN) --scenario back-to-back --seed 6 --m 64 --n 8 --r 4 \
	        --frames 12 --burst 3 --gap 4200 --trace-copy --trace-hold $$hold > $$log 2>&1 \
	        || status=1; \
	    grep -m 4 '^FAIL' $$log || true; \
	    held=$$(sed -n 's/.*checked, \([0-9]*\) cycles a solve waited.*/\1/p' $$log); \
	    [ -n "$$held" ] || { status=1; held=0; }; \
	    [ "$$held" -gt 0 ] && waited=$$((waited + 1)); \
	    echo "trace hold $$hold: $$(tail -n 1 $$log), $$held cycles a solve waited for R reads"; \
	done; \
	[ $$waited -gt 0 ] || { echo "test-trace-hold: no run made a solve wait"; status=1; }; \
	exit $$status

# ---- both cell views with the trace port in use ------------------------------
# The traced cases on the FPGA and silicon views, every output compared cycle
# by cycle, the trace port included. trace_copy_allow is low in every other
# window of 300 cycles, so copies stop and go while R rows pass them.
.PHONY: test-trace-wrapped
test: test-trace-wrapped

test-trace-wrapped: $$(VERIFY_FPGA) $$(VERIFY_SILICON)
	@mkdir -p $(TRACE_BUILD)/logs
	@status=0; for view in fpga silicon; do \
	    binary=$(VERIFY_FPGA); [ $$view = silicon ] && binary=$(VERIFY_SILICON); \
	    $$binary --scenario cases --seed 21 --trace-copy --trace-copy-hold 300 --ragged $(VERIFY_SMALL_CASES) \
	        --trace $(TRACE_BUILD)/logs/wrapped_$$view.trace > $(TRACE_BUILD)/logs/wrapped_$$view.log 2>&1 \
	        || status=1; \
	    echo "trace wrapped $$view: $$(tail -n 1 $(TRACE_BUILD)/logs/wrapped_$$view.log)"; \
	done; \
	$(VERIFY_FPGA) --compare-traces $(TRACE_BUILD)/logs/wrapped_fpga.trace \
	    $(TRACE_BUILD)/logs/wrapped_silicon.trace > $(TRACE_BUILD)/logs/wrapped_compare.log 2>&1 \
	    || status=1; \
	echo "trace wrapped compare: $$(head -n 1 $(TRACE_BUILD)/logs/wrapped_compare.log)"; \
	$(call build_remove,$(TRACE_BUILD)/logs/wrapped_*.trace); \
	exit $$status
