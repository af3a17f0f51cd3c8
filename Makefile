# ============================================================================
# Makefile  top-level build and test targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
PYTHON      ?= python3
export TMPDIR := /tmp
export PYTHON

# ---- deletion --------------------------------------------------------------
# Every rule deletes through build_remove. The guard stops the recipe before
# rm runs when a path lies outside build/, as it would when a variable set
# on the command line points a target at /bin/false.
build_remove = { mk/build_guard.sh $(1) || exit 1; } && rm -rf -- $(1)

.PHONY: all test lint full pnr signoff model results
all: test

# ---- shared targets --------------------------------------------------------
# Each fragment in mk/ hooks its own steps onto these.
test: lint
lint:
full:
pnr:
signoff:
model:
results:

include $(sort $(wildcard mk/*.mk))
