#!/usr/bin/env bash
# stage.sh check STAMP OUTPUT PREVIOUS SETTINGS FILE...: exit 0 when the hash of the inputs
# matches STAMP and OUTPUT exists, else leave the new hash in STAMP.pending and exit 1.
# stage.sh commit STAMP: the stage ran, so its pending hash becomes its stamp.
set -euo pipefail

case $1 in
  check)
    stamp=$2 output=$3 previous=$4 settings=$5
    shift 5
    mkdir -p "$(dirname "$stamp")"
    hash=$({
      for stamp_before in $previous; do cat "$stamp_before"; done
      echo "$settings"
      for file in "$@"; do
        echo "$file"
        cat "$file"
      done
    } | sha256sum | cut -d' ' -f1)
    if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
      exit 0
    fi
    echo "$hash" >"$stamp.pending"
    rm -f "$stamp"
    exit 1
    ;;
  commit)
    mv "$2.pending" "$2"
    ;;
  *)
    echo "usage: stage.sh check|commit ..." >&2
    exit 2
    ;;
esac
