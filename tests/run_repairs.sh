#!/bin/bash
# usage: tests/run_repairs.sh [rtl folder] [output folder]
set -u
here=$(pwd)
cd "$(dirname "$0")/.."

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$here/$1" ;;
  esac
}

rtl=rtl
[ $# -ge 1 ] && rtl=$(absolute "$1")
out=build/ownchecks/repairs
[ $# -ge 2 ] && out=$(absolute "$2")
tests=(reset_first reset_short batch_armed arm_end reset_write reset_access reset_release arm_batch_end start_update_end)

give_up() {
  echo "$1"
  for name in "${tests[@]}"; do echo "FAIL  $name"; done
  echo "REPAIRS FAIL"
  exit 1
}

mkdir -p "$out" || give_up "cannot create $out"
command -v verilator > /dev/null || give_up "verilator is not on PATH"

sources=("$rtl/common/nne_pkg.sv")
for folder in common models slice top; do
  for file in "$rtl/$folder"/*.sv; do
    [ "$file" = "$rtl/common/nne_pkg.sv" ] || sources+=("$file")
  done
done
sources+=(tb/ahb_master.sv tb/nne_repair_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || give_up "$file is missing"
done

# compile
rm -rf "$out/obj"
if ! timeout 600 verilator --binary --timing -Wno-fatal -j 4 --top-module nne_repair_tb -Mdir "$out/obj" \
    "${sources[@]}" > "$out/compile.log" 2>&1 || [ ! -x "$out/obj/Vnne_repair_tb" ]; then
  tail -n 20 "$out/compile.log"
  give_up "the bench does not compile, see $out/compile.log"
fi

# settings of each run, a comma between plusargs; - runs the defaults
settings() {
  case "$1" in
    reset_first|reset_short) echo "period_ns=0.941 period_ns=0.881" ;;
    reset_write|reset_access) echo "period_ns=0.941 period_ns=0.881 period_ns=0.941,hclk_ns=2.9" ;;
    arm_batch_end|start_update_end) echo "period_ns=0.941 period_ns=0.881" ;;
    *) echo "-" ;;
  esac
}

# a run passes only with a PASS line last and exit status 0
failed=0
for name in "${tests[@]}"; do
  for setting in $(settings "$name"); do
    args=()
    label=$name
    log=$out/$name.log
    if [ "$setting" != "-" ]; then
      IFS=, read -ra plusargs <<< "$setting"
      for plusarg in "${plusargs[@]}"; do args+=("+$plusarg"); done
      label="$name ${args[*]}"
      log=$out/$name.${setting//,/.}.log
    fi
    timeout 120 "$out/obj/Vnne_repair_tb" +test="$name" "${args[@]}" > "$log" 2>&1
    status=$?
    cat "$log"
    if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "PASS  $label"
    else
      echo "FAIL  $label, exit status $status"
      failed=1
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "REPAIRS PASS"
else
  echo "REPAIRS FAIL"
fi
exit "$failed"
