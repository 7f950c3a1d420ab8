#!/bin/bash
set -u

if [[ $# -lt 4 ]]; then
  echo "usage: expect.sh NAME STATUS PATTERN... -- COMMAND..."
  exit 2
fi
name=$1
expected_status=$2
shift 2
patterns=()
while [[ $# -gt 0 && $1 != -- ]]; do
  if [[ $1 == @* ]]; then
    while IFS= read -r line; do
      [[ -n $line ]] && patterns+=("$line")
    done < "${1#@}"
  else
    patterns+=("$1")
  fi
  shift
done
shift
if [[ ${#patterns[@]} -eq 0 ]]; then
  echo "$name: no expected line given"
  exit 2
fi

output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E '^(PASS|FAIL|ERROR) '
if [[ $status -ne $expected_status ]]; then
  echo "$name: the check exited with $status on a bad input, $expected_status expected"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! echo "$output" | grep -Eq -- "$pattern"; then
    echo "$name: no line matches '$pattern'"
    exit 1
  fi
done
echo "$name: the bad input fails as expected (exit status $status)"
