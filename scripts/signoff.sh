#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
source scripts/signoff_verdict.sh
cores="${SIGNOFF_CORES:-8}"
side_cores="${SIGNOFF_SIDE_CORES:-6}"
log=build/signoff_logs
mkdir -p "$log"
durations="$log/durations.tsv"
: >"$durations"
passed=0
failed=0

# run one step, logging to its own file, and record its verdict and duration
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "running $name ($(date -u +%H:%M))"
  if "$@" >"$log/$name.log" 2>&1; then
    local verdict=PASS
    passed=$((passed + 1))
  else
    local verdict=FAIL
    failed=$((failed + 1))
  fi
  local minutes=$(((SECONDS - start + 30) / 60))
  printf "%s\t%s\t%s\n" "$name" "$verdict" "$minutes" >>"$durations"
  echo "$verdict  $name, $minutes min$([ $verdict = FAIL ] && echo " (see $log/$name.log)")"
  [ $verdict = PASS ]
}

# build one stage unless its record matches its inputs, then record it
stage() {
  local level=$1 name=$2 target=$3
  if grep -q "^stages: $level $name kept" "$log/stages_$level.log"; then
    echo "kept  ${level}_$name"
    return 0
  fi
  local started
  started=$(python3 scripts/stages.py "$level" hash "$name") || return 1
  step "${level}_$name" make --no-print-directory NUM_CORES="$cores" "$target" &&
    python3 scripts/stages.py "$level" record "$name" --hash "$started" >>"$log/stages_$level.log"
}

# the signoff command at one level, or the verdict of its last run when nothing it reads has changed
signoff_level() {
  local level=$1 jobs=$2
  local detail="kept from its last run"
  if ! grep -q "^stages: $level signoff kept" "$log/stages_$level.log"; then
    local started start=$SECONDS
    started=$(python3 scripts/stages.py "$level" hash signoff) || return 1
    echo "running signoff_$level ($(date -u +%H:%M))"
    signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" >"$log/signoff_$level.log" 2>&1
    local minutes=$(((SECONDS - start + 30) / 60))
    detail="$minutes min"
    python3 scripts/stages.py "$level" record signoff --hash "$started" >>"$log/stages_$level.log"
  fi

  # only SIGNOFF PASS counts, whether the run is new or kept
  if signoff_verdict "signoff_$level" "$log/signoff_$level.log" "$detail"; then
    printf "%s\tPASS\t%s\n" "signoff_$level" "${minutes:-0}" >>"$durations"
    passed=$((passed + 1))
    return 0
  fi
  printf "%s\tFAIL\t%s\n" "signoff_$level" "${minutes:-0}" >>"$durations"
  failed=$((failed + 1))
  return 1
}

# keep the stages whose inputs are unchanged and clear the rest
resume() {
  python3 scripts/stages.py "$1" resume >"$log/stages_$1.log" 2>&1 || {
    cat "$log/stages_$1.log"
    echo "signoff: FAIL cannot read the stages of $1"
    exit 1
  }
  grep -c kept "$log/stages_$1.log" | xargs echo "$1 stages kept:"
}

# partition to GDS, its ECO and abstract
resume rq_plane
plane_built=1
for entry in synth:rq_plane-synth floorplan:rq_plane-floorplan place:rq_plane-place cts:rq_plane-cts \
    grt:rq_plane-grt route:rq_plane-route finish:rq_plane-finish eco:rq_plane-eco abstract:rq_plane-abstract; do
  stage rq_plane "${entry%%:*}" "${entry#*:}" || { plane_built=0; break; }
done

# the partition's sign-off and its own checks beside the top's build
side_log="$log/side.log"
: >"$side_log"
if [ $plane_built -eq 1 ]; then
  (
    signoff_level rq_plane "$side_cores"
    step scan_shift_rq_plane make --no-print-directory scan-shift LEVEL=rq_plane
    step four_state make --no-print-directory four-state
  ) >"$side_log" 2>&1 &
  side_pid=$!

  # top to GDS and its ECO
  resume regent_rq
  top_built=1
  for entry in synth:regent_rq-synth floorplan:regent_rq-floorplan place:regent_rq-place cts:regent_rq-cts \
      grt:regent_rq-grt route:regent_rq-route finish:regent_rq-finish eco:regent_rq-eco-checked; do
    stage regent_rq "${entry%%:*}" "${entry#*:}" || { top_built=0; break; }
  done

  wait $side_pid
  cat "$side_log"
  passed=$((passed + $(grep -c "^PASS" "$side_log")))
  failed=$((failed + $(grep -c "^FAIL" "$side_log")))

  # the top's sign-off reads the partition's run
  if [ $top_built -eq 1 ]; then
    resume regent_rq
    signoff_level regent_rq "$cores"
  fi
fi

# the project's own checks across both levels
step check_targets make --no-print-directory check-targets
step flat_timing make --no-print-directory NUM_CORES="$cores" flat-timing
step scan_shift_regent_rq make --no-print-directory scan-shift LEVEL=regent_rq

# hand-off views
step handoff make --no-print-directory handoff

echo "signoff: $passed passed, $failed failed"
column -t "$durations" 2>/dev/null || cat "$durations"
[ "$failed" -eq 0 ]
