#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${CHECKS_OUT:?CHECKS_OUT is not set}
time_limit=${CHECKS_TIMEOUT:-1800}
threads=${CHECKS_THREADS:-4}
worst=0

# the verdict of one run from its log and exit status
verdict() {
  local name=$1 log=$2 status=$3 result=0
  grep -E '^(PASS|FAIL|NOTE|INFO|ERROR) ' "$log"
  if [[ $status -eq 124 ]]; then
    echo "ERROR $name cannot run: timed out after $time_limit s"
    result=2
  elif [[ $status -ge 2 ]] || grep -q '^ERROR ' "$log"; then
    grep -q '^ERROR ' "$log" || { echo "ERROR $name cannot run: exit status $status"; tail -n 5 "$log"; }
    result=2
  elif ! grep -q "^END " "$log"; then
    echo "ERROR $name cannot run: the check stopped early (exit status $status)"
    tail -n 5 "$log"
    result=2
  elif [[ $status -eq 1 ]] || grep -q '^FAIL ' "$log"; then
    result=1
  fi
  echo "     log: $log"
  (( result > worst )) && worst=$result
  return 0
}

need_tool() {
  if ! command -v "$1" > /dev/null; then
    echo "ERROR $2 cannot run: no $1 on the path"
    exit 2
  fi
}

if [[ $# -lt 4 ]]; then
  echo "usage: run.sh layout CHECK LEVEL DATABASE | DEF LEF..."
  echo "       run.sh flat CHECK LEVEL MODES CORNERS"
  exit 2
fi
kind=$1
check=$2
level=$3
shift 3
mkdir -p "$out/$check"

case $kind in
layout)
  need_tool openroad "$check"
  log=$out/$check/$level.log
  if [[ ${1:?layout missing} == *.def ]]; then
    LAYOUT_LEVEL=$level LAYOUT_DB= LAYOUT_DEF=$1 LAYOUT_LEFS="${*:2}" \
      timeout "$time_limit" openroad -no_init -no_splash -exit "$here/$check.tcl" > "$log" 2>&1
  else
    LAYOUT_LEVEL=$level LAYOUT_DB=$1 LAYOUT_DEF= \
      timeout "$time_limit" openroad -no_init -no_splash -exit "$here/$check.tcl" > "$log" 2>&1
  fi
  verdict "$check $level" "$log" $?
  ;;

flat)
  need_tool sta "$check"
  modes=${1:?modes missing}
  corners=${2:?corners missing}
  # The modes of one corner run side by side; each session loads the whole hierarchy.
  for corner in $corners; do
    libraries=FLAT_LIBS_$corner
    for mode in $modes; do
      log=$out/$check/${level}_${mode}_$corner.log
      start=$(date +%s)
      rm -f "$log.status"
      (
        FLAT_TOP=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${!libraries:-} \
          FLAT_SDC=${FLAT_SDC:-constraints/${level}_$mode.sdc} \
          timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit "$here/$check.tcl" > "$log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$log.status"
      ) &
    done
    wait
    for mode in $modes; do
      log=$out/$check/${level}_${mode}_$corner.log
      status=2
      seconds=0
      [[ -s $log.status ]] && read -r status seconds < "$log.status"
      echo "INFO $check $level $mode $corner: $seconds s"
      verdict "$check $level $mode $corner" "$log" "$status"
    done
  done
  ;;

*)
  echo "ERROR run.sh: unknown kind $kind"
  exit 2
  ;;
esac

exit $worst
