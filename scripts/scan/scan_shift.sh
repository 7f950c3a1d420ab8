#!/bin/bash
set -Eeuo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: scan_shift.sh LEVEL}
source_stem=${SCAN_SOURCE:-3_place}
out=${SCAN_OUT:-build/scan/$level}
edit=${SCAN_EDIT:-}
threads=${SCAN_THREADS:-8}
kit=${FLOW_HOME:?}/platforms/asap7/lib/NLDM

fail() {
  echo "scan shift: $*" >&2
  echo "SCAN SHIFT FAIL" >&2
  exit 1
}
trap 'fail "command failed at line $LINENO of $0"' ERR

case $level in
  pma_slice | pma_fit) parts=("$level") ;;
  pma_top) parts=(pma_top pma_slice pma_fit) ;;
  *) fail "unknown level $level" ;;
esac
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# NETLISTS
# The top's netlist instantiates the partitions as blocks, so their own netlists are read with it.
for part in "${parts[@]}"; do
  db=build/$part/results/$source_stem.odb
  [[ -s $db ]] || fail "no database $db"
  part_edit=
  [[ $part == "$level" ]] && part_edit=$edit
  SCAN_DB=$db SCAN_NETLIST=$out/$part.v SCAN_EDIT=$part_edit \
    openroad -no_init -no_splash -exit scripts/scan/write_netlist.tcl > "$out/$part.openroad.log" 2>&1 ||
    fail "openroad could not write $out/$part.v, see $out/$part.openroad.log"
  [[ -s $out/$part.v ]] || fail "openroad wrote no $out/$part.v"
done
netlists=("${parts[@]/#/$out/}")
netlists=("${netlists[@]/%/.v}")
netlist_seconds=$((SECONDS - start))

# CHAIN TABLE
# Lengths come from the flow's stitch reports. Each partition chain keeps its bit at the top,
# with the slices first and the fit engine after them, as the top's RTL connects them.
chain_rows() {
  local report=$1 offset=$2
  [[ -s $report ]] || fail "no chain report $report"
  awk -v offset="$offset" '
    NR == 1 && $0 == "chain scan_in scan_out clock flops inverting" { next }
    NR > 1 && $2 ~ /^scan_in\[[0-9]+\]$/ && $3 ~ /^scan_out\[[0-9]+\]$/ && $5 ~ /^[0-9]+$/ {
      gsub(/[^0-9]/, "", $2)
      gsub(/[^0-9]/, "", $3)
      print $2 + offset, $3 + offset, $5
      next
    }
    { print "unparsed line " NR ": " $0 > "/dev/stderr"; exit 1 }' "$report" ||
    fail "cannot read $report"
}
package_value() {
  sed -n "s/.*localparam int $1 = \([0-9]*\);.*/\1/p" rtl/pkg/pma_pkg.sv
}

chains=$out/chains.txt
if [[ $level == pma_top ]]; then
  slice_chains=$(package_value SLICE_CHAINS)
  [[ -n $slice_chains ]] || fail "no SLICE_CHAINS in rtl/pkg/pma_pkg.sv"
  slices=$(grep -cE '^ pma_slice ' "$out/pma_top.v" || true)
  fit_offset=$((slices * slice_chains))
  {
    for ((copy = 0; copy < slices; copy++)); do
      chain_rows build/pma_slice/reports/scan_chains.txt $((copy * slice_chains))
    done
    chain_rows build/pma_fit/reports/scan_chains.txt $fit_offset
    chain_rows build/pma_top/reports/scan_chains.txt 0
  } > "$chains"
else
  chain_rows "build/$level/reports/scan_chains.txt" 0 > "$chains"
fi

# Every scan flop of the netlists must be on a chain of the reports.
count_flops() {
  grep -cE '^ SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$1" || true
}
netlist_flops=$(count_flops "$out/$level.v")
if [[ $level == pma_top ]]; then
  fits=$(grep -cE '^ pma_fit ' "$out/pma_top.v" || true)
  netlist_flops=$((netlist_flops + slices * $(count_flops "$out/pma_slice.v") + fits * $(count_flops "$out/pma_fit.v")))
