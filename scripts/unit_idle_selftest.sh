#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$PWD/build/selftest/unit_idle
rm -rf "$work"
mkdir -p "$work"
cp -r rtl sim formal "$work/"

# SPOILED COPY
# The sequencer reports idle while loads are still in its in-flight table, so
# an idle unit can meet an allocated buffer entry.
sed -i 's/assign idle_o = !busy_o && !cpl_valid_q && !push;/assign idle_o = !(|queue_valid_q) \&\& !pick_valid_q \&\& !cpl_valid_q \&\& !push;/' \
  "$work/rtl/vfu_sequencer.sv"
if cmp -s rtl/vfu_sequencer.sv "$work/rtl/vfu_sequencer.sv"; then
  echo "the line to spoil is no longer in the sequencer"
  exit 1
fi

set +e
(cd "$work" && timeout 2700 sby -f formal/unit_idle.sby -d check prove) > "$work/check.log" 2>&1
status=$?
set -e

grep 'failed assertion' "$work/check.log" || true
if [ "$status" -ne 0 ] && grep -q 'DONE (FAIL' "$work/check.log" \
  && grep -q 'failed assertion .*unit_idle_empty' "$work/check.log"; then
  echo "unit idle proof failed on the sequencer that forgets its in-flight table, as it must"
else
  echo "unit idle proof did not catch the sequencer that forgets its in-flight table"
  exit 1
fi
