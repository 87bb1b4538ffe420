#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

corner=${CLOCK_CORNER:-slow}
work=${CLOCK_WORK:-build/clock_insertion$([ "$corner" = slow ] || echo "_$corner")}
top_netlist=${FLAT_TOP_NETLIST:-build/flow/kelso_vfu/6_final.v}
lane_netlist=${FLAT_LANE_NETLIST:-build/flow/vfu_lane/6_final.v}
top_spef=${FLAT_TOP_SPEF:-build/flow/kelso_vfu/6_final.spef}
lane_spef=${FLAT_LANE_SPEF:-build/flow/vfu_lane/6_final.spef}
sdc=${CLOCK_SDC:-constraints/kelso_vfu.func.sdc}
corners=$corner
threads=${FLAT_THREADS:-4}
limit=${FLAT_TIMEOUT:-3600}

source scripts/flat_inputs.sh
need "$sdc"
rm -f "$work/clock.result" "$work/clock.log" "$work/summary.txt"
mkdir -p "$work"
md5sum "$top_netlist" "$lane_netlist" "$top_spef" "$lane_spef" "$sdc" > "$work/inputs.md5"

# FLAT SESSION
# The limits are the specification's at SS. A run at FF gives the fast
# corner's figures under the same checks.
set +e
FLAT_LIBS="$(libraries "$corner")" FLAT_SDC=$sdc FLAT_RESULT=$work/clock.result \
  timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/clock_insertion.tcl \
  > "$work/clock.log" 2>&1
status=$?
set -e

if [ "$status" -ne 0 ] || ! grep -q '^done ' "$work/clock.result" 2> /dev/null; then
  echo "FAIL: session ended with status $status (124 is the time-out), see $work/clock.log"
  grep -hE '^(Error|annotation|unannotated)' "$work/clock.log" "$work/clock.result" 2> /dev/null | head -n 5 || true
  exit 1
fi

# SUMMARY
{
  echo "corner $corner"
  grep -E '^(annotation|clock|group) ' "$work/clock.result"
  awk '$1 == "macro" { n++; t = $3 + 0; s += t; if (n == 1 || t < lo) lo = t; if (n == 1 || t > hi) hi = t }
    END { if (n) printf "macros: %d clock pins, %.1f to %.1f ps, mean %.1f ps (not judged)\n", n, lo, hi, s / n
          else print "macros: no clock pin found" }' "$work/clock.result"
  grep '^generator ' "$work/clock.result" | sed 's/$/ (not judged)/'
  grep '^check ' "$work/clock.result" | cut -d ' ' -f 2-
} | tee "$work/summary.txt"
grep -q '^macro ' "$work/clock.result" || { echo "FAIL: no macro clock pin found, so the macros may have counted as registers"; exit 1; }
checks=$(grep -c '^check ' "$work/clock.result")
if [ "$checks" -ne 5 ] || grep -q '^check FAIL' "$work/clock.result" || ! grep -q '^done 0$' "$work/clock.result"; then
  echo "FAIL: clock insertion misses a target (see $work/summary.txt)"
  exit 1
fi
echo "clock insertion: both clocks within their insertion, skew and mean targets"
