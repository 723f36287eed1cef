#!/usr/bin/env bash
# make signoff: every configuration from a clean checkout to GDS, the base and final revisions
# first, then both fast grades, each with the sign-off command, our own checks and the hand-off
# views. The summary lists every verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff
summary=build/signoff/summary.txt
: > "$summary"
source scripts/steps.sh

run_options=()
[[ ${SIGNOFF_RECORD:-0} == 1 ]] && run_options+=(--record)
# A release run judges every configuration by the release bars, in the same run.
[[ ${SIGNOFF_RELEASE:-0} == 1 ]] && run_options+=(--release)

# One whole sign-off run; it passes only on SIGNOFF PASS.
sign_off() {
  local config=$1 out=$2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" --out "$out" -j "${SIGNOFF_JOBS:-8}" "${run_options[@]}" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|PARTIAL|SKIP|figures:|SIGNOFF)' "$out.log"
  grep -E '^SIGNOFF' "$out.log" | sed "s|^|$config: |" >> "$summary"
  grep -q '^SIGNOFF PASS' "$out.log" && return 0
  return $(( status == 0 ? 1 : status ))
}

revision() {
  local name=$1 prefix=$2 build=$3 config=$4
  echo "--- $name revision" | tee -a "$summary"
  step "$name: synthesis" make ${prefix}synth
  step "$name: layout to GDS, with the clock check" make ${prefix}layout-final
  step "$name: floorplan, utilization and region check of the placement and the hold trial" make ${prefix}layout-check
  step "$name: floorplan, SLVT, pin, layer and region check of the final layout" make ${prefix}layout-final-check
  step "$name: equivalence of the final netlist with the RTL" make ${prefix}equiv NETLIST=$build/layout/final.v
  step "$name: four-state reset check of the final netlist" make ${prefix}reset-check NETLIST=$build/layout/final.v
  step "$name: scan flush of the final netlist" make ${prefix}scan-flush NETLIST=$build/layout/final.v
  step "$name: sign-off" sign_off "$config" "$build/signoff/full"
  step "$name: worst paths on the sign-off's wires" make ${prefix}layout-paths
  step "$name: capture interface on the sign-off's wires" make ${prefix}layout-capture
  step "$name: port slack in the router's timer beside sign-off's" make ${prefix}layout-port-compare
  step "$name: hand-off views in build/handoff/$name" make ${prefix}handoff-views
  step "$name: read-back of the hand-off views" make ${prefix}views-check
}

revision base "" build signoff/lewisia_zre.toml
revision final final- build/final signoff/lewisia_zre_final.toml
revision fast fast- build/fast signoff/lewisia_zre_fast.toml
revision final_fast final-fast- build/final_fast signoff/lewisia_zre_final_fast.toml

# A recording run rewrites runs/signoff.csv, which is no change of the design.
echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' with local changes')" \
  | tee -a "$summary"
steps_end
