#!/bin/bash
# usage: scripts/fourstate.sh [rtl folder] [output folder]
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-${BUILD:-build}/ownchecks/fourstate}
mkdir -p "$out"

sources=("$rtl/common/nne_pkg.sv")
for folder in common models slice top; do
  for file in "$rtl/$folder"/*.sv; do
    [ "$file" = "$rtl/common/nne_pkg.sv" ] || sources+=("$file")
  done
done

# Icarus has no concurrent assertions, so they are left out of this build.
# Its notes on constant selects in always_* only widen a sensitivity list.
rm -f "$out/fourstate.vvp"
iverilog -g2012 -gsupported-assertions -o "$out/fourstate.vvp" -s fourstate_tb \
  "${sources[@]}" tests/fourstate_tb.sv > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_" "$out/compile.log"
if [ "$status" -ne 0 ] || [ ! -s "$out/fourstate.vvp" ]; then
  echo "FOURSTATE FAIL the cluster RTL does not compile in Icarus, see $out/compile.log"
  exit 1
fi

vvp -n "$out/fourstate.vvp" > "$out/simulate.log" 2>&1
status=$?
cat "$out/simulate.log"
[ "$status" -eq 0 ] || exit 1
[ "$(grep -E '^FOURSTATE ' "$out/simulate.log" | tail -n 1)" = "FOURSTATE PASS" ]
