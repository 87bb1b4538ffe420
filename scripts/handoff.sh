#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

flow=${HANDOFF_FLOW:-build/flow}
out=${HANDOFF_OUT:-build/handoff}
runs=${HANDOFF_RUNS:-}
levels=(vfu_lane kelso_vfu)

for tool in sha256sum git awk; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# COMMIT
# The checkout's commit, marked when tracked files differ from it. A build
# folder made elsewhere names its own commit in HANDOFF_COMMIT.
commit=${HANDOFF_COMMIT:-}
if [ -z "$commit" ]; then
  commit=$(git rev-parse HEAD) || { echo "FAIL: no commit to name"; exit 1; }
  [ -z "$(git status --porcelain --untracked-files=no)" ] || commit="$commit (tracked files modified)"
fi

# SOURCES OF EACH VIEW
# One line a view: level, kind, corner or mode, source file, file in the
# hand-off. ASAP7 has one set of extraction rules, so sign-off reads the same
# extraction at SS, TT and FF, and the hand-off gives it under each corner.
declare -a views=()
for level in "${levels[@]}"; do
  views+=(
    "$level gds - $flow/$level/6_final.gds $level.gds"
    "$level lef - $flow/$level/views/$level.lef $level.lef"
    "$level liberty SS $flow/$level/views/${level}_slow.lib ${level}_SS.lib"
    "$level liberty TT $flow/$level/views/${level}_typical.lib ${level}_TT.lib"
    "$level liberty FF $flow/$level/views/${level}_fast.lib ${level}_FF.lib"
    "$level netlist - $flow/$level/views/$level.v $level.v"
    "$level spef SS $flow/$level/views/$level.spef ${level}_SS.spef"
    "$level spef TT $flow/$level/views/$level.spef ${level}_TT.spef"
    "$level spef FF $flow/$level/views/$level.spef ${level}_FF.spef"
    "$level sdc func $flow/$level/views/$level.func.sdc $level.func.sdc"
    "$level sdc shift $flow/$level/views/$level.shift.sdc $level.shift.sdc"
    "$level sdc capture $flow/$level/views/$level.capture.sdc $level.capture.sdc"
  )
done

missing=0
for view in "${views[@]}"; do
  read -r level kind corner source target <<< "$view"
  [ -s "$source" ] || { echo "FAIL: $level $kind $corner: $source missing or empty"; missing=$((missing + 1)); }
done
for level in "${levels[@]}"; do
  [ -s "$flow/$level/scan_chains.txt" ] || { echo "FAIL: $flow/$level/scan_chains.txt missing or empty"; missing=$((missing + 1)); }
done
[ "$missing" -eq 0 ] || exit 1

# VIEWS
rm -rf "$out"
for level in "${levels[@]}"; do
  mkdir -p "$out/$level"
done
for view in "${views[@]}"; do
  read -r level kind corner source target <<< "$view"
  cp "$source" "$out/$level/$target"
done

# The netlist must be the scanned one of the final database: every scan port
# on the module and scan flops in it.
for level in "${levels[@]}"; do
  netlist=$out/$level/$level.v
  grep -Eq "^module $level\b" "$netlist" || { echo "FAIL: $netlist does not define $level"; exit 1; }
  for port in scan_in scan_out scan_en test_mode; do
    grep -Eq "^\s*(input|output)\s.*\b$port\b" "$netlist" || { echo "FAIL: $netlist has no port $port"; exit 1; }
  done
  grep -Eq '^\s*SDFH' "$netlist" || { echo "FAIL: $netlist holds no scan flop"; exit 1; }
done

