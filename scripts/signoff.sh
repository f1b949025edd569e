#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build to GDS, sign-off and the project's own checks
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FINAL=build/flow/final
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: ${name}"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "signoff: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# ------------------------------------------------------------------------------
# Build to GDS
# ------------------------------------------------------------------------------

step build        make --no-print-directory synth final gds THREADS="${THREADS}"
step ir-sources   make --no-print-directory ir-sources

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# SIGNOFF OPEN exits 0 with every miss on the pending list; only SIGNOFF PASS
# signs the design off, and the verdict line is printed either way.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, to be
# committed after a change that moves them.
run_signoff() {
  local record=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
  signoff run signoff/mfs.toml --out build/signoff/mfs -j "${THREADS}" "${record[@]}" > build/signoff/mfs.log 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) " build/signoff/mfs.log
  tail -1 build/signoff/mfs.log
  return ${status}
}
mkdir -p build/signoff
step sign-off     run_signoff

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

step four-state   make --no-print-directory xcheck
step scan-shift   make --no-print-directory scan-sim NETLIST="${FINAL}/mfs_final.v"
step final-layout make --no-print-directory final-check THREADS="${THREADS}"
step clock-tree   make --no-print-directory clock-report THREADS="${THREADS}" \
                    CLOCK_DEF="${FINAL}/mfs_final.def" CLOCK_SPEF="${FINAL}/mfs_final.spef"
step hold-buffers make --no-print-directory hold-count
step kit-update   make --no-print-directory kit-timing THREADS="${THREADS}"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if [ "${failed}" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
