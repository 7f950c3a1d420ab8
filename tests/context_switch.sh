#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# another copy of the RTL, another scratch folder and fewer runs can be given
RTL=${RTL:-rtl}
OUT=${OUT:-build/context_switch}
RUNS=${RUNS:-$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/pma_top.json"))["bench"]["plusargs"]))')}
PERIOD=$(python3 -c 'import json; print(json.load(open("designs/pma_top.json"))["clocks"][0]["period_ns"])')
BOUND=8
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
rm -rf "$OUT"
mkdir -p "$OUT/models"

# MACRO AND CLOCK GATE MODELS
# The kit's RAM models OR each write into the old word, so the write is made a plain store.
MODELS=()
for macro in fakeram_256x128 fakeram7_256x256 fakeram7_2048x39; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$KIT/$macro.v" > "$OUT/models/$macro.v"
  if ! grep -q "<= wd_in;" "$OUT/models/$macro.v"; then
    echo "context_switch: the write of $KIT/$macro.v was not recognized"
    exit 1
  fi
  MODELS+=("$OUT/models/$macro.v")
done
cat > "$OUT/models/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;
endmodule
EOF

# BUILD
# The monitor is bound into pma_top here and not in the sign-off bench, which must keep to
# the top's ports so that it also runs on netlists.
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module pma_tb --Mdir "$OUT/obj" -o bench \
  "${MODELS[@]}" "$OUT/models/icg.sv" \
  "$RTL"/pkg/pma_pkg.sv "$RTL"/common/*.sv "$RTL"/slice/*.sv "$RTL"/fit/*.sv "$RTL"/top/*.sv \
  tests/context_switch_monitor.sv tb/pma_tb.sv > "$OUT/build.log" 2>&1 || {
  echo "context_switch: the build failed, see $OUT/build.log"
  tail -5 "$OUT/build.log"
  exit 1
}

# RUNS
failed=0
for run in $RUNS; do
  log="$OUT/$run.log"
  status=0
  "$OUT/obj/bench" +test="$run" +period_ns="$PERIOD" > "$log" 2>&1 || status=$?
  summary=$(grep -m 1 "^context switch max " "$log" || true)
  first_error=$(grep -m 1 -E "%Error|BENCH FAIL|^ERROR" "$log" || true)
  symbols=$(grep -c "^S " "tests/cases/$run.stim" || true)
  if [[ -z $summary ]]; then
    echo "$run: FAIL, no context switch summary (exit $status)"
    tail -3 "$log"
    failed=1
  elif [[ -n $first_error || $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log"; then
    echo "$run: FAIL, $summary (exit $status)"
    echo "  ${first_error:-no BENCH PASS}"
    failed=1
  elif ! [[ $summary =~ ^context\ switch\ max\ (-?[0-9]+)\ cycles\ over\ ([0-9]+)\ symbols ]]; then
    echo "$run: FAIL, unreadable summary: $summary"
    failed=1
  elif (( symbols > 0 && BASH_REMATCH[2] == 0 )); then
    echo "$run: FAIL, the stimulus has $symbols symbols and none was measured"
    failed=1
  elif (( BASH_REMATCH[1] > BOUND )); then
    echo "$run: FAIL, $summary"
    failed=1
  else
    echo "$run: $summary"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "CONTEXT SWITCH FAIL"
  exit 1
fi
echo "CONTEXT SWITCH PASS"
