# Score of a signoff run from its log, sourced by signoff.sh

# Print PASS or FAIL for one run and return 0 only for SIGNOFF PASS. The
# command exits 0 for SIGNOFF OPEN too, so its exit status is not the score.
signoff_verdict() {
  local name=$1 file=$2 detail=$3
  local line
  line=$(grep -h "^SIGNOFF" "$file" 2>/dev/null | tail -1)
  if [[ $line == "SIGNOFF PASS"* ]]; then
    echo "PASS  $name, $detail: $line"
    return 0
  fi
  echo "FAIL  $name, $detail: ${line:-no SIGNOFF line} (see $file)"
  return 1
}
