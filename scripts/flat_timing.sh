#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FLAT_WORK:-build/flat_timing}
top_netlist=${FLAT_TOP_NETLIST:-build/flow/kelso_vfu/6_final.v}
lane_netlist=${FLAT_LANE_NETLIST:-build/flow/vfu_lane/6_final.v}
top_spef=${FLAT_TOP_SPEF:-build/flow/kelso_vfu/6_final.spef}
lane_spef=${FLAT_LANE_SPEF:-build/flow/vfu_lane/6_final.spef}
sdc_dir=${FLAT_SDC_DIR:-constraints}
modes=${FLAT_MODES:-func capture shift}
corners=${FLAT_CORNERS:-slow fast}
threads=${FLAT_THREADS:-4}
limit=${FLAT_TIMEOUT:-3600}

source scripts/flat_inputs.sh
for mode in $modes; do
  need "$sdc_dir/kelso_vfu.$mode.sdc"
done
rm -f "$work"/*.result "$work"/*.rpt "$work"/*.log "$work"/*.status "$work"/*.held "$work/summary.txt"
mkdir -p "$work"
md5sum "$top_netlist" "$lane_netlist" "$top_spef" "$lane_spef" > "$work/inputs.md5"

# HELD CLOCK GATES
# A short session a mode, without parasitics, lists the SE pins of clock
# gates that the mode's constants hold at 1.
for mode in $modes; do
  set +e
  FLAT_LIBS="$(libraries slow)" FLAT_SDC=$sdc_dir/kelso_vfu.$mode.sdc FLAT_HELD_GATES=$work/$mode.held \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_load.tcl > "$work/$mode.held.log" 2>&1
  status=$?
  set -e
  [ "$status" -eq 0 ] && [ -f "$work/$mode.held" ] || {
    echo "FAIL $mode: the search for held clock gates ended with status $status, see $work/$mode.held.log"
    grep -m 3 '^Error' "$work/$mode.held.log" || true
    exit 1
  }
done

# ONE SESSION A CORNER AND MODE
# The corners run side by side, the modes of a corner one after another.
run_corner() {
  local corner=$1 mode status
  for mode in $modes; do
    set +e
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS="$(libraries "$corner")" FLAT_SDC=$sdc_dir/kelso_vfu.$mode.sdc \
      FLAT_OPEN_PINS=$work/$mode.held FLAT_RESULT=$work/$mode.$corner.result FLAT_REPORT=$work/$mode.$corner.rpt \
      timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
      > "$work/$mode.$corner.log" 2>&1
    status=$?
    set -e
    echo "$status" > "$work/$mode.$corner.status"
  done
}
for corner in $corners; do
  run_corner "$corner" &
done
wait

# SUMMARY
for corner in $corners; do
  for mode in $modes; do
    name=$mode.$corner
    status=$(cat "$work/$name.status" 2> /dev/null || echo missing)
    line=$(grep '^result ' "$work/$name.result" 2> /dev/null || true)
    if [ "$status" != 0 ] || [ -z "$line" ]; then
      echo "FAIL $mode $corner: session ended with status $status (124 is the time-out), see $work/$name.log"
      grep -hE '^(Error|annotation|unannotated)' "$work/$name.log" "$work/$name.result" 2> /dev/null | head -n 5 || true
      continue
    fi
    read -r _ check _ _ wns tns violations unconstrained unclocked <<< "$line"
    worst=$(grep -m 1 '^path ' "$work/$name.result" | cut -d ' ' -f 3-)
    slew=$(grep -m 1 '^slew ' "$work/$name.result" || true)
    if [ -z "$slew" ]; then
      echo "FAIL $mode $corner: no slew line in $work/$name.result"
      continue
    fi
    read -r _ slew_count _ <<< "$slew"
    verdict=$(awk -v wns="$wns" -v open="$((unconstrained + unclocked))" -v slew="$slew_count" \
      'BEGIN { print (wns < 0 || open > 0 || slew > 0 ? "FAIL" : "PASS") }')
    echo "$verdict $check $mode $corner: WNS $wns ps, TNS $tns ps, $violations endpoints below zero," \
      "$unconstrained endpoints untimed, $unclocked clock pins without a clock, worst $worst; ${slew#slew }"
  done
done | tee "$work/summary.txt"
grep -q '^FAIL' "$work/summary.txt" && exit 1
[ "$(grep -c '^PASS' "$work/summary.txt")" -eq "$(( $(wc -w <<< "$modes") * $(wc -w <<< "$corners") ))" ] || {
  echo "FAIL: not every corner and mode gave a result"
  exit 1
}
echo "flat timing: every mode meets setup at SS and hold at FF, and no pin is over its slew limit"
