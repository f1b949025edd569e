#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps of mfs
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: ${name}"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# ------------------------------------------------------------------------------
# Function and flow
# ------------------------------------------------------------------------------

step bench        make --no-print-directory bench THREADS="${THREADS}" BENCH_CHECKS="${BENCH_CHECKS:-lock,design,bench,mutants,coverage}"
step four-state  make --no-print-directory xcheck
step bench-cases  make --no-print-directory bench-cases
step synthesis    make --no-print-directory synth THREADS="${THREADS}"
step placement    make --no-print-directory place THREADS="${THREADS}"
step floorplan    make --no-print-directory flow-check THREADS="${THREADS}"
step floorplan-bad make --no-print-directory flow-check-bad THREADS="${THREADS}"
step equivalence  make --no-print-directory equivalence THREADS="${THREADS}"
step scan-shift   make --no-print-directory scan-sim
step scan-bad     make --no-print-directory scan-sim-bad
step early        make --no-print-directory flow-early THREADS="${THREADS}"

# ------------------------------------------------------------------------------
# DDR5-4800 grade
# ------------------------------------------------------------------------------

# The grade's RTL, a patched copy of the base's, runs the locked bench at the
# grade's period, and every port of every run must equal the base's in every
# cycle.
step grade-bench     make --no-print-directory bench GRADE=mfs_4800 THREADS="${THREADS}" BENCH_CHECKS=lock,design,bench
step grade-ports     make --no-print-directory grade-ports
step grade-ports-bad make --no-print-directory grade-ports-bad
step access-bad      make --no-print-directory macro-access-bad

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if [ "${failed}" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
