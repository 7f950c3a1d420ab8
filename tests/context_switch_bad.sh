#!/bin/bash
# The context-switch monitor must stop the workload run when a repeater chain puts the slot select at
# the slices after cycle 8, and the slice's own check must stop it when the slot select alone lags its beat.
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/context_switch_bad
rm -rf "$OUT"
mkdir -p "$OUT"

# LATE REPEATER CHAIN
# Four more registers between the decision stage and the dispatch outputs, on the beat, its flags
# and the slot select together, put the slot select at the slices in cycle 9.
LATE=4
mkdir -p "$OUT/late"
cp -r rtl "$OUT/late/rtl"
cat > "$OUT/late/chain.sv" <<EOF
  localparam int LATE = $LATE;
  logic                      late_valid_q [LATE];
  logic [LANES*SAMPLE_W-1:0] late_i_q [LATE];
  logic [LANES*SAMPLE_W-1:0] late_q_q [LATE];
  logic [LANES-1:0]          late_chip_q [LATE];
  logic [LANES-1:0]          late_excl_q [LATE];
  logic [POS_W-1:0]          late_pos_q [LATE];
  logic [SLOT_W-1:0]         late_slot_q [LATE];
  logic                      late_first_q [LATE];
  logic [SHIFT_W-1:0]        late_shift_q [LATE];

  always_ff @(posedge core_clk) begin
    late_valid_q[0] <= rst_n_q && beat_valid_q;
    late_i_q[0] <= beat_i_q;
    late_q_q[0] <= beat_q_q;
    late_chip_q[0] <= beat_chip_q;
    late_excl_q[0] <= beat_excl_q;
    late_pos_q[0] <= beat_pos_q;
    late_slot_q[0] <= beat_slot_q;
    late_first_q[0] <= beat_first_q;
    late_shift_q[0] <= beat_shift_q;
    for (int k = 1; k < LATE; k++) begin
      late_valid_q[k] <= rst_n_q && late_valid_q[k-1];
      late_i_q[k] <= late_i_q[k-1];
      late_q_q[k] <= late_q_q[k-1];
      late_chip_q[k] <= late_chip_q[k-1];
      late_excl_q[k] <= late_excl_q[k-1];
      late_pos_q[k] <= late_pos_q[k-1];
      late_slot_q[k] <= late_slot_q[k-1];
      late_first_q[k] <= late_first_q[k-1];
      late_shift_q[k] <= late_shift_q[k-1];
    end
  end

EOF
sed -i \
  -e 's/^\(\s*\)in_\(valid\|i\|q\|chip\|excl\|pos\|slot\|first\|shift\) <= beat_\2_q;$/\1in_\2 <= late_\2_q[LATE-1];/' \
  -e "/^\s*\/\/ REPEATER STAGE$/r $OUT/late/chain.sv" \
  "$OUT/late/rtl/top/pma_dispatch.sv"
if [[ $(grep -c "^\s*in_[a-z]* <= late_[a-z]*_q\[LATE-1\];" "$OUT/late/rtl/top/pma_dispatch.sv") -ne 9 ]] \
   || ! grep -q "localparam int LATE = $LATE;" "$OUT/late/rtl/top/pma_dispatch.sv"; then
  echo "context_switch_bad: the nine beat and slot select outputs were not found in the dispatch unit"
  exit 2
fi

# LATE SLOT SELECT ALONE
# One register on the slot select alone puts it at the slices in cycle 6, within the bound, but
# a cycle behind beat 0, which the slice's odd-beat check must catch.
mkdir -p "$OUT/slot"
cp -r rtl "$OUT/slot/rtl"
sed -i \
  -e 's/^\(\s*\)in_slot <= beat_slot_q;$/\1slot_late_q <= beat_slot_q;\n\1in_slot <= slot_late_q;/' \
  -e 's/^\(\s*\)\/\/ REPEATER STAGE$/\1logic [SLOT_W-1:0] slot_late_q;\n\n&/' \
  "$OUT/slot/rtl/top/pma_dispatch.sv"
if ! grep -q "^\s*in_slot <= slot_late_q;" "$OUT/slot/rtl/top/pma_dispatch.sv" \
   || ! grep -q "^\s*logic \[SLOT_W-1:0\] slot_late_q;" "$OUT/slot/rtl/top/pma_dispatch.sv"; then
  echo "context_switch_bad: the slot select register was not found in the dispatch unit"
  exit 2
fi

# RUNS
# Each copy must stop on its own message, before any other error.
verdict=0
expect_first() {
  local name=$1 expected=$2 log
  log="$OUT/$name/run/workload.log"
  if RTL="$OUT/$name/rtl" OUT="$OUT/$name/run" RUNS=workload tests/context_switch.sh \
       > "$OUT/$name/check.log" 2>&1; then
    echo "context_switch_bad: the $name copy passed"
    verdict=1
    return
  fi
  if [[ ! -f $log ]]; then
    echo "context_switch_bad: the $name copy did not run"
    tail -5 "$OUT/$name/check.log"
    verdict=1
    return
  fi
  first=$(grep -m 1 -E "%Error|BENCH FAIL|^ERROR" "$log" || true)
  if [[ $first != *"$expected"* ]]; then
    echo "context_switch_bad: the $name copy failed first on something else: ${first:-no error line}"
    verdict=1
    return
  fi
  echo "$first"
  grep -m 1 "^context switch max " "$log" || true
  echo "context_switch_bad: the $name copy fails on '$expected' as expected"
}

expect_first late "context switch"
expect_first slot "odd beat of another probe"
exit $verdict
