# ============================================================================
# verify.mk  unit and subsystem testbenches
# ============================================================================

VERIFY_BUILD    := $(BUILD)/verify
VERIFY_JOBS     ?= 4
VERILATOR       ?= verilator
VERIFY_CFLAGS   := -O2 -std=c++17 -ffp-contract=off -I$(CURDIR)/tests/unit -I$(CURDIR)/tests/subsystem \
                   -I$(CURDIR)/model
VERIFY_VFLAGS   := --cc --exe --build -j $(VERIFY_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTITOP --x-assign unique --x-initial unique

VERIFY_SUBSYSTEM_RTL := $(sort $(wildcard rtl/subsystem/*.v))
VERIFY_RTL_DATA      := $(sort $(wildcard rtl/subsystem/*.hex rtl/subsystem/*.mem))
VERIFY_SUPPORT       := $(sort $(wildcard tests/unit/*.h tests/subsystem/*.h)) mk/verify.mk

verify_hash = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-12)

# Units are found by module name under -y, so a hash over every RTL file
# stands in for the files each build actually reads.
VERIFY_HASHED = $(VERIFY_SUBSYSTEM_RTL) $(VERIFY_RTL_DATA) $(sort $(wildcard rtl/cells/*/*.v)) \
                $(VERIFY_SUPPORT) $(VERIFY_MODEL_SOURCES) $(VERIFY_MODEL_HEADERS)

.PHONY: test-verify full-verify verify-unit verify-unit-full verify-subsystem \
        verify-subsystem-full
test: test-verify
full: full-verify

# ---- model library ---------------------------------------------------------
# The bit-exact model's arithmetic and solve, linked into every testbench.
VERIFY_MODEL_SOURCES := model/softfloat32.c model/qrd_model.c model/qrd_case.c
VERIFY_MODEL_HEADERS := model/softfloat32.h model/qrd_model.h
VERIFY_MODEL_LIB := $(VERIFY_BUILD)/model-$(call verify_hash,$(VERIFY_MODEL_SOURCES) $(VERIFY_MODEL_HEADERS))/libqrdmodel.a
$(VERIFY_MODEL_LIB):
	@$(call build_remove,$(VERIFY_BUILD)/model-*) && mkdir -p $(@D)
	for source in $(VERIFY_MODEL_SOURCES); do \
	    gcc -std=c11 -O2 -ffp-contract=off -DQRD_SOFT -Imodel -c $$source -o $(@D)/$$(basename $$source .c).o; \
	done
	ar rcs $@ $(@D)/*.o

# ---- verilated builds ------------------------------------------------------
# Each build folder is named by a hash of the files that go into it, so a
# change of content rebuilds it and a changed date alone does not.
# $(1) name, $(2) top module, $(3) Verilog files, $(4) testbench files,
# $(5) extra Verilator options
define verify_build
VERIFY_$(1)_BIN := $(VERIFY_BUILD)/$(1)-$$(call verify_hash,$(3) $(4) $(VERIFY_HASHED))/V$(2)
$$(VERIFY_$(1)_BIN): $(VERIFY_MODEL_LIB)
	@$(call build_remove,$(VERIFY_BUILD)/$(1)-*) && mkdir -p $$(@D)
	$(VERILATOR) $(VERIFY_VFLAGS) $(5) --top-module $(2) --Mdir $$(@D) -o V$(2) \
	    -CFLAGS "$(VERIFY_CFLAGS)" $(3) $(addprefix $(CURDIR)/,$(4)) \
	    $(CURDIR)/$(VERIFY_MODEL_LIB) > $$(@D)/verilator.log 2>&1 \
	    || { tail -30 $$(@D)/verilator.log; exit 1; }
endef

VERIFY_UNIT_FLAGS := -y rtl/subsystem -y rtl/cells/fpga

$(eval $(call verify_build,fp_add,fp_add,rtl/subsystem/fp_add.v,tests/unit/fp_unit_tb.cpp,-CFLAGS -DUNIT_ADD))
$(eval $(call verify_build,fp_mul,fp_mul,rtl/subsystem/fp_mul.v,tests/unit/fp_unit_tb.cpp,))
$(eval $(call verify_build,pivot_unit,pivot_unit,rtl/subsystem/pivot_unit.v,tests/unit/pivot_unit_tb.cpp,$(VERIFY_UNIT_FLAGS)))
$(eval $(call verify_build,secded,secded_harness,tests/unit/secded_harness.v,tests/unit/secded_tb.cpp,$(VERIFY_UNIT_FLAGS)))
$(eval $(call verify_build,column_memory,column_memory,rtl/subsystem/column_memory.v,tests/unit/column_memory_tb.cpp,$(VERIFY_UNIT_FLAGS)))

# ---- unit tests ------------------------------------------------------------
# Each run writes its log under build/verify/logs; the closing line of every
# log is "N passed, N failed".
VERIFY_LOGS := $(VERIFY_BUILD)/logs

verify_run = mkdir -p $(VERIFY_LOGS) && ( status=0; $(1) > $(VERIFY_LOGS)/$(2).log 2>&1 || status=$$?; \
    tail -n 1 $(VERIFY_LOGS)/$(2).log | sed 's/^/$(2): /'; \
    if [ $$status -ne 0 ]; then grep -m 12 '^FAIL' $(VERIFY_LOGS)/$(2).log || true; fi; \
    exit $$status )

.PHONY: verify-fp-add verify-fp-mul verify-pivot verify-pivot-exhaustive verify-secded \
        verify-column-memory
verify-unit: verify-fp-add verify-fp-mul verify-pivot verify-secded verify-column-memory

verify-fp-add: $(VERIFY_fp_add_BIN)
	@$(call verify_run,$< --seed 1 --random 200000,fp_add)

verify-fp-mul: $(VERIFY_fp_mul_BIN)
	@$(call verify_run,$< --seed 1 --random 200000,fp_mul)

verify-pivot: $(VERIFY_pivot_unit_BIN)
	@$(call verify_run,$< --seed 1 --sampled 100000 $(VERIFY_PIVOT_LATENCY),pivot_unit)

verify-secded: $(VERIFY_secded_BIN)
	@$(call verify_run,$< --seed 1,secded)

verify-column-memory: $(VERIFY_column_memory_BIN)
	@$(call verify_run,$< --seed 1,column_memory)

# The exhaustive sweep is cut into shards that run side by side.
VERIFY_PIVOT_SHARDS := 0 1 2 3 4 5 6 7 8 9 10 11
VERIFY_PIVOT_LATENCY = $(shell sed -n 's/.*localparam[^=]*PIVOT_LATENCY *= *\([0-9]*\).*/--latency \1/p' \
                          rtl/subsystem/pivot_unit.v 2>/dev/null | head -1)
verify-pivot-exhaustive: $(addprefix verify-pivot-shard-,$(VERIFY_PIVOT_SHARDS))
verify-pivot-shard-%: $(VERIFY_pivot_unit_BIN)
	@$(call verify_run,$< --exhaustive --first $$(( $* * 699051 )) --count 699051 \
	    $(VERIFY_PIVOT_LATENCY),pivot_exhaustive_$*)

verify-unit-full: verify-unit verify-pivot-exhaustive

# ---- subsystem builds ------------------------------------------------------
# The FPGA view (wrapped) and the silicon view (unwrapped) differ only in the
# cell files.
$(eval $(call verify_build,subsystem_fpga,qrd_subsystem,rtl/subsystem/qrd_subsystem.v,tests/subsystem/subsystem_tb.cpp,-y rtl/subsystem -y rtl/cells/fpga -CFLAGS -DVIEW_FPGA))
$(eval $(call verify_build,subsystem_silicon,qrd_subsystem,rtl/subsystem/qrd_subsystem.v,tests/subsystem/subsystem_tb.cpp,-y rtl/subsystem -y rtl/cells/silicon -CFLAGS -DVIEW_SILICON))

$(eval $(call verify_build,engine,engine_harness,tests/subsystem/engine_harness.v,tests/subsystem/engine_tb.cpp,$(VERIFY_UNIT_FLAGS)))
$(eval $(call verify_build,engine_silicon,engine_harness,tests/subsystem/engine_harness.v,tests/subsystem/engine_tb.cpp,-y rtl/subsystem -y rtl/cells/silicon))

# The probe builds wrap the subsystem and bring out the column SRAM write
# ports for the capture steering scenario.
$(eval $(call verify_build,subsystem_probe_fpga,subsystem_probe,tests/subsystem/subsystem_probe.v,tests/subsystem/subsystem_tb.cpp,-y rtl/subsystem -y rtl/cells/fpga -CFLAGS -DVIEW_FPGA -CFLAGS -DSUBSYSTEM_PROBE))
$(eval $(call verify_build,subsystem_probe_silicon,subsystem_probe,tests/subsystem/subsystem_probe.v,tests/subsystem/subsystem_tb.cpp,-y rtl/subsystem -y rtl/cells/silicon -CFLAGS -DVIEW_SILICON -CFLAGS -DSUBSYSTEM_PROBE))

VERIFY_FPGA    = $(VERIFY_subsystem_fpga_BIN)
VERIFY_SILICON = $(VERIFY_subsystem_silicon_BIN)

# ---- subsystem tests -------------------------------------------------------
VERIFY_CASES      := $(sort $(wildcard tests/cases/*.case))
VERIFY_FULL_CASES := $(shell grep -l '^qrd-case 256 32 ' $(VERIFY_CASES) /dev/null 2>/dev/null)
VERIFY_SMALL_CASES := $(filter-out $(VERIFY_FULL_CASES),$(VERIFY_CASES))
VERIFY_CI_FULL_CASE := tests/cases/random_m256_n32_r8.case tests/cases/random_m256_n32_r12.case

# Full-size cases of the CI engine run. Any other full-size case runs only in
# the long runs, so that a new one does not lengthen CI.
VERIFY_CI_ENGINE_CASES := $(addprefix tests/cases/,random_m256_n32_r8.case random_m256_n32_r12.case \
                          deficient_m256_n32_r8.case ill_m256_n32_cond1e2.case \
                          ill_m256_n32_cond1e4.case ill_m256_n32_cond1e6.case)

.PHONY: verify-engine verify-engine-full verify-engine-wrapped verify-cases verify-cases-silicon verify-zero-columns verify-small-dependent \
        verify-limits verify-back-to-back verify-reference-swap verify-ecc verify-reset verify-wrapped \
        verify-torn verify-replay verify-cases-trace verify-saturation verify-stray \
        verify-cases-full verify-cases-full-silicon verify-limits-full verify-back-to-back-full \
        verify-wrapped-full verify-limits-silicon verify-flush verify-torn-scales
verify-subsystem: verify-engine verify-engine-wrapped verify-cases verify-cases-silicon verify-zero-columns verify-small-dependent \
                  verify-limits verify-back-to-back verify-reference-swap verify-ecc verify-reset \
                  verify-torn verify-replay verify-cases-trace verify-saturation \
                  verify-stray verify-flush verify-torn-scales verify-wrapped
verify-subsystem-full: verify-subsystem verify-engine-full verify-cases-full verify-cases-full-silicon \
                       verify-limits-full verify-limits-silicon verify-back-to-back-full \
                       verify-wrapped-full

# Engine alone on the column memory, matrices loaded from the testbench.
verify-engine: $(VERIFY_engine_BIN)
	@$(call verify_run,$< --seed 1 --generated --random-count 30 $(VERIFY_SMALL_CASES) $(VERIFY_CI_ENGINE_CASES),engine)

# Engine on both cell views, same stimulus, outputs compared cycle by cycle.
verify-engine-wrapped: $(VERIFY_engine_BIN) $(VERIFY_engine_silicon_BIN)
	@$(call verify_run,$(VERIFY_engine_BIN) --seed 4 --generated $(VERIFY_SMALL_CASES) \
	    --trace $(VERIFY_LOGS)/engine_wrapped_fpga.trace,engine_wrapped_fpga) && \
	$(call verify_run,$(VERIFY_engine_silicon_BIN) --seed 4 --generated $(VERIFY_SMALL_CASES) \
	    --trace $(VERIFY_LOGS)/engine_wrapped_silicon.trace,engine_wrapped_silicon) && \
	$(call verify_run,$(VERIFY_engine_BIN) --compare-traces $(VERIFY_LOGS)/engine_wrapped_fpga.trace \
	    $(VERIFY_LOGS)/engine_wrapped_silicon.trace,engine_wrapped_compare)

verify-engine-full: $(VERIFY_engine_BIN)
	@$(call verify_run,$< --seed 2 --generated --random-count 300 $(VERIFY_CASES),engine_full)

verify-cases: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario cases --seed 1 $(VERIFY_SMALL_CASES) $(VERIFY_CI_FULL_CASE),cases_fpga)

verify-cases-silicon: $(VERIFY_SILICON)
	@$(call verify_run,$< --scenario cases --seed 2 $(VERIFY_SMALL_CASES),cases_silicon)

# Buffers pass through the trace copy state on the way to the engine, and
# link words carry 1 to 8 samples anywhere in a frame.
verify-cases-trace: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario cases --seed 21 --trace-copy --ragged $(VERIFY_SMALL_CASES),cases_trace_copy)

verify-zero-columns: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario zero-columns --seed 3,zero_columns)

verify-small-dependent: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario small-dependent --seed 4,small_dependent)

verify-limits: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario limits --seed 5,limits_fpga)

verify-back-to-back: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario back-to-back --seed 6 --m 64 --n 8 --r 4 --frames 12 --burst 3 --gap 4200,back_to_back)

verify-reference-swap: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario reference-swap --seed 7,reference_swap)

verify-ecc: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario ecc --seed 8,ecc)

verify-torn: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario torn --seed 19,torn)

verify-replay: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario replay --seed 20,replay)

verify-saturation: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario saturation --seed 22,saturation)

# A frame torn by an early end of frame in the cycle of the engine's
# release, with the next start of frame right behind it; both views run
# even when the first fails.
verify-stray: $(VERIFY_subsystem_probe_fpga_BIN) $(VERIFY_subsystem_probe_silicon_BIN)
	@status=0; \
	$(call verify_run,$(VERIFY_subsystem_probe_fpga_BIN) --scenario stray --seed 23,stray_fpga) || status=1; \
	$(call verify_run,$(VERIFY_subsystem_probe_silicon_BIN) --scenario stray --seed 23,stray_silicon) || status=1; \
	exit $$status

# A start word flushed by a hold of the rx domain before the writer takes
# it; both views run even when the first fails.
verify-flush: $(VERIFY_FPGA) $(VERIFY_SILICON)
	@status=0; \
	$(call verify_run,$(VERIFY_FPGA) --scenario flush --seed 24,flush_fpga) || status=1; \
	$(call verify_run,$(VERIFY_SILICON) --scenario flush --seed 24,flush_silicon) || status=1; \
	exit $$status

# A frame torn on its last segment is followed by a start of frame in the
# next cycle, and the new capture must not take the torn segment's column
# scales. Both views run even when the first fails.
verify-torn-scales: $(VERIFY_FPGA) $(VERIFY_SILICON)
	@status=0; \
	$(call verify_run,$(VERIFY_FPGA) --scenario torn-scales --seed 25,torn_scales_fpga) || status=1; \
	$(call verify_run,$(VERIFY_SILICON) --scenario torn-scales --seed 25,torn_scales_silicon) || status=1; \
	exit $$status

verify-reset: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario reset --seed 10,reset)

# Same stimulus on both views, outputs compared cycle by cycle.
verify_wrapped = $(call verify_run,$(VERIFY_FPGA) $(1) --trace $(VERIFY_LOGS)/$(2)_fpga.trace,$(2)_fpga) && \
    $(call verify_run,$(VERIFY_SILICON) $(1) --trace $(VERIFY_LOGS)/$(2)_silicon.trace,$(2)_silicon) && \
    $(call verify_run,$(VERIFY_FPGA) --compare-traces $(VERIFY_LOGS)/$(2)_fpga.trace \
        $(VERIFY_LOGS)/$(2)_silicon.trace,$(2)_compare)

verify-wrapped: $(VERIFY_FPGA) $(VERIFY_SILICON)
	@$(call verify_wrapped,--scenario limits --seed 9,wrapped)

# ---- long runs -------------------------------------------------------------
verify-cases-full: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario cases --seed 11 $(VERIFY_CASES),cases_full_fpga)

verify-cases-full-silicon: $(VERIFY_SILICON)
	@$(call verify_run,$< --scenario cases --seed 12 $(VERIFY_CASES),cases_full_silicon)

verify-limits-full: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario limits --full-size --seed 13,limits_full_fpga)

verify-limits-silicon: $(VERIFY_SILICON)
	@$(call verify_run,$< --scenario limits --full-size --seed 14,limits_full_silicon)

verify-back-to-back-full: $(VERIFY_FPGA)
	@$(call verify_run,$< --scenario back-to-back --seed 15 --m 256 --n 32 --r 12 --frames 3,back_to_back_full) && \
	$(call verify_run,$< --scenario back-to-back --seed 17 --m 256 --n 32 --r 8 --frames 6 --burst 2 --gap 120000,back_to_back_full_spaced)

verify-wrapped-full: $(VERIFY_FPGA) $(VERIFY_SILICON)
	@$(call verify_wrapped,--scenario back-to-back --seed 16 --m 256 --n 32 --r 8 --frames 5,wrapped_full) && \
	$(call verify_wrapped,--scenario cases --seed 18 $(VERIFY_CASES),wrapped_cases)

test-verify: verify-unit verify-subsystem
full-verify: verify-unit-full verify-subsystem-full

# Pass/fail and full-size cycle table over the logs of the last runs.
.PHONY: verify-summary
verify-summary:
	@$(PYTHON) tests/subsystem/summarize_logs.py $(VERIFY_LOGS)
