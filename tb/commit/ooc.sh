#!/bin/sh
# out-of-context synthesis, place and route of the commit unit
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/commit/ooc}
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_simple_dual_port.v rtl/wrap/ecp5/ram_true_dual_port.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/lane/lane_scan.v rtl/lane/lane_significance.v rtl/lane/lane_level.v
  read_verilog rtl/lane/lane_flags.v rtl/lane/lane_layout.v rtl/lane/lane_fifo.v
  read_verilog rtl/commit/commit_unit.v rtl/commit/commit_engine.v rtl/commit/commit_context.v
  read_verilog rtl/commit/commit_broadcast.v rtl/commit/commit_digest.v rtl/commit/commit_copy.v
  synth_ecp5 -nowidelut -top commit_unit -json $out/commit_unit.json
  tee -o $out/synth_stat.txt stat
"

# the broadcast and the generation announcement reach the lanes from flip-flops only
python3 tb/commit/check_outputs.py "$out/commit_unit.json" --top commit_unit --ports 'broadcast_.*|generation_.*'

# the chosen-block read address reaches the bank multiplexers of the dispatcher through the
# engine choice only
python3 tb/commit/check_outputs.py "$out/commit_unit.json" --top commit_unit \
  --ports 'commit_read_(valid|row)' --levels 3

# the placer and router of the full-size flow
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer "${PLACER:-static}" --router "${ROUTER:-router2}" \
  --freq "${FREQUENCY:-67}" --seed "${SEED:-1}" \
  --json "$out/commit_unit.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD:" \
  "$out/nextpnr.log"
