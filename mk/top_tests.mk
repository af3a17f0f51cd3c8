# ============================================================================
# top_tests.mk  link unit tests and top-level testbench
# ============================================================================

PVERIFY_BUILD := $(BUILD)/pverify
PVERIFY_JOBS  ?= 8
pverify_hash   = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-12)

PVERIFY_VFLAGS  := --build -j $(PVERIFY_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style
PVERIFY_CFLAGS  := -O2 -std=c++17 -ffp-contract=off -I$(CURDIR)/tests/link -I$(CURDIR)/tests/top \
                   -I$(CURDIR)/model

.PHONY: test-link test-top full-top full-hram-top full-looped-top full-steps-top full-narrow-top
test: test-link test-top
full: full-top full-hram-top full-steps-top full-narrow-top

# ---- sources ---------------------------------------------------------------
PVERIFY_CODEC_RTL := rtl/platform/enc8b10b.v rtl/platform/dec8b10b.v
PVERIFY_RX_RTL    := rtl/platform/lvds_rx.v rtl/platform/lvds_rx_io.v rtl/platform/lvds_rx_core.v \
                     rtl/platform/lvds_rx_lane.v rtl/platform/lvds_rx_train.v \
                     rtl/platform/lvds_rx_frame.v rtl/platform/async_fifo.v \
                     rtl/platform/link_supervisor.v $(PVERIFY_CODEC_RTL)
PVERIFY_RX_MODELS := $(addprefix rtl/sim/ecp5/,DELAYF.v IDDRX2F.v ECLKSYNCB.v CLKDIVF.v ECLKBRIDGECS.v)
PVERIFY_LINK_TB   := tests/link/line_code.h tests/link/link_dpi.cpp mk/top_tests.mk

# ---- builds ----------------------------------------------------------------
# Each build folder is named by a hash of everything that goes into it, so a
# change of content rebuilds it and a changed date alone does not.
PVERIFY_CODEC_IN  := tests/link/codec_harness.v tests/link/codec_tb.cpp $(PVERIFY_CODEC_RTL) $(PVERIFY_LINK_TB)
PVERIFY_CODEC_BIN := $(PVERIFY_BUILD)/codec-$(call pverify_hash,$(PVERIFY_CODEC_IN))/codec_tb
$(PVERIFY_CODEC_BIN):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator --cc --exe $(PVERIFY_VFLAGS) --top-module codec_harness --Mdir $(@D) -o codec_tb \
	    -CFLAGS "$(PVERIFY_CFLAGS)" tests/link/codec_harness.v $(PVERIFY_CODEC_RTL) \
	    $(CURDIR)/tests/link/codec_tb.cpp > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The FIFO is built at 16 words, where full is reached quickly, and at the
# 512 words of the bridge and weight FIFOs.
PVERIFY_FIFO_IN := tests/link/fifo_tb.cpp rtl/platform/async_fifo.v $(PVERIFY_LINK_TB)
define pverify_fifo
PVERIFY_FIFO$(1)_BIN := $(PVERIFY_BUILD)/fifo$(1)-$$(call pverify_hash,$(PVERIFY_FIFO_IN))/fifo_tb
$$(PVERIFY_FIFO$(1)_BIN):
	@$$(call build_remove,$$(@D)) && mkdir -p $$(@D)
	verilator --cc --exe $(PVERIFY_VFLAGS) --top-module async_fifo -GWIDTH=32 -GADDRESS_WIDTH=$(2) \
	    --Mdir $$(@D) -o fifo_tb -CFLAGS "$(PVERIFY_CFLAGS) -DFIFO_DEPTH=$(1)" \
	    rtl/platform/async_fifo.v $(CURDIR)/tests/link/fifo_tb.cpp > $$(@D)/build.log 2>&1 \
	    || { tail -20 $$(@D)/build.log; exit 1; }
endef
$(eval $(call pverify_fifo,16,4))
$(eval $(call pverify_fifo,512,9))

PVERIFY_RX_IN  := tests/link/rx_tb.v tests/link/lvds_source.v tests/link/rx_dpi.cpp \
                  $(PVERIFY_RX_RTL) $(PVERIFY_RX_MODELS) $(PVERIFY_LINK_TB)
PVERIFY_RX_BIN := $(PVERIFY_BUILD)/rx-$(call pverify_hash,$(PVERIFY_RX_IN))/rx_tb
$(PVERIFY_RX_BIN):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator --binary --timing $(PVERIFY_VFLAGS) --top-module rx_tb --Mdir $(@D) -o rx_tb \
	    -CFLAGS "$(PVERIFY_CFLAGS)" tests/link/rx_tb.v tests/link/lvds_source.v \
	    $(PVERIFY_RX_RTL) $(PVERIFY_RX_MODELS) $(CURDIR)/tests/link/link_dpi.cpp \
	    $(CURDIR)/tests/link/rx_dpi.cpp > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ---- link unit tests ---------------------------------------------------------
# The receiver runs with lane skew spread over one bit time (2 ns).
PVERIFY_LINK_RUNS := codec:$(PVERIFY_CODEC_BIN) fifo16:$(PVERIFY_FIFO16_BIN) \
                     fifo512:$(PVERIFY_FIFO512_BIN) rx:$(PVERIFY_RX_BIN)@+skew_max_ps=1999

test-link: $(PVERIFY_CODEC_BIN) $(PVERIFY_FIFO16_BIN) $(PVERIFY_FIFO512_BIN) $(PVERIFY_RX_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(PVERIFY_LINK_RUNS); do \
	    name=$${run%%:*}; command=$${run#*:}; \
	    log=$(PVERIFY_BUILD)/logs/$$name.log; \
	    if timeout 900 $${command%%@*} $$(test "$${command#*@}" != "$$command" && echo $${command#*@}) \
	        > $$log 2>&1; \
	    then passed=$$((passed + 1)); echo "PASS $$name: $$(tail -1 $$log)"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name: $$(tail -1 $$log)"; grep '^FAIL' $$log | head -8; fi; \
	done; \
	echo "test-link: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- model library -----------------------------------------------------------
PVERIFY_MODEL_SOURCES := model/softfloat32.c model/qrd_model.c model/qrd_case.c
PVERIFY_MODEL_IN      := $(PVERIFY_MODEL_SOURCES) model/softfloat32.h model/qrd_model.h
PVERIFY_MODEL_LIB     := $(PVERIFY_BUILD)/model-$(call pverify_hash,$(PVERIFY_MODEL_IN))/libqrdmodel.a
$(PVERIFY_MODEL_LIB):
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	for source in $(PVERIFY_MODEL_SOURCES); do \
	    gcc -std=c11 -O2 -ffp-contract=off -DQRD_SOFT -Imodel -c $$source \
	        -o $(@D)/$$(basename $$source .c).o || exit 1; \
	done
	ar rcs $@ $(@D)/*.o

# ---- top-level testbench -------------------------------------------------------
# The PLL model of rtl/sim/ecp5 gives no output clocks under Verilator, so
# the testbench takes its own stand-in for EHXPLLL.
PVERIFY_TOP_RTL := $(sort $(wildcard rtl/platform/*.v rtl/subsystem/*.v rtl/cells/fpga/*.v) \
                          $(filter-out %/EHXPLLL.v,$(wildcard rtl/sim/ecp5/*.v)))
PVERIFY_TOP_TB  := tests/top/top_tb.v tests/top/pll_model.v tests/link/lvds_source.v tests/hram/hyperram_model.v
PVERIFY_TOP_CPP := tests/top/top_dpi.cpp tests/link/link_dpi.cpp
PVERIFY_TOP_IN  := $(PVERIFY_TOP_TB) tests/top/top_bench.vh $(PVERIFY_TOP_CPP) $(PVERIFY_TOP_RTL) $(PVERIFY_LINK_TB) $(PVERIFY_MODEL_IN)
PVERIFY_TOP_BIN := $(PVERIFY_BUILD)/top-$(call pverify_hash,$(PVERIFY_TOP_IN))/top_tb
$(PVERIFY_TOP_BIN): $(PVERIFY_MODEL_LIB)
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator --binary --timing $(PVERIFY_VFLAGS) --top-module top_tb --Mdir $(@D) -o top_tb -Itests/top \
	    -CFLAGS "$(PVERIFY_CFLAGS)" $(PVERIFY_TOP_TB) $(PVERIFY_TOP_RTL) \
	    $(addprefix $(CURDIR)/,$(PVERIFY_TOP_CPP)) $(CURDIR)/$(PVERIFY_MODEL_LIB) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

test-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@log=$(PVERIFY_BUILD)/logs/top.log; \
	status=0; timeout 1500 $(PVERIFY_TOP_BIN) > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $$log || true; \
	if [ $$status -eq 0 ]; then echo "test-top: $$(tail -1 $$log)"; \
	else echo "test-top: $$(tail -1 $$log) (exit $$status)"; exit 1; fi

# ---- full size, outside CI ---------------------------------------------------------
# 256 x 32 matrices back to back at the full link rate, with 8 and with 12
# reference columns, both sizes at once. A size passes only when its run
# exits with status 0 and its last line counts no failure.
full-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@for references in 8 12; do \
	    log=$(PVERIFY_BUILD)/logs/top_full_r$$references; \
	    $(call build_remove,$$log.log $$log.status); \
	    { status=0; timeout 7200 $(PVERIFY_TOP_BIN) +full +references=$$references > $$log.log 2>&1 \
	          || status=$$?; echo $$status > $$log.status; } & \
	done; wait; \
	passed=0; failed=0; \
	for references in 8 12; do \
	    log=$(PVERIFY_BUILD)/logs/top_full_r$$references; \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    grep -E '^(PASS|FAIL)' $$log.log || true; \
	    if [ "$$status" = 0 ] && tail -n 1 $$log.log | grep -q '^[1-9][0-9]* passed, 0 failed$$'; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "r = $$references: $$(tail -n 1 $$log.log 2>/dev/null) (exit $$status)"; \
	done; \
	echo "full-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- HyperRAM steps alone at full size ---------------------------------------
# Replay of 256 x 40 and 256 x 44 matrices, trace records and a ring wrap with
# host DMA, without the link dropouts of full-top, both sizes at once.
full-hram-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@for references in 8 12; do \
	    timeout 7200 $(PVERIFY_TOP_BIN) +full +hram_only +references=$$references \
	        > $(PVERIFY_BUILD)/logs/top_hram_full_r$$references.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for references in 8 12; do \
	    log=$(PVERIFY_BUILD)/logs/top_hram_full_r$$references.log; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if tail -n 1 $$log | grep -q '^[1-9][0-9]* passed, 0 failed$$'; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "r = $$references: $$(tail -n 1 $$log)"; \
	done; \
	echo "full-hram-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- looped replay lists alone at full size ---------------------------------
# The one-slot and two-slot looped lists with recording (SR-12) after the
# first weights, both sizes at once. A run passes only with both steps passed.
full-looped-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@for references in 8 12; do \
	    timeout 3600 $(PVERIFY_TOP_BIN) +full +looped_only +references=$$references \
	        > $(PVERIFY_BUILD)/logs/top_looped_full_r$$references.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for references in 8 12; do \
	    log=$(PVERIFY_BUILD)/logs/top_looped_full_r$$references.log; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if tail -n 1 $$log | grep -q '^[1-9][0-9]* passed, 0 failed$$' && \
	        grep -q '^PASS looped one-slot list' $$log && grep -q '^PASS looped two-slot list' $$log; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "r = $$references: $$(tail -n 1 $$log)"; \
	done; \
	echo "full-looped-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- steps after the HyperRAM steps at full size ---------------------------
# The replay steps (with the cycle count at the longest trace port hold)
# and the clock loss and reset steps run as two runs a size, four at once.
# A run passes only when it exits with status 0 and its last line counts
# no failure.
PVERIFY_STEP_RUNS := replay:8 replay:12 reset:8 reset:12

full-steps-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@for run in $(PVERIFY_STEP_RUNS); do \
	    log=$(PVERIFY_BUILD)/logs/top_steps_$${run%%:*}_r$${run#*:}; \
	    $(call build_remove,$$log.log $$log.status); \
	    { status=0; timeout 9000 $(PVERIFY_TOP_BIN) +full +$${run%%:*}_steps_only +references=$${run#*:} \
	          > $$log.log 2>&1 || status=$$?; echo $$status > $$log.status; } & \
	done; wait; \
	passed=0; failed=0; \
	for run in $(PVERIFY_STEP_RUNS); do \
	    log=$(PVERIFY_BUILD)/logs/top_steps_$${run%%:*}_r$${run#*:}; \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    grep -E '^(PASS|FAIL)' $$log.log || true; \
	    if [ "$$status" = 0 ] && tail -n 1 $$log.log | grep -q '^[1-9][0-9]* passed, 0 failed$$'; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$${run%%:*} steps, r = $${run#*:}: $$(tail -n 1 $$log.log 2>/dev/null) (exit $$status)"; \
	done; \
	echo "full-steps-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- narrow frames at full rate --------------------------------------------
# n = 1 to 7 with r = 1 and r = 12, one run for each m, three at once. A
# run passes only when it exits with status 0, its last line counts no
# failure and all 14 of its sizes report.
PVERIFY_NARROW_ROWS := 256 64 9

full-narrow-top: $(PVERIFY_TOP_BIN)
	@mkdir -p $(PVERIFY_BUILD)/logs
	@for rows in $(PVERIFY_NARROW_ROWS); do \
	    log=$(PVERIFY_BUILD)/logs/top_narrow_m$$rows; \
	    $(call build_remove,$$log.log $$log.status); \
	    { status=0; timeout 3600 $(PVERIFY_TOP_BIN) +narrow_only +narrow_rows=$$rows > $$log.log 2>&1 \
	          || status=$$?; echo $$status > $$log.status; } & \
	done; wait; \
	passed=0; failed=0; \
	for rows in $(PVERIFY_NARROW_ROWS); do \
	    log=$(PVERIFY_BUILD)/logs/top_narrow_m$$rows; \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    sizes=$$(grep -c '^PASS narrow frames\|^FAIL narrow frames' $$log.log || true); \
	    grep -E '^(PASS|FAIL) narrow' $$log.log || true; \
	    if [ "$$status" = 0 ] && [ "$$sizes" = 14 ] && \
	        tail -n 1 $$log.log | grep -q '^[1-9][0-9]* passed, 0 failed$$'; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "m = $$rows: $$sizes sizes, $$(tail -n 1 $$log.log 2>/dev/null) (exit $$status)"; \
	done; \
	echo "full-narrow-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
