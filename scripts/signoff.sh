#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build to GDS, sign-off and the project's own checks
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FINAL=build/flow/final
GRADE_MAKE=(make --no-print-directory GRADE=mfs_4800)
GRADE_FINAL=build/mfs_4800/final

# The configurations to sign off: all three by default. The base is built in
# any case, since the ECO starts from it and the grade keeps its slot.
PARTS=${SIGNOFF_PARTS:-base eco grade}
part() { [[ " ${PARTS} " == *" $1 "* ]]; }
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
if part base; then
step ir-sources   make --no-print-directory ir-sources
fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# SIGNOFF OPEN exits 0 with every miss on the pending list; only SIGNOFF PASS
# signs the design off, and the verdict line is printed either way.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, to be
# committed after a change that moves them.
run_signoff() {
  local name=$1
  local record=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
  signoff run "signoff/${name}.toml" --out "build/signoff/${name}" -j "${THREADS}" "${record[@]}" \
    > "build/signoff/${name}.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) " "build/signoff/${name}.log"
  tail -1 "build/signoff/${name}.log"
  return ${status}
}

# The base's sign-off runs beside the steps that only read the base, and the
# ECO's and the grade's sign-offs after it, beside each other.
mkdir -p build/signoff
if part base; then
step sign-off run_signoff mfs > build/signoff/steps_base.txt 2>&1 &
base_signoff=$!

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
fi

# ------------------------------------------------------------------------------
# Kit-update ECO
# ------------------------------------------------------------------------------

# The ECO runs on the base just built, with the updated kit, and is judged by
# its own configuration and by the base's checks pointed at its outputs.
if part eco; then
step eco-build        make --no-print-directory kit-update eco-gds THREADS="${THREADS}"
step eco-banned       make --no-print-directory eco-banned
step eco-frozen       make --no-print-directory eco-frozen
step eco-changes      make --no-print-directory eco-changes
step eco-scan-shift   make --no-print-directory eco-scan-sim
step eco-final-layout make --no-print-directory eco-final-check
step eco-clock-tree   make --no-print-directory eco-clock-report THREADS="${THREADS}"
step eco-hold-buffers make --no-print-directory eco-hold-count
step eco-ir-sources   make --no-print-directory eco-ir-sources
fi

# ------------------------------------------------------------------------------
# DDR5-4800 grade
# ------------------------------------------------------------------------------

# The grade is built on the updated kit in its own folder, and judged by its
# own configuration and by the base's checks pointed at its outputs, with the
# ECO's banned-cell check and the frozen slot of the base.
if part grade; then
step grade-build        "${GRADE_MAKE[@]}" synth final gds THREADS="${THREADS}"
step grade-ir-sources   "${GRADE_MAKE[@]}" ir-sources FINAL_DEF="${GRADE_FINAL}/mfs_final.def"
step grade-four-state   "${GRADE_MAKE[@]}" xcheck
step grade-ports        make --no-print-directory grade-ports
step grade-scan-shift   "${GRADE_MAKE[@]}" scan-sim NETLIST="${GRADE_FINAL}/mfs_final.v"
step grade-final-layout "${GRADE_MAKE[@]}" final-check THREADS="${THREADS}"
step grade-clock-tree   "${GRADE_MAKE[@]}" clock-report THREADS="${THREADS}" \
                          CLOCK_DEF="${GRADE_FINAL}/mfs_final.def" CLOCK_SPEF="${GRADE_FINAL}/mfs_final.spef"
step grade-hold-buffers "${GRADE_MAKE[@]}" hold-count
step grade-banned       "${GRADE_MAKE[@]}" grade-banned
step grade-frozen       "${GRADE_MAKE[@]}" grade-frozen
fi

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

part base && step handoff-base   make --no-print-directory handoff-base THREADS="${THREADS}"
part base && step view-check-bad make --no-print-directory view-check-bad
part eco && step handoff-eco     make --no-print-directory handoff-eco THREADS="${THREADS}"
part grade && step handoff-grade make --no-print-directory handoff-grade THREADS="${THREADS}"

# ------------------------------------------------------------------------------
# ECO and grade sign-off
# ------------------------------------------------------------------------------

# The base's step ran in a subshell: its lines and its count come from there.
if part base; then
  wait ${base_signoff}
  cat build/signoff/steps_base.txt
  if grep -q "^signoff: sign-off passed" build/signoff/steps_base.txt; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("sign-off")
  fi
fi

# The ECO's and the grade's sign-offs run side by side, each with half the
# threads, and their lines and counts come from their subshells.
collect() {
  local name=$1
  wait "$2"
  cat "build/signoff/steps_$3.txt"
  if grep -q "^signoff: ${name} passed" "build/signoff/steps_$3.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
}
HALF=$(( (THREADS + 1) / 2 ))
if part eco; then
  ( THREADS=${HALF}; step eco-sign-off run_signoff mfs_eco ) > build/signoff/steps_eco.txt 2>&1 &
  eco_signoff=$!
fi
if part grade; then
  ( THREADS=${HALF}; step grade-sign-off run_signoff mfs_4800 ) > build/signoff/steps_grade.txt 2>&1 &
  grade_signoff=$!
fi
part eco && collect eco-sign-off ${eco_signoff} eco
part grade && collect grade-sign-off ${grade_signoff} grade

# ------------------------------------------------------------------------------
# Checks on the sign-off's timing
# ------------------------------------------------------------------------------

# Reset step 1 of every configuration must keep 1,000 years for six
# instances, on the sign-off's parasitics at the slow corner. The grade's
# bound is read both ways on its layout, and each bad case must fail.
if part base; then
step reset-mtbf             make --no-print-directory reset-mtbf
fi
if part eco; then
step eco-reset-mtbf         make --no-print-directory eco-reset-mtbf
fi
if part grade; then
step grade-reset-mtbf       "${GRADE_MAKE[@]}" reset-mtbf-readings
step grade-reset-mtbf-bad   "${GRADE_MAKE[@]}" reset-mtbf-bad
step grade-port-slack       "${GRADE_MAKE[@]}" port-slack
step grade-gate-enables     "${GRADE_MAKE[@]}" gate-enables
step grade-gate-enables-bad "${GRADE_MAKE[@]}" gate-enables-bad
fi

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if [ "${failed}" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
