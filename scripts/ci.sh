#!/usr/bin/env bash
# Runs each CI step, logs it under build/ci, and ends with the pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

while read -r name command; do
  [[ -z $name || $name == \#* ]] && continue
  step "$name" bash -c "$command"
done < scripts/ci_steps.txt

echo "ci: ${passed} passed, ${failed} failed"
echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
