# ============================================================================
# results.mk  every figure of the README from committed files
# ============================================================================

# The README's figures come from the five shared targets and from the runs
# below, which none of them calls. Each run is keyed by a hash of its inputs,
# so an unchanged one is reported from its last result.
results: test full pnr signoff model
results: ooc-hyperram ooc-qrd_engine rounding-floor memory-area
