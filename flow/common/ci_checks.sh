#!/usr/bin/env bash
# ci_checks.sh LOG: judges the log of ci_checks.tcl, exits non-zero on any finding or when the
# checks did not run to their end.
set -uo pipefail
log=$1
status=0

if [[ ! -f $log ]] || ! grep -q "^CI CHECKS DONE" "$log"; then
  echo "ci checks: did not run to their end, see $log"
  exit 2
fi
if grep "^CI FAIL" "$log"; then
  status=1
fi
if sed -n '/^CI READ_SDC /,/^CI READ_SDC_END/p' "$log" | grep -E "^\[(WARNING|ERROR) STA-"; then
  echo "ci checks: the SDC names objects that do not exist or is not read cleanly"
  status=1
fi
if grep -E "^Warning: There (are|is) [0-9]+ unconstrained endpoint" "$log"; then
  status=1
fi
if grep -E "^Warning: There (are|is) [0-9]+ .*(unclocked|without clock|combinational loop|multiple clocks)" "$log"; then
  status=1
fi
if [[ $status -eq 0 ]]; then
  echo "ci checks: constraints, macros and supplies clean"
fi
exit $status
