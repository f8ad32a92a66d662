#!/bin/sh
# out-of-context synthesis, place and route of one lane
set -e
cd "$(dirname "$0")/.."
out=${OUT:-build/lane/ooc}
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_simple_dual_port.v rtl/wrap/ecp5/ram_true_dual_port.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/lane/lane.v rtl/lane/lane_port.v rtl/lane/lane_scan.v rtl/lane/lane_significance.v
  read_verilog rtl/lane/lane_level.v rtl/lane/lane_loader.v rtl/lane/lane_flags.v rtl/lane/lane_layout.v rtl/lane/lane_fifo.v
  read_verilog rtl/lane/lane_generations.v
  synth_ecp5 -nowidelut -top lane -json $out/lane.json
  tee -o $out/synth_stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --freq "${FREQUENCY:-67}" --seed "${SEED:-1}" \
  --json "$out/lane.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Total LUT4s|Total DFFs|DP16KD:" "$out/nextpnr.log"

# context port alone, to time the per-bin state loop by itself
TMPDIR=/tmp yosys -q -l "$out/port_yosys.log" -p "
  read_verilog rtl/lane/lane_port.v
  chparam -set SIDE_WIDTH 7 lane_port
  synth_ecp5 -nowidelut -top lane_port -json $out/port.json
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --freq "${FREQUENCY:-67}" --seed "${SEED:-1}" \
  --json "$out/port.json" --log "$out/port_nextpnr.log" > /dev/null 2>&1

grep "Max frequency for clock" "$out/port_nextpnr.log" | tail -n 1
