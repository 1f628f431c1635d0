#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$build/nne_cluster/8_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$build/nne_cluster/7_eco.spef}
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$build/nne_slice/8_final.v}
FLAT_SLICE_SPEF_SS=${FLAT_SLICE_SPEF_SS:-$build/nne_slice/abstract/nne_slice_SS.spef}
FLAT_SLICE_SPEF_FF=${FLAT_SLICE_SPEF_FF:-$build/nne_slice/abstract/nne_slice_FF.spef}
export FLAT_SDC_DIR=${FLAT_SDC_DIR:-constraints/nne_cluster}
export FLAT_THREADS=${FLAT_THREADS:-2}
out=${FLAT_OUT:-$build/flat}
modes=${FLAT_MODES:-func func_fresh shift shift_fresh}
corners=${FLAT_CORNERS:-SS FF}
jobs=${FLAT_JOBS:-4}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

failures=()
fail() {
  failures+=("$*")
}

# inputs
inputs=("$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SLICE_NETLIST")
for corner in $corners; do
  variable=FLAT_SLICE_SPEF_$corner
  if [ -z "${!variable+set}" ]; then
    fail "no slice SPEF for corner $corner"
  else
    inputs+=("${!variable}")
  fi
  ls "$lib_dir"/asap7sc7p5t_*_LVT_"${corner}"_nldm_2*.lib* > /dev/null 2>&1 || fail "no Liberty for corner $corner in $lib_dir"
done
for mode in $modes; do
  inputs+=("$FLAT_SDC_DIR/$mode.sdc")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
