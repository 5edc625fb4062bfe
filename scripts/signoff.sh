#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
cores="${SIGNOFF_CORES:-8}"
log=build/signoff_logs
mkdir -p "$log"
passed=0
failed=0

# run one step, logging to its own file, and record its verdict
step() {
  local name=$1
  shift
  echo "running $name"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log/$name.log)"
    failed=$((failed + 1))
  fi
}

# start both levels from empty result folders
make --no-print-directory rq_plane-clean regent_rq-clean >/dev/null

# partition to GDS, its ECO and views, then the top to GDS and its ECO
step rq_plane_flow make --no-print-directory NUM_CORES="$cores" rq_plane-finish
step rq_plane_eco make --no-print-directory NUM_CORES="$cores" rq_plane-eco
step rq_plane_abstract make --no-print-directory NUM_CORES="$cores" rq_plane-abstract
step regent_rq_flow make --no-print-directory NUM_CORES="$cores" regent_rq-finish
step regent_rq_eco make --no-print-directory NUM_CORES="$cores" regent_rq-eco

# the sign-off command, partition first, since the top's levels check reads its run
step signoff_rq_plane signoff run signoff/rq_plane.toml -j "$cores" --out build/signoff/rq_plane
step signoff_regent_rq signoff run signoff/regent_rq.toml -j "$cores" --out build/signoff/regent_rq

# the project's own checks
step check_targets make --no-print-directory check-targets
step flat_timing make --no-print-directory NUM_CORES="$cores" flat-timing
step scan_shift_rq_plane make --no-print-directory scan-shift LEVEL=rq_plane
step scan_shift_regent_rq make --no-print-directory scan-shift LEVEL=regent_rq
step four_state make --no-print-directory four-state

# hand-off views
step handoff make --no-print-directory handoff

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
