#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${POWER_WORK:-build/power_ratios}
spoiled=${POWER_SELFTEST_WORK:-build/power_ratios_selftest}
runs=(workload idle scalar)
failures=0

for run in "${runs[@]}"; do
  if [ ! -s "$work/$run/activity.vcd" ] || ! grep -q '^REPLAY PASS' "$work/$run/replay.log" 2> /dev/null; then
    echo "FAIL: no passing netlist run $run in $work; scripts/power_ratios.sh comes first"
    exit 1
  fi
done
rm -rf "$spoiled"
mkdir -p "$spoiled"

# Runs the check and expects it to fail with a message that matches the pattern.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$spoiled/$name.log" 2>&1; then
    echo "SELFTEST FAIL: the check passed on $name"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$spoiled/$name.log"; then
    echo "selftest $name: $(grep -m 1 "$pattern" "$spoiled/$name.log")"
  else
    echo "SELFTEST FAIL: $name failed for another reason (see $spoiled/$name.log)"
    tail -n 3 "$spoiled/$name.log"
    failures=$((failures + 1))
  fi
}

# Links a run's activity and netlist log from the check's folder.
link_run() {
  mkdir -p "$1/$2"
  ln -s "$(realpath "$work/$3/activity.vcd")" "$1/$2/activity.vcd"
  ln -s "$(realpath "$work/$3/replay.log")" "$1/$2/replay.log"
}

# SWAPPED ACTIVITY
link_run "$spoiled/swapped" workload idle
link_run "$spoiled/swapped" idle workload
link_run "$spoiled/swapped" scalar scalar
expect_fail swapped_activity "^FAIL: idle standard-cell power" env POWER_WORK="$spoiled/swapped" scripts/power_ratios.sh power

# MISSING TOP PARASITICS
for run in "${runs[@]}"; do
  link_run "$spoiled/no_spef" "$run" "$run"
done
expect_fail missing_spef "^FAIL: .*6_final.spef missing or empty" \
  env POWER_WORK="$spoiled/no_spef" POWER_TOP_SPEF="$spoiled/no_spef/6_final.spef" scripts/power_ratios.sh power

# LEVEL SPLIT THAT DOES NOT ADD UP
# The top's clock network is left out of the workload's split.
for run in "${runs[@]}"; do
  mkdir -p "$spoiled/split/$run"
  for file in sta.log power.json levels.tsv; do
    ln -s "$(realpath "$work/$run/$file")" "$spoiled/split/$run/$file"
  done
done
rm "$spoiled/split/workload/levels.tsv"
grep -v $'^top\tClock\t' "$work/workload/levels.tsv" > "$spoiled/split/workload/levels.tsv"
expect_fail split "^FAIL: workload: Clock internal power of the levels" \
  python3 scripts/power_ratios.py summary --work "$spoiled/split"

# SPOILED PORT TRACE
# iss_ready_o is the top bit of the output word, alone in its hex digit. It
# is flipped in the first sample of the workload window, and the netlist run
# must report the mismatch.
read -r from to < "$work/workload/window"
mkdir -p "$spoiled/trace"
awk -v from="$from" '
  !done && $1 == "o" && $2 >= from { $3 = (substr($3, 1, 1) == "0" ? "1" : "0") substr($3, 2); done = 1 }
  { print }
' "$work/workload/ports.trace" > "$spoiled/trace/ports.trace"
if cmp -s "$work/workload/ports.trace" "$spoiled/trace/ports.trace"; then
  echo "SELFTEST FAIL: the port trace could not be spoiled"
  failures=$((failures + 1))
else
  replay_spoiled() {
    timeout 900 vvp -n "$work/replay.vvp" "+trace=$spoiled/trace/ports.trace" "+vcd=$spoiled/trace/activity.vcd" \
      "+window_from=$from" "+window_to=$((from + 20 * 1176))" | tee "$spoiled/trace/replay.log"
    grep -q '^REPLAY PASS' "$spoiled/trace/replay.log"
  }
  expect_fail spoiled_trace "^REPLAY MISMATCH" replay_spoiled
fi

if [ "$failures" -ne 0 ]; then
  echo "SELFTEST FAIL: $failures spoiled inputs not caught"
  exit 1
fi
echo "selftest: the power ratio check fails on swapped activity, missing parasitics, a level split that does not add up and a spoiled port trace"
