#!/bin/sh
# corner_neutral_sdc.sh SDC OUTPUT: written constraints without the library
# of their driving cells
#
# The final timing names the slow library in set_driving_cell, and the timer
# fails on that name where only the TT or FF libraries are loaded. Without
# -library it takes the cell of that name from the libraries loaded, and with
# several corners loaded each corner times its own cell.
set -e
input=$1
output=$2
if [ ! -f "$input" ]; then
  echo "corner_neutral_sdc.sh: no $input"
  exit 1
fi

mkdir -p "$(dirname "$output")"
sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/s/[[:space:]]+-library[[:space:]]+(\{[^}]*\}|[^[:space:]]+)//' \
  "$input" > "$output.part"

# A library named anywhere else, or on a continued line, is left for the
# reader to see rather than passed on
left=$(grep -n -E -e '-library([[:space:]]|$)' "$output.part" | head -3)
if [ -n "$left" ]; then
  echo "$left"
  echo "corner_neutral_sdc.sh: $input still names a library after the filter"
  rm -f "$output.part"
  exit 1
fi
mv "$output.part" "$output"