fi
chain_flops=$(awk '{ total += $3 } END { print total + 0 }' "$chains")
[[ $netlist_flops -eq $chain_flops ]] ||
  fail "$netlist_flops scan flops in the netlists, $chain_flops on the chains that the reports list"

# CELL MODELS
# Macros get their port lists only, because their outputs reach nothing but D pins, which the
# scan mux ignores in shift.
start=$SECONDS
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
masters=$(grep -ohE '^ [A-Za-z_][A-Za-z0-9_]* ' "${netlists[@]}" | sort -u | grep -vxE ' (wire|input|output|inout|assign) ')
read_commands=
for library in "${libraries[@]}"; do
  [[ -s $library ]] || fail "no Liberty $library"
  read_commands+="read_liberty -ignore_miss_func $library; "
done
for macro in $(grep -oE '^ fakeram\w+' <<< "$masters" || true); do
  [[ -s $kit/$macro.lib ]] || fail "no Liberty for macro $macro"
  read_commands+="read_liberty -lib $kit/$macro.lib; "
done
yosys -q -l "$out/yosys.log" -p "$read_commands write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" \
  > /dev/null || fail "yosys could not read the Liberty, see $out/yosys.log"

# read_liberty leaves out the clock gates, whose latch has no Liberty function. They are written
# here as the Liberty's latch_posedge_precontrol type: ENA or SE latched while CLK is low.
for clock_gate in $(grep -ohE 'cell *\(ICG\w+\)' "$kit"/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib | sed -E 's/cell *\((\w+)\)/\1/' | sort -u); do
  cat << EOF
module $clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$out/clock_gates.v"

modelled=$(sed -nE 's/^module ([A-Za-z0-9_]+) *\(.*/\1/p' "$out/cells.v" "$out/macros.v" "$out/clock_gates.v" "${netlists[@]}")
missing=$(comm -23 <(sed 's/ //g' <<< "$masters" | sort -u) <(sort -u <<< "$modelled"))
[[ -z $missing ]] || fail "no model for $(tr '\n' ' ' <<< "$missing")"
model_seconds=$((SECONDS - start))

# BUILD
start=$SECONDS
width=$(sed -nE 's/^ output \[([0-9]+):0\] scan_out;$/\1/p' "$out/$level.v")
[[ -n $width ]] || fail "no scan_out port in $out/$level.v"
defines=(-DSCAN_DUT="$level" -DSCAN_CHAINS=$((width + 1)))
grep -qx ' input rx_clk;' "$out/$level.v" && defines+=(-DSCAN_RX_CLOCK)
verilator --binary --timing -Wno-lint -Wno-style --x-initial unique -j "$threads" --top-module scan_shift_tb \
  "${defines[@]}" -Mdir "$out/obj" scripts/scan/scan_shift_tb.sv "${netlists[@]}" \
  "$out/cells.v" "$out/macros.v" "$out/clock_gates.v" > "$out/verilator.log" 2>&1 ||
  fail "Verilator could not build the simulation, see $out/verilator.log"
build_seconds=$((SECONDS - start))

# SIMULATION
# Verilator has two states only: every flop starts from a random value, and the flush is run
# from two such starts, so that an output that depends on the starting state fails.
start=$SECONDS
for seed in 1 2; do
  log=$out/shift_seed$seed.log
  status=0
  timeout 600 "$out/obj/Vscan_shift_tb" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$log" 2>&1 || status=$?
  echo "== $level $source_stem, random start $seed"
  report=$(grep -v -E '^(- |%|\[[0-9]+\] %|Aborting)' "$log" || true)
  echo "$report"
  [[ $status -eq 0 && $(tail -n 1 <<< "$report") == "SCAN SHIFT PASS" ]] ||
    fail "the flush from random start $seed failed (exit status $status), see $log"
done
simulation_seconds=$((SECONDS - start))

echo "scan shift: netlists ${netlist_seconds} s, models ${model_seconds} s, Verilator build ${build_seconds} s, simulation ${simulation_seconds} s"
echo "SCAN SHIFT PASS $level $source_stem: $((width + 1)) chains, $chain_flops flops"
