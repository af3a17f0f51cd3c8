# ============================================================================
# guard.mk  deletion guard check
# ============================================================================

GUARD_BUILD := $(BUILD)/guard
GUARD_TRIAL := /bin/false

.PHONY: test-build-guard
test: test-build-guard

# The guard is given the folder that $(@D) would be for a target set to
# /bin/false, and build_remove is expanded for it but run with a stand-in
# for rm. No file outside build/ is deleted, even if the guard fails.
test-build-guard:
	@mkdir -p $(GUARD_BUILD)
	@tests/guard/build_guard_test.sh $(GUARD_BUILD) \
	    '$(call build_remove,$(patsubst %/,%,$(dir $(GUARD_TRIAL))))' \
	    '$(call build_remove,$(GUARD_BUILD)/inside)' \
	    Makefile $(sort $(wildcard mk/*.mk)) > $(GUARD_BUILD)/test.log 2>&1 || true; \
	grep -E '^(FAIL|    )' $(GUARD_BUILD)/test.log || true; \
	tail -n 1 $(GUARD_BUILD)/test.log | sed 's/^/test-build-guard: /'; \
	tail -n 1 $(GUARD_BUILD)/test.log | grep -q '^[0-9]* passed, 0 failed$$'
