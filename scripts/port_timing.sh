#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${PORT_WORK:-build/port_timing}
top_netlist=${FLAT_TOP_NETLIST:-build/flow/kelso_vfu/6_final.v}
lane_netlist=${FLAT_LANE_NETLIST:-build/flow/vfu_lane/6_final.v}
top_spef=${FLAT_TOP_SPEF:-build/flow/kelso_vfu/6_final.spef}
lane_spef=${FLAT_LANE_SPEF:-build/flow/vfu_lane/6_final.spef}
sdc=${PORT_SDC:-constraints/kelso_vfu.func.sdc}
corners="slow fast"
threads=${FLAT_THREADS:-4}
limit=${FLAT_TIMEOUT:-3600}

source scripts/flat_inputs.sh
need "$sdc"
rm -f "$work"/*.result "$work"/*.log "$work/summary.txt"
mkdir -p "$work"
md5sum "$top_netlist" "$lane_netlist" "$top_spef" "$lane_spef" "$sdc" > "$work/inputs.md5"

# FLAT SESSIONS
# One corner after the other, so that the thread count holds.
for corner in $corners; do
  set +e
  PORT_CORNER=$corner FLAT_LIBS="$(libraries "$corner")" FLAT_SDC=$sdc PORT_RESULT=$work/$corner.result \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/port_timing.tcl \
    > "$work/$corner.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne 0 ] || ! grep -q '^done$' "$work/$corner.result" 2> /dev/null; then
    echo "FAIL $corner: session ended with status $status (124 is the time-out), see $work/$corner.log"
    grep -hE '^(Error|annotation|unannotated)' "$work/$corner.log" "$work/$corner.result" 2> /dev/null | head -n 5 || true
    exit 1
  fi
done

# SUMMARY
for corner in $corners; do
  sed "s/^port /$corner /" "$work/$corner.result" | grep "^$corner "
done | tee "$work/summary.txt"
[ "$(wc -l < "$work/summary.txt")" -eq 12 ] || { echo "FAIL: $work/summary.txt lists $(wc -l < "$work/summary.txt") groups, expected 12"; exit 1; }
echo "port timing: both corners in $work/summary.txt (figures only; flat_timing.sh judges the slack)"
