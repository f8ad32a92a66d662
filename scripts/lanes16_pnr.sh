#!/bin/bash
# sixteen lanes placed and routed together, out of context, at the core clock
set -euo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/lanes16}
seed=${SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_verilog rtl/lane/*.v rtl/wrap/ecp5/ram_simple_dual_port.v \
    rtl/wrap/ecp5/ram_true_dual_port.v rtl/wrap/ecp5/ecp5_block_ram.v rtl/wrap/ecp5/ecp5_ram_array.v \
    scripts/lanes16_top.v; synth_ecp5 -top lanes16 -nowidelut -json $out/lanes16.json; \
    tee -o $out/utilisation.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 50 --placer static \
    --seed "$seed" --json "$out/lanes16.json" --report "$out/report.json" --log "$out/pnr.log"
