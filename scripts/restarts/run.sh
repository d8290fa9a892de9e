#!/usr/bin/env bash
# Lane-pin-to-output latency over link restarts, on the RTL and on the gate-level netlists
# Usage: [OUT_DIR=build/simchecks/restarts] [RTL_DIR=rtl] [SEED=2] scripts/restarts/run.sh [BRANCH_NETLIST TOP_NETLIST]
set -u -o pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 0 ] && [ $# -ne 2 ]; then
  echo "usage: $0 [BRANCH_NETLIST TOP_NETLIST]" >&2
  exit 2
fi
invocation="SEED=${SEED:-2} scripts/restarts/run.sh${*:+ $*}"
seed=${SEED:-2}
out_dir=$(realpath -m "${OUT_DIR:-build/simchecks/restarts}")
rtl_dir=${RTL_DIR:-rtl}
script_dir=$(realpath scripts/restarts)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
failed=0
mkdir -p "$out_dir"
echo "restarts: seed $seed"

miss() {
  echo "MISS  $1"
  failed=1
}

if ! [[ $seed =~ ^[0-9]+$ ]]; then
  miss "the seed '$seed' is not a whole number"
  echo "restarts: FAIL"
  exit 1
fi

# Sources and the core clock period, from the design's own list
read -r period rtl_files bench_files < <(python3 -c "
import json
design = json.load(open('design.json'))
print(design['clocks'][0]['period_ns'], ':'.join(design['files']), ':'.join(design['bench']['files']))")
IFS=: read -r -a rtl_files <<< "$rtl_files"
IFS=: read -r -a bench_files <<< "$bench_files"
rtl_files=("${rtl_files[@]/#rtl\//$rtl_dir/}")

# Kit models
# Verilator drives the delayed signals of $setuphold but not those of
# $recrem, so every flip-flop with a reset pin would stay in reset. The copy
# checks recovery as setup and hold instead, which is the same at zero delay.
sed 's/\$recrem\b/$setuphold/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out_dir/sg13g2_stdcell.v"
models=(
  "$out_dir/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# One source: build the bench, run the restarts, write its table
restarts() {
  local name=$1
  local title=$2
  local limit=$3
  shift 3
  local dir=$out_dir/$name
  local began
  local status
  rm -rf "$dir"
  mkdir -p "$dir"

  began=$SECONDS
  if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --top-module pimc_tb --Mdir "$dir/obj" -o bench "${models[@]}" "$@" "${bench_files[@]}" \
      > "$dir/build.log" 2>&1; then
    miss "$title: Verilator could not build the bench ($dir/build.log)"
    return
  fi
  echo "time  $title: build $((SECONDS - began)) s"

  local command="$dir/obj/bench +test=restarts +seed=$seed +period_ns=$period"
  began=$SECONDS
  timeout "$limit" $command > "$dir/run.log" 2>&1
  status=$?
  echo "time  $title: run $((SECONDS - began)) s"
  if [ $status -eq 124 ]; then
    miss "$title: the run timed out after $limit s ($dir/run.log)"
  elif [ $status -ne 0 ]; then
    miss "$title: the run ended with exit status $status ($dir/run.log)"
  fi
  python3 "$script_dir/table.py" "$dir/run.log" "$title" "$invocation"$'\n'"$command" \
    "$out_dir/restarts_$name.rst" || failed=1
}

restarts rtl "RTL" 600 "${rtl_files[@]}"

# Gate level, the top netlist with the branch netlist in every instance
if [ $# -eq 2 ]; then
  if ! branch_netlist=$(realpath -e "$1") || ! top_netlist=$(realpath -e "$2"); then
    miss "netlists: no netlist $1 or $2"
  else
    restarts netlists "netlists" 2400 "$branch_netlist" "$top_netlist"
  fi
else
  echo "note  no netlists given, so the gate-level run was left out"
fi

if [ $failed -eq 0 ]; then
  echo "restarts: PASS"
else
  echo "restarts: FAIL"
fi
exit $failed
