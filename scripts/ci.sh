#!/bin/bash
# the checks that run on every landing; prints "N passed, M failed" last
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# a signoff run passes only with a verdict line and no failed check
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log.out" | tail -n 1)
  [ "$status" -eq 0 ] || return 1
  [ -n "$verdict" ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) ;;
    *) return 1 ;;
  esac
  ! grep -qE '^FAIL ' "$log.out"
}

step model_tests python3 -m pytest -q tests/test_model.py
step cases_current python3 model/gen_cases.py --check
step design_json_current python3 scripts/design_json.py --check
step lane_chain bash tests/run_lane_chain.sh
step repairs bash tests/run_repairs.sh rtl build/ownchecks/repairs
step ahb_flag bash tests/run_ahb_flag.sh rtl build/ownchecks/ahb_flag
step slice_function signoff_step build/ci/slice_function signoff/nne_slice.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_slice_function
step cluster_function signoff_step build/ci/cluster_function signoff/nne_cluster.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_cluster_function
step slice_place make slice-place THREADS="$threads"
step slice_place_checks make slice-place-checks THREADS="$threads"
step slice_floorplan_targets make slice-check THREADS="$threads"
step slice_early signoff_step build/ci/slice_early signoff/nne_slice.toml --early build/nne_slice/5_place.odb -j "$threads" --out build/signoff/ci_slice_early
step cluster_synth make cluster-synth THREADS="$threads"
step cluster_early signoff_step build/ci/cluster_early signoff/nne_cluster.toml --early build/nne_cluster/1_synth.v -j "$threads" --out build/signoff/ci_cluster_early

# the 881 ps grade: its configurations, and its constraints on its own synthesized netlists
step g1134_slice_design signoff_step build/ci/g1134_slice_design signoff/nne_slice_g1134.toml --only lock,design -j "$threads" --out build/signoff/ci_g1134_slice_design
step g1134_cluster_design signoff_step build/ci/g1134_cluster_design signoff/nne_cluster_g1134.toml --only lock,design -j "$threads" --out build/signoff/ci_g1134_cluster_design
step g1134_synth make slice-synth cluster-synth GRADE=g1134 THREADS="$threads"
step g1134_slice_early signoff_step build/ci/g1134_slice_early signoff/nne_slice_g1134.toml --early build/g1134/nne_slice/1_synth.v -j "$threads" --out build/signoff/ci_g1134_slice_early
step g1134_cluster_early signoff_step build/ci/g1134_cluster_early signoff/nne_cluster_g1134.toml --early build/g1134/nne_cluster/1_synth.v -j "$threads" --out build/signoff/ci_g1134_cluster_early

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
