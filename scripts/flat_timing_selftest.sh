#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$PWD/build/selftest/flat_timing
lane_spef=${FLAT_LANE_SPEF:-build/flow/vfu_lane/6_final.spef}
rm -rf "$work"
mkdir -p "$work/half_period_sdc" "$work/tight_slew_sdc"

# SPOILED INPUTS
# The functional SDC with its period halved, the same SDC with a slew limit
# of 20 ps on every pin, and a lane SPEF that has lost the parasitics of its
# first net that a cell inside the lane drives.
cp constraints/kelso_vfu.*.sdc "$work/half_period_sdc/"
sed -i 's/-period 1176 /-period 588 /' "$work/half_period_sdc/kelso_vfu.func.sdc"
grep -q -- '-period 588 ' "$work/half_period_sdc/kelso_vfu.func.sdc" || { echo "SDC not spoiled"; exit 1; }
cp constraints/kelso_vfu.*.sdc "$work/tight_slew_sdc/"
echo 'set_max_transition 20 [current_design]' >> "$work/tight_slew_sdc/kelso_vfu.func.sdc"
awk '
  /^\*D_NET / { held = $0; net = $2; body = ""; inside = 1; next }
  inside { body = body "\n" $0 }
  inside && /^\*END/ {
    inside = 0
    if (!dropped && body ~ /\n\*I [^ ]+ O/ && body ~ /\n\*I [^ ]+ I/) { dropped = net; print net > "/dev/stderr"; next }
    print held body
    next
  }
  !inside { print }
' "$lane_spef" > "$work/short.spef" 2> "$work/dropped_net.txt"
[ -s "$work/dropped_net.txt" ] || { echo "no net dropped from $lane_spef"; exit 1; }

# RUNS
run() {
  local name=$1
  shift
  set +e
  env "$@" FLAT_WORK="$work/$name" scripts/flat_timing.sh > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
  set -e
}
run no_spef FLAT_LANE_SPEF="$work/no_such.spef"
run half_period FLAT_SDC_DIR="$work/half_period_sdc" FLAT_MODES=func FLAT_CORNERS=slow &
run short_spef FLAT_LANE_SPEF="$work/short.spef" FLAT_MODES=func FLAT_CORNERS=fast &
run tight_slew FLAT_SDC_DIR="$work/tight_slew_sdc" FLAT_MODES=func FLAT_CORNERS=slow &
wait
for name in no_spef half_period short_spef tight_slew; do
  sed "s/^/$name: /" "$work/$name.log"
done

# VERDICTS
# The halved period must take the functional setup at least 300 ps below
# zero, and the 20 ps limit must put a thousand pins or more over it, so
# that each miss is its own and not one of the layout.
status() { cat "$work/$1.status"; }
half_wns=$(awk '/^FAIL setup func slow: WNS/ { print $6 }' "$work/half_period.log")
tight_count=$(sed -n 's/^FAIL setup func slow: .*; \([0-9]*\) pins over their limit.*/\1/p' "$work/tight_slew.log")
if [ "$(status no_spef)" -ne 0 ] && grep -q "^FAIL: .*no_such.spef missing" "$work/no_spef.log" \
  && [ "$(status half_period)" -ne 0 ] && [ -n "$half_wns" ] && awk -v wns="$half_wns" 'BEGIN { exit !(wns <= -300) }' \
  && [ "$(status short_spef)" -ne 0 ] && grep -q '^FAIL func fast: ' "$work/short_spef.log" \
  && grep -Eq '^annotation: [0-9]+ drivers without parasitics \([1-9][0-9]* with loads\)' "$work/short_spef.log" \
  && [ "$(status tight_slew)" -ne 0 ] && [ -n "$tight_count" ] && [ "$tight_count" -ge 1000 ]; then
  echo "flat timing failed on the missing SPEF, the halved period (WNS $half_wns ps), the short SPEF" \
    "and the 20 ps slew limit ($tight_count pins over it), as it must"
else
  echo "flat timing did not catch the spoiled inputs"
  exit 1
fi
