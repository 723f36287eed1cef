#!/usr/bin/env bash
# make signoff: the level from a clean checkout to GDS, the sign-off command and our own checks.
# Every step runs, whatever came before it, and the summary lists each verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/full
summary=build/signoff/summary.txt
mkdir -p build/signoff
: > "$summary"

failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "passed  $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAILED  $name ($((SECONDS - start)) s)" | tee -a "$summary"
  fi
}

record=()
[[ ${SIGNOFF_RECORD:-0} == 1 ]] && record=(--record)

sign_off() {
  signoff run signoff/lewisia_zre.toml --out "$out" -j "${SIGNOFF_JOBS:-8}" "${record[@]}" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|PARTIAL|SKIP|figures:|SIGNOFF)' "$out.log"
  grep -q '^SIGNOFF PASS' "$out.log" && return 0
  return $(( status == 0 ? 1 : status ))
}

step "synthesis" make synth
step "layout to GDS, with the clock check" make layout-final
step "floorplan, utilization and region check of the placement and the hold trial" make layout-check
step "floorplan, SLVT, pin and layer check of the final layout" make layout-final-check
step "four-state reset check of the final netlist" make reset-check NETLIST=build/layout/final.v
step "scan flush of the final netlist" make scan-flush NETLIST=build/layout/final.v
step "sign-off" sign_off
step "hand-off views: abstract and a timing model for each corner" make layout-views

echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')" | tee -a "$summary"
echo "$failed failed" | tee -a "$summary"
((failed == 0))
