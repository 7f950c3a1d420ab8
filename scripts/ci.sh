#!/usr/bin/env bash
# Runs the CI steps of scripts/ci_steps.txt, one lane after another within a lane and the lanes
# side by side, logs each step under build/ci, and ends with the pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_lane() {
  local lane=$1
  local name step_lane command start
  while read -r name step_lane command; do
    [[ -z $name || $name == \#* || $step_lane != "$lane" ]] && continue
    start=$SECONDS
    if bash -c "$command" </dev/null >"$log_dir/$name.log" 2>&1; then
      echo "PASS $name $((SECONDS - start))" >>"$log_dir/results.$lane"
    else
      echo "FAIL $name $((SECONDS - start))" >>"$log_dir/results.$lane"
    fi
  done < scripts/ci_steps.txt
}

lanes=$(awk '!/^#/ && NF >= 3 { print $2 }' scripts/ci_steps.txt | sort -u)
for lane in $lanes; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
expected=$(awk '!/^#/ && NF >= 3' scripts/ci_steps.txt | wc -l)
while read -r name; do
  if ! grep -qh "^[A-Z]* $name " "$log_dir"/results.* 2>/dev/null; then
    echo "FAIL $name (did not run)"
    failed=$((failed + 1))
  fi
done < <(awk '!/^#/ && NF >= 3 { print $1 }' scripts/ci_steps.txt)
for lane in $lanes; do
  [[ -f $log_dir/results.$lane ]] || continue
  while read -r verdict name seconds; do
    if [[ $verdict == PASS ]]; then
      passed=$((passed + 1))
      echo "PASS $name ($seconds s)"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($seconds s), last lines of $log_dir/$name.log:"
      tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
  done <"$log_dir/results.$lane"
done

echo "ci: ${passed} passed, ${failed} failed of ${expected} steps"
echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 && $passed -eq $expected ]]
