#!/bin/bash
# usage: tests/run_ahb_flag.sh [--unsynced] [rtl folder] [output folder]
# --unsynced leaves FLAG_SYNCED undefined, for an AHB half whose core-reset
# flag has no u_core_reset_flag instance
set -u
here=$(pwd)
cd "$(dirname "$0")/.."

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$here/$1" ;;
  esac
}

defines=(-DFLAG_SYNCED)
if [ "${1:-}" = "--unsynced" ]; then
  defines=()
  shift
fi
rtl=rtl
[ $# -ge 1 ] && rtl=$(absolute "$1")
out=build/ownchecks/ahb_flag
[ $# -ge 2 ] && out=$(absolute "$2")
mkdir -p "$out" || { echo "FLAG FAIL cannot create $out"; exit 1; }

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FLAG FAIL $tool is not on PATH"; exit 1; }
done

sources=("$rtl/common/nne_pkg.sv")
for folder in common models slice top; do
  for file in "$rtl/$folder"/*.sv; do
    [ "$file" = "$rtl/common/nne_pkg.sv" ] || sources+=("$file")
  done
done
sources+=(tests/ahb_flag_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FLAG FAIL $file is missing"; exit 1; }
done

# Icarus has no concurrent assertions, so they are left out of this build.
# Its notes on constant selects in always_* only widen a sensitivity list.
rm -f "$out/ahb_flag.vvp"
iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$out/ahb_flag.vvp" -s ahb_flag_tb \
  "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_" "$out/compile.log"
if [ "$status" -ne 0 ] || [ ! -s "$out/ahb_flag.vvp" ]; then
  echo "FLAG FAIL the bench does not compile in Icarus, see $out/compile.log"
  exit 1
fi

timeout 100 vvp -n "$out/ahb_flag.vvp" > "$out/simulate.log" 2>&1
status=$?
cat "$out/simulate.log"
if [ "$status" -ne 0 ]; then
  echo "FLAG FAIL the simulation ended with status $status"
  exit 1
fi
[ "$(grep -E '^FLAG (PASS|FAIL)' "$out/simulate.log" | tail -n 1)" = "FLAG PASS" ]
