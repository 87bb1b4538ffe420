#!/usr/bin/env bash
# Runs every configuration of the two Murphi models. A configuration either must pass or must
# fail with a named assertion; anything else (a tool missing, a build error, a time-out, an
# unexpected verdict) makes the script exit non-zero.
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$build_dir"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur: apt-get install -y rumur)"
    exit 1
  fi
done

failures=0

matches() {
  local text=$1 alternative
  IFS='|' read -ra alternatives <<< "$2"
  for alternative in "${alternatives[@]}"; do
    if [ -n "$alternative" ] && [[ "$text" == *"$alternative"* ]]; then
      return 0
    fi
  done
  return 1
}

# run NAME MODEL EXPECT [sed expressions...]
# EXPECT is "pass", or "fail:TEXT" for a run that must stop on an error whose message holds TEXT
# (alternatives separated by "|", since the threads may meet either symptom first).
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build_dir/$name.m
  local log=$build_dir/$name.log

  if ! sed -e '' "$@" "$model_dir/$model" > "$source" || [ ! -s "$source" ]; then
    echo "FAIL  $name: could not make $source"
    failures=$((failures + 1))
    return
  fi
  if ! rumur --threads "$threads" --output "$build_dir/$name.c" "$source" > "$build_dir/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread > "$build_dir/$name.cc.log" 2>&1; then
    echo "FAIL  $name: build failed, see $build_dir/$name.rumur.log and $name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name: no verdict within ${time_limit}s"
    failures=$((failures + 1))
    return
  fi

  local verdict
  if grep -q 'No error found' "$log" && [ "$status" -eq 0 ] && [ -n "$states" ] && [ "${states%% *}" -gt 0 ]; then
    verdict=pass
  elif grep -q 'error(s) found' "$log"; then
    verdict="fail:$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")"
  else
    echo "FAIL  $name: verifier stopped without a verdict (exit $status), see $log"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = pass ] && [ "$verdict" = pass ]; then
    echo "PASS  $name: $states, ${seconds}s"
  elif [ "${expect#fail:}" != "$expect" ] && [ "${verdict#fail:}" != "$verdict" ] \
       && matches "${verdict#fail:}" "${expect#fail:}"; then
    echo "PASS  $name: counterexample as expected (${verdict#fail:}), $states, ${seconds}s"
  else
    echo "FAIL  $name: expected $expect, got $verdict ($states, ${seconds}s), see $log"
    failures=$((failures + 1))
  fi
}

no_liveness='/^liveness/,$d'

# LOAD RETURN BUFFER
run load_return_b2_resets2 load_return.m pass \
  -e 's/^  MAX_BEATS: .*/  MAX_BEATS: 2;/'
run load_return_b3_resets1 load_return.m pass \
  -e 's/^  MAX_RESETS: .*/  MAX_RESETS: 1;/' -e "$no_liveness"
run load_return_no_drain_rule load_return.m "fail:stale beat delivered to a later load|beat of a live load dropped" \
  -e 's/^  DRAIN_RULE: .*/  DRAIN_RULE: false;/' -e 's/^  MAX_RESETS: .*/  MAX_RESETS: 1;/' -e "$no_liveness"
run load_return_early_reuse load_return.m "fail:beat of a live load dropped" \
  -e 's/^  EARLY_REUSE: .*/  EARLY_REUSE: true;/' -e "$no_liveness"
run load_return_port_first load_return.m "fail:two beats on the crossbar in one cycle" \
  -e 's/^  PORT_YIELDS: .*/  PORT_YIELDS: false;/' -e "$no_liveness"

# SEQUENCER AND LANE
old_lane='/^-- CASES OF THE LANE AS BUILT/,$d'
no_routed='/^-- CASES OF ROUTED B/,$d'
run sequencer_pending_as_written sequencer.m "fail:deadlock" \
  -e "$old_lane"
run sequencer_own_pending_only sequencer.m "fail:deadlock" \
  -e 's/^  OWN_PENDING: .*/  OWN_PENDING: 1;/' -e "$old_lane"
run sequencer_pending_at_engine_take sequencer.m "fail:store read has the wrong version" \
  -e 's/^  OWN_PENDING: .*/  OWN_PENDING: 3;/' -e 's/^  OPS: .*/  OPS: 4;/' -e 's/^  MIN_SLOTS: .*/  MIN_SLOTS: 2;/' \
  -e "$old_lane"
run sequencer_ops3_regs2 sequencer.m pass \
  -e 's/^  OWN_PENDING: .*/  OWN_PENDING: 2;/' -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e "$old_lane"
run sequencer_ops2_regs3 sequencer.m pass \
  -e 's/^  OWN_PENDING: .*/  OWN_PENDING: 2;/' -e 's/^  OPS: .*/  OPS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e "$old_lane"
