#!/bin/sh
# cell_models.sh OUTPUT: simulation models of the kit's LVT and SLVT cells
#
# The platform ships behavioural models of the RVT cells alone. The LVT and
# SLVT cells have the same functions and pins, so each model is renamed for
# both flavours; the SLVT copy also renames the shared UDPs and their guards.
set -e
output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=$(ls "$models"/asap7sc7p5t_*_RVT_*.v)
mkdir -p "$(dirname "$output")"
{
  for file in $files; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file"
  done
  for file in $files; do
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/altos_sl_/g' "$file"
  done
} > "$output.part"
mv "$output.part" "$output"
