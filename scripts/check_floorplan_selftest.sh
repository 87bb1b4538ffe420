#!/bin/bash
# Shows that the floorplan check fails on a known bad lane: one bank turned
# by 90 degrees, one pin moved to the south edge and the outline widened
# by 0.432 um.
set -euo pipefail
cd "$(dirname "$0")/.."

lane=build/flow/vfu_lane
work=build/selftest/floorplan
mkdir -p "$work"

cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set bank [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}}] 0]
$bank setPlacementStatus PLACED
$bank setOrient R90
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
place_pin -pin_name lx_valid_o -layer M5 -location {10 0} -pin_size {0.024 0.240} -force_to_die_boundary
write_db $::env(BAD_ODB)
TCL
GOOD_ODB=$lane/3_4_detail_place.odb BAD_ODB=$work/bad.odb openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1

set +e
CHECK_LEVEL=vfu_lane CHECK_FLOORPLAN_ODB=$lane/2_1_floorplan.odb CHECK_PLACED_ODB=$work/bad.odb \
  CHECK_CHAINS=$lane/scan_chains.txt CHECK_CONFIG=flow/vfu_lane/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
set -e

grep -E '^(PASS|FAIL)' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL macro_orientation' "$work/check.log" && grep -q '^FAIL pin_sides' "$work/check.log" \
    && grep -q '^FAIL outline_fixed' "$work/check.log"; then
  echo "floorplan check failed on the spoiled lane, as it must"
else
  echo "floorplan check did not catch the spoiled lane"
  exit 1
fi
