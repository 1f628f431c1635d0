#!/bin/bash
# usage: tests/run_lane_chain.sh [output folder]
set -u
cd "$(dirname "$0")/.."

out=${1:-build/ownchecks/lane_chain}
mkdir -p "$out" || { echo "LANE CHAIN FAIL cannot create $out"; exit 1; }

if ! command -v verilator > /dev/null; then
  echo "LANE CHAIN FAIL verilator is not on PATH"
  exit 1
fi

sources=(rtl/common/nne_pkg.sv)
for folder in common models slice top; do
  for file in rtl/$folder/*.sv; do
    [ "$file" = rtl/common/nne_pkg.sv ] || sources+=("$file")
  done
done
sources+=(tb/ahb_master.sv tests/lane_chain_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "LANE CHAIN FAIL $file is missing"; exit 1; }
done

# compile
rm -rf "$out/obj"
if ! timeout 600 verilator --binary --timing -Wno-fatal -j 0 --top-module lane_chain_tb -Mdir "$out/obj" \
    "${sources[@]}" > "$out/compile.log" 2>&1 || [ ! -x "$out/obj/Vlane_chain_tb" ]; then
  tail -n 20 "$out/compile.log"
  echo "LANE CHAIN FAIL the bench does not compile, see $out/compile.log"
  exit 1
fi

failed=0

# a good lane passes only with a PASS line and exit status 0
good() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout 120 "$out/obj/Vlane_chain_tb" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ "$status" -eq 0 ] && [ "$(grep -E '^LANE (PASS|FAIL)' "$log" | tail -n 1)" = "LANE PASS" ]; then
    echo "PASS  $name"
  else
    echo "FAIL  $name, exit status $status"
    failed=1
  fi
}

# a wrong lane must stop on the swap-edge check itself, not on a crash or a time-out
bad() {
  local name=$1
  local expect=$2
  shift 2
  local log=$out/$name.log
  timeout 120 "$out/obj/Vlane_chain_tb" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "^LANE FAIL .*$expect" "$log" \
      && ! grep -q '^LANE PASS' "$log"; then
    echo "PASS  $name, caught with exit status $status"
  else
    echo "FAIL  $name, exit status $status, the expected failure was not seen"
    failed=1
  fi
}

good plain +hop1=0 +hop2=0 +hop3=0
good mixed +hop1=0 +hop2=3 +hop3=1
good limit +hop1=20 +hop2=20 +hop3=17
bad wrong_delay "cluster 2 swaps in cycle" +hop1=0 +hop2=3 +hop3=1 +wrong_delay=2

if [ "$failed" -eq 0 ]; then
  echo "LANE CHAIN PASS"
else
  echo "LANE CHAIN FAIL"
fi
exit "$failed"
