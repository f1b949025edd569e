# ==============================================================================
# Makefile : build, check and sign-off targets of mfs
# ==============================================================================

SHELL          := /bin/bash
THREADS        ?= 8
PYTHON_EXE     ?= python3
SIGNOFF        ?= signoff

.DEFAULT_GOAL := help

include flow/grade.mk
include tools/tools.mk
include flow/flow.mk
include tools/scan.mk
include scripts/final.mk
include scripts/kit.mk
include scripts/power.mk
include flow/eco.mk
-include model/model.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# The grade's configuration reads the updated kit and the grade's copy of the
# RTL, which are made first.
.PHONY: bench
bench: $(GRADE_KIT) $(GRADE_RTL)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench_$(GRADE) -j $(THREADS)

# Surviving mutants proved to change no output of their module after a reset,
# beside mutants that the bench catches, whose proofs must find a trace
# (doc/verification.rst, section 6). Outside CI: about 10 minutes.
.PHONY: survivor-proofs survivor-proofs-bad
survivor-proofs:
	$(PYTHON_EXE) scripts/survivor_proof.py --build build/proofs --jobs 4

survivor-proofs-bad:
	@! $(PYTHON_EXE) scripts/survivor_proof.py --cases tests/cases/survivors_bad.toml \
	  --build build/proofs_bad --jobs 2 && echo "survivor-proofs-bad: FAIL reported, as it must be"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Builds from the RTL to GDS, runs the sign-off command and the project's own
# checks, and fails if any of them fails.
.PHONY: signoff
signoff:
	@THREADS=$(THREADS) bash scripts/signoff.sh

# The base's and the ECO's synthesis netlist, final netlists and DEFs of
# release 1.0 (run r25), byte for byte. Only a build of commit fb952cf or
# earlier gives them, since the RTL changed after it; make signoff no longer
# runs this check.
.PHONY: released released-bad
released:
	@sha256sum --check --strict runs/release_1.0.sha256 || { echo "released: the base or the ECO differs from release 1.0"; exit 1; }

released-bad:
	@sed '1s/^./0/' runs/release_1.0.sha256 > build/release_bad.sha256
	@! sha256sum --check --strict --quiet build/release_bad.sha256 2>/dev/null && echo "released-bad: FAIL reported, as it must be"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	@bash scripts/ci.sh

.PHONY: help
help:
	@echo "targets: bench synth floorplan place flow-check equivalence flow-early model ci signoff power-table survivor-proofs"
