#!/usr/bin/env bash
# Sign-off run and the project's own checks on the final layout. Every step
# runs even when an earlier one fails; the summary lists each outcome and the
# script fails if any step failed.
set -u

build=${BUILD:-build/chsim}
summary=$build/signoff_steps.txt
mkdir -p "$build"
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@"; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  printf '%-16s %-4s %5d s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$*" | tee -a "$summary"
}

# The sign-off verdict OPEN exits 0, so the verdict line itself is checked.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff_verdict() {
  signoff run signoff/chsim.toml --out "$SIGNOFF_OUT" -j "${THREADS:-8}" ${SIGNOFF_ARGS:-} 2>&1 | tee "$build/signoff_run.log"
  tail -1 "$build/signoff_run.log" | grep -q "^SIGNOFF PASS"
}

step signoff       signoff_verdict
step grade         make --no-print-directory grade-check SIGNOFF_OUT="$SIGNOFF_OUT"
step clock-slew    make --no-print-directory clock-slew
step clock-layers  make --no-print-directory clock-layers
step antenna-gds   make --no-print-directory antenna-gds
step floorplan     make --no-print-directory check-floorplan CHECK_STAGE=9_final
step scan          make --no-print-directory scan-check CHECK_STAGE=9_final
step xprop         make --no-print-directory xprop-check
step size          make --no-print-directory size-check SIGNOFF_OUT="$SIGNOFF_OUT"
step views         make --no-print-directory views

echo "=== summary ($summary)"
cat "$summary"
exit $failed
