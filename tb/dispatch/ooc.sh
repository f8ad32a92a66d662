#!/bin/sh
# out-of-context synthesis, place and route of the dispatcher
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/dispatch/ooc}
rtl=${RTL_DIR:-rtl/dispatch}
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_true_dual_port.v rtl/wrap/ecp5/ram_simple_dual_port.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog $rtl/dispatcher.v $rtl/dispatch_side.v $rtl/dispatch_buffer.v
  read_verilog $rtl/dispatch_reader.v $rtl/dispatch_order.v
  synth_ecp5 -nowidelut -top dispatcher -json $out/dispatcher.json
  tee -o $out/synth_stat.txt stat
"

# the placer and router of the full-size flow
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer "${PLACER:-static}" --router "${ROUTER:-router2}" \
  --freq "${FREQUENCY:-67}" --seed "${SEED:-1}" \
  --json "$out/dispatcher.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD:" \
  "$out/nextpnr.log"
