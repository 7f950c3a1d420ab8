#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# another copy of the RTL and another scratch folder can be given
RTL=${RTL:-rtl}
OUT=${OUT:-build/x_check}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$OUT"
rm -f "$OUT/x_check.log"

# Icarus does not read all of the RTL's SystemVerilog, so Yosys elaborates it
# and writes it back as plain Verilog processes, with the macros and the clock
# gate cell left as instances.
MACROS=()
for macro in fakeram_256x128 fakeram7_256x256 fakeram7_2048x39; do
  # Icarus cannot parse the edge-sensitive paths of the models' specify blocks.
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$KIT/$macro.v" > "$OUT/$macro.v"
  MACROS+=("$OUT/$macro.v")
done
printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' \
  > "$OUT/icg_blackbox.v"

SOURCES=("$RTL"/pkg/pma_pkg.sv "$RTL"/common/*.sv "$RTL"/slice/*.sv "$RTL"/fit/*.sv "$RTL"/top/*.sv)
yosys -q -l "$OUT/yosys.log" -p "
  read_verilog -lib $OUT/icg_blackbox.v ${MACROS[*]}
  read_slang ${SOURCES[*]} --top pma_top
  hierarchy -top pma_top
  proc
  opt_clean
  write_verilog -noattr $OUT/pma_top_processes.v
"

iverilog -g2012 -o "$OUT/x_check.vvp" -s x_check_tb \
  "$RTL"/pkg/pma_pkg.sv \
  "$OUT/pma_top_processes.v" \
  tests/x_check_tb.sv \
  "${MACROS[@]}" \
  -l "$KIT"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -l "$KIT"/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  2> "$OUT/iverilog.log" || { cat "$OUT/iverilog.log"; exit 1; }

vvp -n "$OUT/x_check.vvp" | tee "$OUT/x_check.log"
grep -q "^X CHECK PASS" "$OUT/x_check.log"
