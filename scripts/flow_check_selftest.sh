#!/bin/bash
# Shows that the flow check fails on a known bad lane: an SDC that names a
# port the lane lacks and leaves every port without a delay, a bank pushed
# across its neighbour, and a cell whose supply pin is cut from its net.
set -euo pipefail
cd "$(dirname "$0")/.."

lane=build/flow/vfu_lane
work=$PWD/build/selftest/flow_check
mkdir -p "$work"

cat > "$work/bad.sdc" <<'SDC'
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports no_such_port]
SDC

cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}}]
set first [lindex $banks 0]
set second [lindex $banks 1]
$first setPlacementStatus PLACED
lassign [$second getOrigin] x y
$first setOrigin [expr {$x + 1}] [expr {$y + 1}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" && ![[$inst getMaster] isBlock] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(BAD_ODB)
TCL
GOOD_ODB=$lane/3_4_detail_place.odb BAD_ODB=$work/bad.odb openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1

set +e
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=$PWD/flow/vfu_lane/config.mk \
  WORK_HOME=$PWD/$lane NUM_CORES=4 run RUN_SCRIPT=$PWD/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_selftest \
  CHECK_ODB=$work/bad.odb CHECK_SDC=$work/bad.sdc > "$work/check.log" 2>&1
status=$?
set -e

grep -E '^(PASS|FAIL)' "$work/check.log"
caught=0
for name in unmatched_constraints unconstrained_endpoints macros supplies; do
  grep -q "^FAIL $name" "$work/check.log" && caught=$((caught + 1))
done
if [ "$status" -ne 0 ] && [ "$caught" -eq 4 ]; then
  echo "flow check failed on the spoiled lane, as it must"
else
  echo "flow check did not catch the spoiled lane"
  exit 1
fi
