#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${HANDOFF_FLOW:-build/flow}
work=$PWD/build/selftest/handoff
failures=0
rm -rf "$work"
mkdir -p "$work"

# Links a level's views, GDS and chain list into a spoiled copy of the flow
# folder.
link_flow() {
  local level
  for level in vfu_lane kelso_vfu; do
    mkdir -p "$1/$level/views"
    ln -s "$(realpath "$flow/$level/6_final.gds")" "$1/$level/6_final.gds"
    ln -s "$(realpath "$flow/$level/scan_chains.txt")" "$1/$level/scan_chains.txt"
    for file in "$flow/$level/views/"*; do
      ln -s "$(realpath "$file")" "$1/$level/views/$(basename "$file")"
    done
  done
}

# Runs the hand-off on a spoiled flow folder and expects it to fail with a
# message that matches the pattern.
expect_fail() {
  local name=$1 pattern=$2
  if HANDOFF_FLOW=$work/$name HANDOFF_OUT=$work/$name.out HANDOFF_COMMIT=selftest scripts/handoff.sh \
    > "$work/$name.log" 2>&1; then
    echo "SELFTEST FAIL: the hand-off passed on $name"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "selftest $name: $(grep -m 1 "$pattern" "$work/$name.log")"
  else
    echo "SELFTEST FAIL: $name failed for another reason (see $work/$name.log)"
    tail -n 3 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# EMPTY LEF
link_flow "$work/empty_lef"
rm "$work/empty_lef/vfu_lane/views/vfu_lane.lef"
touch "$work/empty_lef/vfu_lane/views/vfu_lane.lef"
expect_fail empty_lef "^FAIL: vfu_lane lef -: .*missing or empty"

# MISSING CORNER
link_flow "$work/no_fast"
rm "$work/no_fast/kelso_vfu/views/kelso_vfu_fast.lib"
expect_fail no_fast "^FAIL: kelso_vfu liberty FF: .*missing or empty"

# NETLIST WITHOUT SCAN
# The top's netlist with its scan flops renamed stands for one written
# before scan stitching.
link_flow "$work/no_scan"
rm "$work/no_scan/kelso_vfu/views/kelso_vfu.v"
sed 's/^\(\s*\)SDFH/\1DFFH/' "$flow/kelso_vfu/views/kelso_vfu.v" > "$work/no_scan/kelso_vfu/views/kelso_vfu.v"
expect_fail no_scan "^FAIL: .*holds no scan flop"

# SHORT CHAIN
# The lane's first chain loses its last flop while its stated length stays.
link_flow "$work/short_chain"
rm "$work/short_chain/vfu_lane/scan_chains.txt"
awk 'BEGIN { chain = 0 }
     $1 == "chain" { chain++; print; next }
     chain == 1 { if (held != "") print held; held = $0; next }
     { print }' "$flow/vfu_lane/scan_chains.txt" > "$work/short_chain/vfu_lane/scan_chains.txt"
expect_fail short_chain "flops, stated"

if [ "$failures" -ne 0 ]; then
  echo "SELFTEST FAIL: $failures spoiled inputs not caught"
  exit 1
fi
echo "selftest: the hand-off fails on an empty LEF, a missing corner, a netlist without scan and a short chain"
