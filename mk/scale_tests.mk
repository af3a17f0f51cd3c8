# ============================================================================
# scale_tests.mk  engine runs on the column scale select cases
# ============================================================================

SCALE_BUILD     := $(BUILD)/scale_test
SCALE_GENERATOR := tests/engine/scale_cases.py
SCALE_CASES     := scale_doubling_n16 scale_large_first_n32 scale_small_first_n32 \
                   scale_dependent_n4 scale_large_first_n7 scale_middle_peak_n5 \
                   scale_dense_n8 scale_middle_step_n12 scale_single_equal_n1
SCALE_CASE_FILES := $(patsubst %,tests/cases/scale/%.case,$(SCALE_CASES))

.PHONY: engine-scale engine-scale-cases
test: engine-scale

# ---- cases -----------------------------------------------------------------
# Each committed case must match the generator, and the model's own s_i must
# show the pivot that a wrong column's scale changes first.
engine-scale-cases: $(MODEL_BUILD)/qrd_solve
	@mkdir -p $(SCALE_BUILD)/logs
	@status=0; $(PYTHON) $(SCALE_GENERATOR) --solver $(MODEL_BUILD)/qrd_solve \
	    --check $(SCALE_CASE_FILES) > $(SCALE_BUILD)/logs/cases.log 2>&1 || status=$$?; \
	    grep FAIL $(SCALE_BUILD)/logs/cases.log || true; \
	    tail -n 1 $(SCALE_BUILD)/logs/cases.log | sed 's/^/engine scale cases: /'; exit $$status

# ---- engine run ------------------------------------------------------------
# The silicon-view binary and the run recipe of the engine fragment, with the
# log moved to this folder.
engine-scale: ENGINE_BUILD := $(SCALE_BUILD)
engine-scale: ENGINE_CASE_FILES := $(SCALE_CASE_FILES)
engine-scale: $(ENGINE_silicon_BIN) engine-scale-cases
	@$(call engine_run,scale,$<,--ready 60,FAIL)
