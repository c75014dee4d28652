#!/bin/sh
# flat_names.sh NETLIST SPEF OUTPUT: the top's netlist and parasitics with
# each tile instance renamed tile_N, as OUTPUT.v and OUTPUT.spef
#
# The timer's read_spef -path finds no instance whose escaped name holds
# brackets (tile[N].u_tile), so the instances get plain names for the flat
# run. Both files are rewritten alike, and nothing else changes.
set -e
netlist=$1
spef=$2
output=$3
for file in "$netlist" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "FLAT TIMING FAIL: no $file"
    exit 1
  fi
done
mkdir -p "$(dirname "$output")"
sed -E 's/\\tile\[([0-9]+)\]\.u_tile /tile_\1 /' "$netlist" > "$output.v"
sed -E 's/^\*([0-9]+) tile\\\[([0-9]+)\\\]\\\.u_tile$/*\1 tile_\2/' "$spef" > "$output.spef"
instances=$(grep -c '^ *gce_tile tile_[0-9]* ' "$output.v" || true)
names=$(grep -c '^\*[0-9]* tile_[0-9]*$' "$output.spef" || true)
if [ "$instances" != 12 ] || [ "$names" != 12 ]; then
  echo "FLAT TIMING FAIL: renamed $instances tile instances in $netlist and $names in $spef, not 12"
  exit 1
fi
