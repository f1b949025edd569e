# ==============================================================================
# Makefile : build, check and sign-off targets of mfs
# ==============================================================================

SHELL          := /bin/bash
THREADS        ?= 8
SIGNOFF_CONFIG ?= signoff/mfs.toml
SIGNOFF        ?= signoff

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: bench
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench -j $(THREADS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff
signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	@bash scripts/ci.sh

.PHONY: help
help:
	@echo "targets: bench synth floorplan place flow-check equivalence flow-early model ci signoff"
