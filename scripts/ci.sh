#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
flow_cores="${CI_FLOW_CORES:-8}"
sim_cores="${CI_SIM_CORES:-3}"
passed=0
failed=0

# record one step's verdict
verdict() {
  if [ "$2" -eq 0 ]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1 (see $3)"
    failed=$((failed + 1))
  fi
}

# run a signoff check in the background, logging to its own file
start_signoff() {
  local name=$1
  shift
  echo "starting $name"
  signoff run "$@" >"$log/$name.log" 2>&1 &
  echo $! >"$log/$name.pid"
}

# start the function checks of both levels beside the flow
start_signoff function_rq_plane signoff/rq_plane.toml --only lock,design,bench,mutants,coverage -j "$sim_cores" --out build/signoff/ci_function_rq_plane
start_signoff function_regent_rq signoff/regent_rq.toml --only lock,design,bench,mutants,coverage -j "$sim_cores" --out build/signoff/ci_function_regent_rq

# partition through placement, with its constraint, macro and supply checks
echo "running rq_plane synthesis and placement"
make --no-print-directory NUM_CORES="$flow_cores" rq_plane-place >"$log/rq_plane_place.log" 2>&1
verdict "rq_plane flow through placement" $? "$log/rq_plane_place.log"

# floorplan and scan targets of the placed partition
make --no-print-directory check-floorplan LEVEL=rq_plane >"$log/check_floorplan_rq_plane.log" 2>&1
verdict "rq_plane floorplan check" $? "$log/check_floorplan_rq_plane.log"

# scan shift through the placed partition's chains, beside the early sign-off
echo "starting rq_plane scan shift"
make --no-print-directory scan-shift LEVEL=rq_plane SCAN_STAGE=3_place SIM_OUT="$PWD/build/ci/sim" >"$log/scan_shift_rq_plane.log" 2>&1 &
scan_pid=$!

# early sign-off of the placed partition
placed=build/rq_plane/results/asap7/rq_plane/base/3_place.odb
signoff run signoff/rq_plane.toml --early "$placed" -j "$flow_cores" --out build/signoff/ci_early_rq_plane >"$log/early_rq_plane.log" 2>&1
verdict "rq_plane early sign-off" $? "$log/early_rq_plane.log"

# top synthesis against the partition's abstract, then its early sign-off
make --no-print-directory NUM_CORES="$flow_cores" ABSTRACT_SOURCE=3_place rq_plane-abstract regent_rq-synth >"$log/regent_rq_synth.log" 2>&1
verdict "regent_rq synthesis" $? "$log/regent_rq_synth.log"
synthesized=build/regent_rq/results/asap7/regent_rq/base/1_2_yosys.v
signoff run signoff/regent_rq.toml --early "$synthesized" -j "$flow_cores" --out build/signoff/ci_early_regent_rq >"$log/early_regent_rq.log" 2>&1
verdict "regent_rq early sign-off" $? "$log/early_regent_rq.log"

# control outputs after reset, four-state
make --no-print-directory four-state SIM_OUT="$PWD/build/ci/sim" >"$log/four_state.log" 2>&1
verdict "four-state simulation" $? "$log/four_state.log"

# collect the scan shift and the function checks
wait "$scan_pid"
verdict "rq_plane scan shift" $? "$log/scan_shift_rq_plane.log"
for name in function_rq_plane function_regent_rq; do
  wait "$(cat "$log/$name.pid")"
  verdict "$name" $? "$log/$name.log"
done

# show the verdict lines of every signoff run
for file in "$log"/function_*.log "$log"/early_*.log; do
  echo "--- $file"
  grep -E "^(PASS|FAIL|ERROR|OPEN|figures|SIGNOFF)|^ +(fail|error)" "$file" | head -40
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