run sequencer_ops3_regs2_queue2 sequencer.m pass \
  -e 's/^  OWN_PENDING: .*/  OWN_PENDING: 2;/' -e 's/^  REGS: .*/  REGS: 2;/' \
  -e '/^cover "result held/d' -e '/^cover "write queue head refused/d' -e "$old_lane"

# LANE AS BUILT
# The dispatch rules of the RTL as it stands keep two arith ops on one register apart.
as_built=(-e 's/^  OWN_PENDING: .*/  OWN_PENDING: 4;/' -e 's/^  ARITH_ORDER: .*/  ARITH_ORDER: false;/'
  -e '/^-- CASES OF ARITHMETIC ORDER/,/^-- CASES OF ROUTED B/{/^-- CASES OF ROUTED B/!d;}'
  -e '/^cover "routed S read of its own destination/,$d')
run sequencer_built_ops3_regs2_routed sequencer.m pass \
  "${as_built[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  MIN_SLOTS: .*/  MIN_SLOTS: 2;/'
run sequencer_built_ops3_regs2 sequencer.m pass \
  "${as_built[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  ROUTED: .*/  ROUTED: false;/' -e '/^cover "A stream on the next op/,/^$/d' -e "$no_routed"
run sequencer_built_ops2_regs3 sequencer.m pass \
  "${as_built[@]}" -e 's/^  OPS: .*/  OPS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  ROUTED: .*/  ROUTED: false;/' -e "$no_routed"
run sequencer_built_store_passes_next_op sequencer.m "fail:store read has the wrong version" \
  "${as_built[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  STORE_WAITS: .*/  STORE_WAITS: false;/'

# ARITHMETIC ORDERED BY THE LANES
# Two arith ops on one register dispatch back to back. Loads and stores keep their dispatch rules.
ordered=(-e 's/^  OWN_PENDING: .*/  OWN_PENDING: 4;/')
no_store_behind_two='/^cover "store waits in the lane behind two arith/,/^$/d'
run sequencer_ordered_ops3_regs2 sequencer.m pass \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  ROUTED: .*/  ROUTED: false;/' -e 's/^  MIN_SLOTS: .*/  MIN_SLOTS: 2;/' \
  -e '/^cover "A stream on the next op/,/^$/d' -e "$no_routed"
run sequencer_ordered_ops2_regs3 sequencer.m pass \
  "${ordered[@]}" -e 's/^  OPS: .*/  OPS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  ROUTED: .*/  ROUTED: false;/' -e "$no_store_behind_two" -e "$no_routed"
run sequencer_ordered_ops2_regs3_routed sequencer.m pass \
  "${ordered[@]}" -e 's/^  OPS: .*/  OPS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  MIN_SLOTS: .*/  MIN_SLOTS: 2;/' -e "$no_store_behind_two" \
  -e '/^cover "store and routed op in the S job queue/,/^$/d'
# One register: every op writes or reads v0, so accumulate chains of up to four ops meet loads and stores.
run sequencer_ordered_ops4_regs1_routed sequencer.m pass \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 1;/' -e 's/^  OPS: .*/  OPS: 4;/' -e 's/^  VERSIONS: .*/  VERSIONS: 5;/' \
  -e '/^cover "operand offered by the lane input register"/,/^$/d' -e '/^cover "result held in the result register"/d' \
  -e '/^cover "write queue head refused/d' -e '/^cover "store and routed op in the S job queue/,/^$/d'
run sequencer_ordered_own_register_exempt sequencer.m "fail:read has the wrong version" \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  OWN_AFTER_PROMOTE: .*/  OWN_AFTER_PROMOTE: false;/'
run sequencer_ordered_promotion_without_wait sequencer.m "fail:read has the wrong version" \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  PROMOTE_WAITS: .*/  PROMOTE_WAITS: false;/'
run sequencer_ordered_write_before_bits sequencer.m "fail:result written before its op's pending bits are set" \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  ROUTED: .*/  ROUTED: false;/' -e 's/^  WRITE_WAITS: .*/  WRITE_WAITS: false;/' -e "$no_routed"
run sequencer_ordered_store_passes_next_op sequencer.m "fail:store read has the wrong version" \
  "${ordered[@]}" -e 's/^  REGS: .*/  REGS: 2;/' -e 's/^  WRITE_DEPTH: .*/  WRITE_DEPTH: 1;/' \
  -e 's/^  STORE_WAITS: .*/  STORE_WAITS: false;/'

if [ "$failures" -ne 0 ]; then
  echo "$failures configuration(s) failed"
  exit 1
fi
echo "all configurations gave their expected verdict"
