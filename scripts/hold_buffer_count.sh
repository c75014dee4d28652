#!/bin/sh
# hold_buffer_count.sh NETLIST GOAL: count the hold repair's buffers (cells
# named hold<N>) in a routed netlist, and fail above the goal or on a
# netlist without cells
set -e
netlist=$1
goal=$2
[ -f "$netlist" ] || { echo "HOLD BUFFERS FAIL: no netlist $netlist"; exit 1; }
cells=$(grep -Ec '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[ "$cells" -gt 0 ] || { echo "HOLD BUFFERS FAIL: no cells in $netlist"; exit 1; }
count=$(grep -Ec '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ hold[0-9]+ ' "$netlist" || true)
if [ "$count" -gt "$goal" ]; then
  echo "HOLD BUFFERS FAIL: $count in $netlist, goal at most $goal ($cells cells)"
  exit 1
fi
echo "HOLD BUFFERS PASS: $count in $netlist, goal at most $goal ($cells cells)"