command -v sta > /dev/null || fail "no sta on PATH"
if [ ${#failures[@]} -gt 0 ]; then
  printf 'FLAT TIMING FAIL %s\n' "${failures[@]}"
  exit 1
fi

# one sta session per mode and corner, so that no corner's delays mix with another's
mkdir -p "$out"
run_session() {
  local mode=$1 corner=$2
  local session=$out/${mode}_$corner
  local spef=FLAT_SLICE_SPEF_$corner
  rm -rf "$session"
  mkdir -p "$session"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION=$session FLAT_SLICE_SPEF=${!spef} \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
  echo $? > "$session/status"
  echo "flat timing: $mode $corner done, exit $(cat "$session/status")"
}
start=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# The kit's Liberty warns of timing groups on outputs, and filler and tap cells
# have no Liberty. core_clk and hclk share no period, and every path between
# them is bounded by a maximum delay. A clock gate pin held open by the mode is
# set to don't care by the session, and the timer notes the difference.
expected_warnings='^Warning (1212: .*/asap7sc7p5t_.*timing group from output port|198: .*module (FILLER|TAPCELL)[A-Za-z0-9_]* not found|1010: No common period was found between clocks core_clk and hclk|1521: propagated logic value 1 differs from constraint value of X on pin [^ ]+/(ENA|SE)\.)'

number='^-?[0-9]+(\.[0-9]+)?$'
below() {
  [[ "$1" =~ $number && "$2" =~ $number ]] && awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}
figures=(setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
  untimed_cells untimed_connected unannotated_open unannotated_loaded partially_annotated
  unconstrained_endpoints unclocked_registers other_setup_findings
  clock_gates released_gate_pins released_gate_endpoints max_delay_endpoints
  slew_violations clock_pins clock_slew_violations clock_slew_worst slew_worst_slack
  latency_top_mean latency_slice0_mean latency_slice1_mean latency_slice2_mean latency_slice3_mean)
for check in setup hold; do
  for kind in inside crossing top; do
    figures+=("${check}_${kind}_slack" "${check}_${kind}_tns" "${check}_${kind}_violations")
  done
done

main_rows=()
kind_rows=()
path_rows=()
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    label="$mode $corner"
    declare -A value=()
    result=PASS

    status=$(cat "$session/status" 2>/dev/null)
    [ "$status" = 0 ] || { fail "$label: sta exited with ${status:-no status}, see $session/sta.log"; result=FAIL; }
    errors=$(grep -E '^(Error|\[ERROR)' "$session/sta.log" | head -n 5)
    [ -z "$errors" ] || { fail "$label: $errors"; result=FAIL; }
    warnings=$(grep -E '^Warning' "$session/sta.log" | grep -Ev "$expected_warnings" | sort -u | head -n 5)
    [ -z "$warnings" ] || { fail "$label: unexpected warning: $warnings"; result=FAIL; }

    if [ -r "$session/result.txt" ]; then
      while read -r key rest; do
        value[$key]=$rest
      done < "$session/result.txt"
    fi
    [ "${value[complete]:-}" = 1 ] || { fail "$label: the session did not finish"; result=FAIL; }
    missing=()
    for figure in "${figures[@]}"; do
      if ! [[ "${value[$figure]:-}" =~ $number ]]; then
        missing+=("$figure")
        value[$figure]=?
      fi
    done
    if [ ${#missing[@]} -gt 0 ]; then
      fail "$label: ${#missing[@]} figures missing or not numbers (${missing[*]:0:4} ...)"
      result=FAIL
    fi

    for check in setup hold; do
      for kind in inside crossing top; do
        slack=${value[${check}_${kind}_slack]}
        if below "$slack" 0; then
          fail "$label: $check slack $slack ps on a path $kind, ${value[${check}_${kind}_violations]} endpoints"
          result=FAIL
        fi
        path_rows+=("$(printf '%-12s %-3s %-6s %-9s %8s  %s' "$mode" "$corner" "$check" "$kind" "$slack" "${value[${check}_${kind}_path]:-?}")")
      done
      wns=${value[${check}_wns]}
      if below "$wns" 0 || below 0 "${value[${check}_violations]}"; then
        fail "$label: $check WNS $wns ps, TNS ${value[${check}_tns]} ps, ${value[${check}_violations]} endpoints"
        result=FAIL
      fi

      # the three kinds together must hold the design's worst path
      least=$(printf '%s\n' "${value[${check}_inside_slack]}" "${value[${check}_crossing_slack]}" "${value[${check}_top_slack]}" | sort -g | head -n 1)
      if ! [[ "$least" =~ $number && "$wns" =~ $number ]] || awk -v a="$least" -v b="$wns" 'BEGIN { exit !(a - b > 0.05 || b - a > 0.05) }'; then
        fail "$label: $check worst of the kinds ($least) is not the design's WNS ($wns)"
        result=FAIL
      fi
    done

    held=(untimed_connected unannotated_loaded partially_annotated unconstrained_endpoints unclocked_registers)
    # pins over the least of Liberty's and the SDC's slew limits, clock paths at 50 ps
    if below 0 "${value[slew_violations]}"; then
      fail "$label: ${value[slew_violations]} pins over their slew limit (${value[clock_slew_violations]} of ${value[clock_pins]} clock pins over 50 ps, worst ${value[clock_slew_worst]} ps), worst ${value[slew_worst_pin]:-?} by ${value[slew_worst_slack]} ps, see $session/slew.txt"
      result=FAIL
    fi
    for figure in "${held[@]}"; do
      if below 0 "${value[$figure]}"; then
        fail "$label: $figure ${value[$figure]}"
        result=FAIL
      fi
    done

    skew=?
    if [[ "${value[latency_top_mean]}" =~ $number ]]; then
      skew=$(awk -v t="${value[latency_top_mean]}" -v a="${value[latency_slice0_mean]}" -v b="${value[latency_slice1_mean]}" \
        -v c="${value[latency_slice2_mean]}" -v d="${value[latency_slice3_mean]}" 'BEGIN { printf "%+.1f", (a + b + c + d) / 4 - t }')
    fi
    main_rows+=("$(printf '%-12s %-6s %9s %9s %5s %9s %9s %5s %8s %9s %7s %5s %8s %11s %9s %6s %9s  %s' "$mode" "$corner" \
      "${value[setup_wns]}" "${value[setup_tns]}" "${value[setup_violations]}" \
      "${value[hold_wns]}" "${value[hold_tns]}" "${value[hold_violations]}" \
      "${value[unconstrained_endpoints]}" "${value[unclocked_registers]}" "${value[max_delay_endpoints]}" \
      "${value[released_gate_pins]}" \
      "${value[unannotated_loaded]}" "${value[untimed_cells]}" "$skew" "${value[slew_violations]}" "${value[clock_slew_worst]}" "$result")")
    kind_rows+=("$(printf '%-12s %-6s %9s %9s %9s %9s %9s %9s %13s' "$mode" "$corner" \
      "${value[setup_inside_slack]}" "${value[setup_crossing_slack]}" "${value[setup_top_slack]}" \
      "${value[hold_inside_slack]}" "${value[hold_crossing_slack]}" "${value[hold_top_slack]}" "${value[other_setup_findings]}")")
    unset value
  done
done

{
  echo "Flat timing of nne_cluster with four nne_slice instances, slack in ps"
  echo
  echo "top netlist    $FLAT_TOP_NETLIST"
  echo "top SPEF       $FLAT_TOP_SPEF"
  echo "slice netlist  $FLAT_SLICE_NETLIST"
  for corner in $corners; do
    variable=FLAT_SLICE_SPEF_$corner
    echo "slice SPEF $corner  ${!variable}"
  done
  echo "constraints    $FLAT_SDC_DIR"
  echo
  printf '%-12s %-6s %9s %9s %5s %9s %9s %5s %8s %9s %7s %5s %8s %11s %9s %6s %9s  %s\n' mode corner "setup WNS" "setup TNS" viol \
    "hold WNS" "hold TNS" viol unconstr unclocked "max dly" gates unannot "no timing" "clock" slew "clk slew" result
  printf '%s\n' "${main_rows[@]}"
  echo
  echo "Worst slack by kind of path: inside one slice, crossing the slice edge, top only"
  echo
  printf '%-12s %-6s %9s %9s %9s %9s %9s %9s %13s\n' mode corner "setup in" "setup x" "setup top" \
    "hold in" "hold x" "hold top" "check_setup"
  printf '%s\n' "${kind_rows[@]}"
  echo
  echo "Worst paths, startpoint and endpoint"
  echo
  printf '%s\n' "${path_rows[@]}"
  echo
  echo "unconstr, unclocked: unconstrained endpoints and register clock pins without a clock, each a failure."
  echo "max dly: endpoints without a clocked arrival that a maximum delay times, listed in the session's log."
  echo "They have no hold check."
  echo "gates: clock gate pins held open by the mode and set to don't care, so that the rising clock edge"
  echo "passes the gate. Their own gating checks are left out of unconstr."
  echo "unannot: drivers with loads and no parasitics."
  echo "no timing: instances without Liberty, which must connect to no net (filler and tap cells)."
  echo "clock: mean core_clk latency of the slices' registers less that of the top's registers."
  echo "check_setup: other findings, listed in each session's check_setup.txt."
  echo "slew: pins over the least of Liberty's and the SDC's slew limits (clock paths 50 ps, data paths 80 ps),"
  echo "each a failure, listed in each session's slew.txt. clk slew: the worst slew at an input pin in the clock network, ps."
  echo "Port delays count from the mean clock arrival at the top's own registers, as in the top's sign-off."
  echo "The memories have a typical Liberty view only, so paths through them are estimates."
  echo
  if [ ${#failures[@]} -gt 0 ]; then
    printf 'FLAT TIMING FAIL %s\n' "${failures[@]}"
  else
    echo "FLAT TIMING PASS in $(( $(date +%s) - start )) s"
  fi
} > "$out/summary.txt"
cat "$out/summary.txt"
[ ${#failures[@]} -eq 0 ]
