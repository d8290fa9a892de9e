#!/usr/bin/env bash
# Sign-off of both levels from the built layouts, then the project's own
# post-layout checks, one counted result a step
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# The sign-off command, branch first: the top's run reads the branch's
# RECORD=1 renews runs/signoff.csv from these runs.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step branch-signoff signoff run signoff/pimc_branch.toml -j "$threads" "${record[@]}" --out build/signoff/pimc_branch
step top-signoff signoff run signoff/pimc_top.toml -j "$threads" "${record[@]}" --out build/signoff/pimc_top

# Floorplan targets on each final database
step branch-floorplan env LEVEL=pimc_branch DATABASE=build/pimc_branch/final.odb \
  openroad -no_init -exit -threads "$threads" scripts/check_floorplan.tcl
step top-floorplan env LEVEL=pimc_top DATABASE=build/pimc_top/final.odb \
  openroad -no_init -exit -threads "$threads" scripts/check_floorplan.tcl

# Flat timing, clock insertion and skew, and Gray buses across both levels,
# on the netlists and parasitics of the sign-off runs
step flat-timing env JOBS=3 OUT_DIR=build/flatsta scripts/flat_timing/run.sh \
  build/signoff/pimc_top/layout/final.v build/signoff/pimc_branch/layout/final.v \
  build/signoff/pimc_top/parasitics build/signoff/pimc_branch/parasitics

# Scan shift through every chain of the chip, and the four-state reset
# simulation of the RTL and of the final netlists
step scan-shift scripts/scan_shift/run.sh \
  build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v
step reset-x scripts/reset_x/run.sh \
  build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v

# Lane-pin-to-output latency over link restarts, on the RTL and on the
# final netlists
step restarts env OUT_DIR=build/simchecks/restarts scripts/restarts/run.sh \
  build/signoff/pimc_branch/layout/final.v build/signoff/pimc_top/layout/final.v

# TopMetal2 spacing on the chip's GDS
step top-tm2-spacing python3 scripts/tm2_spacing.py build/pimc_top/final.gds pimc_top

# Antennas on the chip's GDS, with the kit's deck read strictly, for the nets
# that cross the branch edge (the sign-off's antenna check reads the
# branches' abstracts, which carry no antenna values)
step top-antenna-strict env THREADS="$threads" scripts/antenna_strict/run.sh \
  build/pimc_top/final.gds pimc_top build/own/antenna_strict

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
