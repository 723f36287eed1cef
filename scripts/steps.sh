# Step runner shared by .ci/run and scripts/signoff.sh: every step runs, whatever came before it,
# and each verdict goes to the summary file, if one is set.
passed=0
failed=0
failures=()
summary=${summary:-/dev/null}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "passed  $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED  $name ($((SECONDS - start)) s)" | tee -a "$summary"
  fi
}

steps_end() {
  echo
  if ((failed > 0)); then
    printf 'failed: %s\n' "${failures[@]}" | tee -a "$summary"
  fi
  echo "$passed passed, $failed failed" | tee -a "$summary"
  ((failed == 0))
}
