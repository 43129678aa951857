#!/bin/bash
# Failing paths of one routed layout by class, in both modes at SS (setup) and FF (hold).
#   path_classes.sh RESULTS OUT_DIR BOUND_PS "FUNC_SDCS" "SHIFT_SDCS"
set -euo pipefail
results=$1 out=$2 bound=$3
declare -A sdcs=([func]=$4 [shift]=$5)
mkdir -p "$out"
here=$(dirname "$(readlink -f "$0")")
pids=()
for mode in func shift; do
  for corner in SS FF; do
    PATHS_DEF=$results/final.def PATHS_SPEF=$results/6_final.spef PATHS_SDC="${sdcs[$mode]}" PATHS_CORNER=$corner \
      PATHS_OUT=$out/${mode}_$corner.tsv PATHS_SLACK_MAX=$bound \
      openroad -exit -no_init -threads 4 "$here/path_classes.tcl" > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
if [ $status -ne 0 ]; then
  echo "path_classes.sh: a timing session failed; see $out/*.log" >&2
  exit 1
fi
for mode in func shift; do
  echo "== $mode"
  python3 "$here/path_classes.py" --bound "$bound" "$out/${mode}_SS.tsv" "$out/${mode}_FF.tsv"
done
