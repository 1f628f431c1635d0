#!/bin/bash
# every level rebuilt to GDS, then the whole sign-off run of each level and the
# project's own checks; prints one line a step and exits non-zero unless every
# step passed
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
grade=${GRADE:-g1063}
build=${BUILD:-build}
suffix=""
[ "$grade" = g1063 ] || suffix="_$grade"
logs=$build/signoff_all
mkdir -p "$logs"
results=()
failed=0

record() {
  results+=("$(printf '%-6s %-16s %s' "$1" "$2" "$3")")
  echo "${results[-1]}"
  [ "$1" = PASS ] || failed=$((failed + 1))
}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    record PASS "$name" "$(( $(date +%s) - start )) s"
  else
    record FAIL "$name" "$(( $(date +%s) - start )) s, see $logs/$name.log"
  fi
}

# only SIGNOFF PASS is signed off; OPEN means every miss is on the pending list
signoff_level() {
  local level=$1
  local config=$level$suffix
  local log=$logs/signoff_$level.log
  local start=$(date +%s)
  signoff run "signoff/$config.toml" -j "$2" --out "build/signoff/$config" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  local seconds=$(( $(date +%s) - start ))
  case "$verdict" in
    "SIGNOFF PASS"*) echo "PASS:$seconds s, $verdict" ;;
    "SIGNOFF OPEN"*) echo "OPEN:$seconds s, $verdict, see $log" ;;
    "") echo "FAIL:$seconds s, no verdict, see $log" ;;
    *) echo "FAIL:$seconds s, $verdict, see $log" ;;
  esac > "$logs/signoff_$level.result"
}

# layout of both levels and the hand-off views
step build make handoff GRADE="$grade" THREADS="$threads"
step handoff_fault make handoff-fault GRADE="$grade"

# The slice first, because the top's run takes each slice's power and its
# verdict from the slice's own run: side by side, the top found neither.
if [ -s "$build/nne_cluster/8_final.gds" ]; then
  for level in nne_slice nne_cluster; do
    signoff_level "$level" "$threads"
    result=$(cat "$logs/signoff_$level.result")
    record "${result%%:*}" "signoff_$level" "${result#*:}"
  done
else
  record FAIL signoff "no layout to judge"
fi

# the project's own checks
step slice_floorplan make slice-check GRADE="$grade" THREADS="$threads"
step cluster_floorplan make cluster-check GRADE="$grade" THREADS="$threads"
step slice_scan_shift make slice-scan-sim GRADE="$grade" THREADS="$threads"
step cluster_scan_shift make cluster-scan-sim GRADE="$grade" THREADS="$threads"
step fourstate make fourstate GRADE="$grade"
step slice_trunks make slice-trunks GRADE="$grade" THREADS="$threads"
step cluster_trunks make cluster-trunks GRADE="$grade" THREADS="$threads"
step flat_timing make flat-timing GRADE="$grade" THREADS="$threads"
step flat_slew_fault make flat-slew-fault GRADE="$grade" THREADS="$threads"
step level_report make level-report GRADE="$grade" THREADS="$threads"

echo
printf '%s\n' "${results[@]}" | tee "$logs/summary.txt"
echo "$(( ${#results[@]} - failed )) passed, $failed not passed"
[ "$failed" -eq 0 ]
