#!/bin/bash
# Synthesis of an ECO's cone onto the spare cells' masters alone
# Usage: tools/cone_synth.sh TOP NETLIST SOURCE SDC LIBERTY... -- MASTER...
# with the macros of CONE_DEFINES defined
set -eu
top=$1
netlist=$2
source=$3
sdc=$4
shift 4
libraries=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libraries+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "cone_synth: no spare masters given"; exit 1; }
shift
allowed=" $* "

# Every cell of the libraries but the spares' masters is barred
arguments=()
for library in "${libraries[@]}"; do
  arguments+=(--lib "$library")
done
cells=$(zcat -f "${libraries[@]}" | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}[[:space:]]*).*/\1/p' | sort -u)
[ -n "$cells" ] || { echo "cone_synth: no cells in the libraries"; exit 1; }
for cell in $cells; do
  case "$allowed" in
    *" $cell "*) ;;
    *) arguments+=(--dont-use "$cell") ;;
  esac
done
for define in ${CONE_DEFINES:-}; do
  arguments+=(-D "$define")
done
gatesyn --top "$top" "${arguments[@]}" --sdc "$sdc" --same-polarity --threads 1 -o "$netlist" "$source"