# SCAN CHAINS
# The lane's own list, and at the top its own chains with lane j's chain c
# passed through on bit 16j + c.
chain_rows() {
  awk -v prefix="$2" -v offset="$3" '
    function row() { if (number != "") printf "%d\t%s\tscan_in[%d]\tscan_out[%d]\t%d\t%s%s\t%s%s\n",
      number + offset, clock, number + offset, number + offset, count, prefix, first, prefix, last }
    /^#/ { next }
    $1 == "chain" {
      row()
      if ($3 != "scan_in[" $2 "]" || $4 != "scan_out[" $2 "]") { print "chain " $2 " on " $3 " and " $4 > "/dev/stderr"; exit 1 }
      number = $2; clock = $5; count = 0; first = ""
      next
    }
    NF == 1 { if (count == 0) first = $1; last = $1; count++ }
    END { row() }
  ' "$1"
}
lane_chains=$(chain_rows "$flow/vfu_lane/scan_chains.txt" "" 0)
header=$'# Every scan flop shifts SI to QN inverted.\nchain\tclock\tscan_in\tscan_out\tlength\tfirst_flop\tlast_flop'
{
  echo "$header"
  echo "$lane_chains"
} > "$out/vfu_lane/vfu_lane.scan_chains.tsv"
{
  echo "$header"
  for lane in 0 1 2 3; do
    chain_rows "$flow/vfu_lane/scan_chains.txt" "u_lane$lane/" $((16 * lane))
  done
  chain_rows "$flow/kelso_vfu/scan_chains.txt" "" 0
} > "$out/kelso_vfu/kelso_vfu.scan_chains.tsv"

# Each chain's stated length against its flops, and its end flops in the
# hand-off netlist.
for level in "${levels[@]}"; do
  awk '/^#/ { next } $1 == "chain" { if (n != "" && n != length_given) { print "chain " number ": " n " flops, stated " length_given; bad = 1 }
         number = $2; length_given = $6; n = 0; next }
       NF == 1 { n++ }
       END { if (n != length_given) { print "chain " number ": " n " flops, stated " length_given; bad = 1 } exit bad }' \
    "$flow/$level/scan_chains.txt" || { echo "FAIL: $flow/$level/scan_chains.txt disagrees with itself"; exit 1; }
done
expected=(16 74)
for position in 0 1; do
  level=${levels[$position]}
  list=$out/$level/$level.scan_chains.tsv
  chains=$(grep -cv '^#\|^chain' "$list")
  [ "$chains" -eq "${expected[$position]}" ] || { echo "FAIL: $list lists $chains chains, expected ${expected[$position]}"; exit 1; }
done
while IFS=$'\t' read -r chain clock scan_in scan_out length first last; do
  for flop in "$first" "$last"; do
    name=${flop#u_lane?/}
    grep -qF "$name " "$out/vfu_lane/vfu_lane.v" "$out/kelso_vfu/kelso_vfu.v" \
      || { echo "FAIL: chain $chain: $flop not in the hand-off netlists"; exit 1; }
  done
done < <(grep -v '^#\|^chain' "$out/kelso_vfu/kelso_vfu.scan_chains.tsv")

# MANIFEST
manifest=$out/manifest.tsv
{
  echo "# commit $commit"
  echo "# runs ${runs:-not named}"
  echo "# SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C; the three SPEF files of a level are one extraction"
  echo "# SDC times in ps and loads in fF, the kit's Liberty units, since write_sdc writes no set_units"
  printf 'file\tlevel\tview\tcorner_or_mode\tbytes\tsha256\n'
  for view in "${views[@]}"; do
    read -r level kind corner source target <<< "$view"
    file=$level/$target
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "$kind" "$corner" "$(stat -c %s "$out/$file")" \
      "$(sha256sum "$out/$file" | cut -d ' ' -f 1)"
  done
  for level in "${levels[@]}"; do
    file=$level/$level.scan_chains.tsv
    printf '%s\t%s\tscan_chains\t-\t%s\t%s\n' "$file" "$level" "$(stat -c %s "$out/$file")" \
      "$(sha256sum "$out/$file" | cut -d ' ' -f 1)"
  done
} > "$manifest"

# EMPTY FILES
empty=$(find "$out" -type f -empty)
[ -z "$empty" ] || { echo "FAIL: empty files in the hand-off: $empty"; exit 1; }
echo "handoff: $(grep -vc '^#\|^file' "$manifest") files in $out, commit $commit, runs ${runs:-not named}"
