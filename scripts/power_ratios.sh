#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

stage=${1:-all}
work=${POWER_WORK:-build/power_ratios}
lane_netlist=${POWER_LANE_NETLIST:-build/flow/vfu_lane/6_final.v}
top_netlist=${POWER_TOP_NETLIST:-build/flow/kelso_vfu/6_final.v}
lane_spef=${POWER_LANE_SPEF:-build/flow/vfu_lane/6_final.spef}
top_spef=${POWER_TOP_SPEF:-build/flow/kelso_vfu/6_final.spef}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
runs=(workload idle scalar)

case $stage in
  all | power) ;;
  *)
    echo "FAIL: unknown stage $stage (all, or power to reuse the activity in $work)"
    exit 1
    ;;
esac
for tool in verilator iverilog vvp sta python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SS LIBERTY
libraries=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
libraries+=("$platform/lib/NLDM/fakeregfile_64x64.lib")

for file in "$lane_netlist" "$top_netlist" "$lane_spef" "$top_spef" constraints/kelso_vfu.func.sdc "${libraries[@]}"; do
  [ -s "$file" ] || { echo "FAIL: $file missing or empty"; exit 1; }
done
mkdir -p "$work"
md5sum "$lane_netlist" "$top_netlist" "$lane_spef" "$top_spef" | tee "$work/inputs.md5"

# Runs a function once for each run, all three at a time.
each_run() {
  local pids=() status=0
  for run in "${runs[@]}"; do
    "$1" "$run" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

if [ "$stage" = all ]; then
  for run in "${runs[@]}"; do
    rm -rf "${work:?}/$run"
    mkdir -p "$work/$run"
  done

  # BENCH RUNS ON THE RTL
  # Icarus takes neither the bench's unpacked structs nor its class members,
  # so Verilator runs the bench on the RTL. A recorder bound into the top
  # writes the port trace that the netlists are then driven with.
  bench=$work/bench
  rm -rf "$bench"
  mkdir -p "$bench"
  echo 'module BUFx4_ASAP7_75t_L (input A, output Y); assign Y = A; endmodule' > "$bench/buffer.v"
  read -r -a sources < <(python3 -c "import json; d = json.load(open('designs/kelso_vfu.json')); \
    print(' '.join(d['bench']['files'] + d['files']))")
  start=$SECONDS
  timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module kelso_vfu_tb \
    -Mdir "$bench/obj" -o bench "${sources[@]}" sim/fakeregfile_64x64.sv sim/ICGx2_ASAP7_75t_L.sv \
    "$bench/buffer.v" sim/port_trace.sv > "$bench/build.log" 2>&1 || {
    echo "FAIL: bench build (see $bench/build.log)"
    grep -m 5 '%Error' "$bench/build.log" || true
    exit 1
  }

  bench_run() {
    timeout 600 "$bench/obj/bench" "+test=$1" "+port_trace=$work/$1/ports.trace" +verilator+rand+reset+0 \
      > "$work/$1/bench.log" 2>&1
  }
  each_run bench_run || true
  for run in "${runs[@]}"; do
    grep -q '^BENCH PASS' "$work/$run/bench.log" || { echo "FAIL: bench run $run (see $work/$run/bench.log)"; exit 1; }
    awk -v run="$run" '
      $1 == "FIGURE" && $2 == run "_start_ns" { from = int($3 * 1000 + 0.5) }
      $1 == "FIGURE" && $2 == run "_end_ns" { to = int($3 * 1000 + 0.5) }
      END { if (from > 0 && to > from) print from, to; else exit 1 }
    ' "$work/$run/bench.log" > "$work/$run/window" || { echo "FAIL: no measured window in $work/$run/bench.log"; exit 1; }
    read -r from to < "$work/$run/window"
    echo "bench $run: pass, window $from to $to ps ($(( (to - from) / 1176 )) cycles)"
  done
  echo "bench build and runs: $((SECONDS - start)) s"

  # NETLIST SIMULATION
  python3 scripts/gate_models.py --kit "$platform/verilog/stdcell" --out "$work/cells.v" "$lane_netlist" "$top_netlist"
  python3 scripts/power_ratios.py known_start --cells "$work/cells.v"
  python3 scripts/power_ratios.py divider --netlist "$top_netlist" --out "$work/divider.vh"
  timeout 900 iverilog -g2012 -DGATES -I "$work" -o "$work/replay.vvp" \
    sim/power_replay_tb.sv "$top_netlist" "$lane_netlist" "$work/cells.v" > "$work/compile.log" 2>&1 || {
    echo "FAIL: compilation (see $work/compile.log)"
    grep -v "sorry: ifnone" "$work/compile.log" | head -n 5
    exit 1
  }

  # Each run is simulated from power-up to the end of its window and dumped
  # over the window only.
  replay() {
    local from to start=$SECONDS status=0
    read -r from to < "$work/$1/window"
    timeout 3600 vvp -n "$work/replay.vvp" "+trace=$work/$1/ports.trace" "+vcd=$work/$1/activity.vcd" \
      "+window_from=$from" "+window_to=$to" > "$work/$1/replay.log" 2>&1 || status=$?
    echo "netlist $1: $((SECONDS - start)) s, status $status (124 is the time-out)" >> "$work/$1/replay.log"
  }
  each_run replay || true
  for run in "${runs[@]}"; do
    grep -E '^REPLAY (compared|MISMATCH|ERROR)|^netlist' "$work/$run/replay.log" || true
    grep -q '^REPLAY PASS' "$work/$run/replay.log" || {
      echo "FAIL: netlist run $run does not follow the bench (see $work/$run/replay.log)"
      exit 1
    }
  done
fi

# POWER AT SS
for run in "${runs[@]}"; do
  [ -s "$work/$run/activity.vcd" ] || { echo "FAIL: no activity dump for $run in $work"; exit 1; }
  grep -q '^REPLAY PASS' "$work/$run/replay.log" || { echo "FAIL: no passing netlist run $run in $work"; exit 1; }
done
power() {
  rm -f "$work/$1/power.json" "$work/$1/levels.tsv"
  POWER_LIBS="${libraries[*]}" POWER_LANE_NETLIST=$lane_netlist POWER_TOP_NETLIST=$top_netlist \
    POWER_LANE_SPEF=$lane_spef POWER_TOP_SPEF=$top_spef POWER_SDC=constraints/kelso_vfu.func.sdc \
    POWER_VCD=$work/$1/activity.vcd POWER_SCOPE=power_replay_tb/dut POWER_JSON=$work/$1/power.json \
    POWER_LEVELS=$work/$1/levels.tsv \
    timeout 1800 sta -no_init -no_splash -exit scripts/power_ratios.tcl > "$work/$1/sta.log" 2>&1
}
start=$SECONDS
each_run power || {
  echo "FAIL: OpenSTA ended with an error or a time-out (see $work/*/sta.log)"
  exit 1
}
echo "power analysis: $((SECONDS - start)) s"
python3 scripts/power_ratios.py summary --work "$work"
