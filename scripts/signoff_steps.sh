#!/usr/bin/env bash
# Both levels built, signed off, and checked by the project's own
# post-layout checks, one counted result a step. Steps that do not depend on
# each other run side by side: the branch's sign-off beside the top's build,
# and the own checks together once both sign-off runs have written their
# netlists and parasitics. Each step's output goes to build/steps/NAME.log,
# whose last lines are shown with its result.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
make_cmd=${MAKE:-make}
logs=build/steps
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc
passed=0
failed=0
missed=()
names=()

# start NAME COMMAND...: runs a step in the background
start() {
  local name=$1
  shift
  names+=("$name")
  echo "== $name: $*"
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.rc" ) &
}

# finish: waits for the started steps and counts each, in the order started.
# A step that left no exit status failed.
finish() {
  wait
  local name rc
  for name in "${names[@]}"; do
    rc=$(cat "$logs/$name.rc" 2> /dev/null || echo none)
    echo "-- $name: exit $rc, last lines of $logs/$name.log:"
    tail -n 8 "$logs/$name.log" | sed 's/^/   /'
    if [ "$rc" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      missed+=("$name")
    fi
  done
  names=()
}

# RECORD=1 renews runs/signoff.csv from these runs
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# The branch, then its sign-off beside the top's build, which reads only the
# branch's views. The top's sign-off reads the branch's signed-off GDS.
start branch "$make_cmd" branch THREADS="$threads"
finish
if [ "$failed" -eq 0 ]; then
  start branch-signoff signoff run signoff/pimc_branch.toml -j "$threads" "${record[@]}" --out build/signoff/pimc_branch
  start top "$make_cmd" top THREADS="$threads"
  finish
fi
if [ "$failed" -eq 0 ] || [ "${missed[*]}" = branch-signoff ]; then
  start top-signoff signoff run signoff/pimc_top.toml -j "$threads" "${record[@]}" --out build/signoff/pimc_top
  finish
else
  echo "signoff: the builds failed (${missed[*]}); no further step runs"
  echo "signoff: $passed passed, $failed failed"
  exit 1
fi

# The own checks, side by side
# Floorplan targets on each final database
start branch-floorplan env LEVEL=pimc_branch DATABASE=build/pimc_branch/final.odb \
  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
start top-floorplan env LEVEL=pimc_top DATABASE=build/pimc_top/final.odb \
  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Flat timing, clock insertion and skew, and Gray buses across both levels,
# on the netlists and parasitics of the sign-off runs
start flat-timing env JOBS=3 OUT_DIR=build/flatsta scripts/flat_timing/run.sh \
  build/signoff/pimc_top/layout/final.v build/signoff/pimc_branch/layout/final.v \
  build/signoff/pimc_top/parasitics build/signoff/pimc_branch/parasitics

# Scan shift through every chain of the chip, and the four-state reset
# simulation of the RTL and of the final netlists
start scan-shift env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL scripts/scan_shift/run.sh \
  build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v
start reset-x env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL scripts/reset_x/run.sh \
  build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v

# Lane-pin-to-output latency over link restarts, on the RTL and on the
# final netlists. Verilator's own make must not take this make's flags.
start restarts env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL OUT_DIR=build/simchecks/restarts \
  scripts/restarts/run.sh build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v

# TopMetal2 spacing on the chip's GDS
start top-tm2-spacing python3 scripts/tm2_spacing.py build/pimc_top/final.gds pimc_top

# Antennas on the chip's GDS with the kit's deck read strictly, where a diode
# protects a layer only once the layers up to it join it to the gate
start top-antenna-strict env THREADS=4 scripts/antenna_strict/run.sh \
  build/pimc_top/final.gds pimc_top build/own/antenna_strict
finish

# A missed own check stands in signoff/pending as own:NAME with its figure
for name in "${missed[@]}"; do
  if grep -q "^own:$name " signoff/pending 2> /dev/null; then
    echo "missed: $name (listed in signoff/pending)"
  else
    echo "missed: $name (not listed in signoff/pending)"
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
