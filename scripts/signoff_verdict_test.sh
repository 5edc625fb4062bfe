#!/usr/bin/env bash
# Scoring of signoff runs by their verdict line
set -uo pipefail

cd "$(dirname "$0")/.."
source scripts/signoff_verdict.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
errors=0

# score one log and compare with the expected status
expect() {
  local expected=$1 text=$2
  printf "%b" "$text" >"$work/run.log"
  signoff_verdict case "$work/run.log" test >/dev/null
  local status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL  log ending '$(tail -1 "$work/run.log")' scored $status, expected $expected"
    errors=$((errors + 1))
  else
    echo "ok    log ending '$(tail -1 "$work/run.log")' scored $status"
  fi
}

# only a last line of SIGNOFF PASS passes
expect 0 "PASS lock\nSIGNOFF PASS regent_rq (signed off): 40 passed\n"
expect 1 "SIGNOFF OPEN regent_rq (pending only): 38 passed; open: slack, clocks\n"
expect 1 "SIGNOFF FAIL regent_rq (not signed off): 2 passed; failed: bench\n"
expect 1 "SIGNOFF PASS regent_rq (signed off)\nSIGNOFF OPEN regent_rq (pending only)\n"
expect 1 "figures: bench_latency_cycles=12\n"
expect 1 ""

echo "signoff verdict test: $errors errors"
[ "$errors" -eq 0 ]
