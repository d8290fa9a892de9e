#!/usr/bin/env bash
# Usage: [JOBS=3] [OUT_DIR=build/flatsta] [CLOCKS=ideal] scripts/flat_timing/run.sh TOP_NETLIST BRANCH_NETLIST [TOP_PARASITICS BRANCH_PARASITICS]
set -u

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 TOP_NETLIST BRANCH_NETLIST [TOP_PARASITICS BRANCH_PARASITICS]" >&2
  exit 2
fi
export TOP_NETLIST=$1 BRANCH_NETLIST=$2
if [ $# -eq 4 ]; then
  export TOP_PARASITICS=$3 BRANCH_PARASITICS=$4
fi
for input in "$@"; do
  if [ ! -e "$input" ]; then
    echo "missing input $input" >&2
    exit 2
  fi
done
export OUT_DIR=${OUT_DIR:-build/flatsta}
parallel=${JOBS:-3}
rm -rf "$OUT_DIR/rows"
rm -f "$OUT_DIR/gray_buses.rst" "$OUT_DIR/worst_paths.rst"
mkdir -p "$OUT_DIR/logs"

# Every check at both corners, slack in both modes
runs=()
for corner in slow fast; do
  runs+=("slack func $corner" "slack shift $corner" "clock_tree func $corner" "gray_bus func $corner")
done

logs=()
for run in "${runs[@]}"; do
  read -r check mode corner <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  log=$OUT_DIR/logs/$check.$mode.$corner.log
  logs+=("$log")
  ( CORNER=$corner MODE=$mode sta -no_init -no_splash -exit scripts/flat_timing/$check.tcl > "$log" 2>&1
    echo "exit $?" >> "$log" ) &
done
wait

# Gray buses and worst paths by clock pair, tabled over corners and modes
log=$OUT_DIR/logs/tables.log
logs+=("$log")
sta -no_init -no_splash -exit scripts/flat_timing/tables.tcl > "$log" 2>&1
echo "exit $?" >> "$log"

# One verdict a run, from its own summary and exit status
failed=0
for log in "${logs[@]}"; do
  grep -E '^(ok|MISS|note) |^ {6}|^Error' "$log"
  summary=$(grep -E '^[A-Za-z ,]+: [0-9]+ items, [0-9]+ missed$' "$log")
  if [ "$(tail -n 1 "$log")" != "exit 0" ] || [ -z "$summary" ]; then
    echo "FAIL  ${summary:-$(basename "$log" .log): no summary}, see $log"
    failed=$((failed + 1))
  else
    echo "pass  $summary"
  fi
done
echo "flat timing: $((${#logs[@]} - failed)) of ${#logs[@]} runs passed"
[ "$failed" -eq 0 ]
