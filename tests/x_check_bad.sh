#!/bin/bash
# The four-state check must fail when the reset of res_tvalid is removed from a copy of the RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/x_check_bad
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl "$OUT/rtl"
sed -i '/if (!rst_n_q) begin/,/end else begin/ s/^\(\s*\)res_tvalid <= 1.b0;/\1\/\/ reset removed/' \
  "$OUT/rtl/top/pma_formatter.sv"
if ! grep -q "// reset removed" "$OUT/rtl/top/pma_formatter.sv"; then
  echo "x_check_bad: the reset of res_tvalid was not found in the formatter"
  exit 2
fi

if RTL="$OUT/rtl" OUT="$OUT/run" tests/x_check.sh > "$OUT/x_check.log" 2>&1; then
  echo "x_check_bad: the check passed an RTL whose res_tvalid has no reset"
  exit 1
fi
if ! grep -q "res_tvalid" "$OUT/run/x_check.log"; then
  echo "x_check_bad: the check failed, but not on res_tvalid"
  tail -5 "$OUT/x_check.log"
  exit 1
fi
echo "x_check_bad: the check fails on an unreset res_tvalid as expected"
