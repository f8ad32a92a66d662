#!/bin/sh
# out-of-context synthesis, place and route of the SDRAM controller and trace capture
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/trace/ooc}
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_dual_clock.v rtl/wrap/ecp5/reset_synchronizer.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/wrap/synchronizer.v rtl/wrap/async_fifo.v
  read_verilog rtl/trace/trace_capture.v rtl/trace/trace_tap.v
  read_verilog rtl/trace/trace_writer.v rtl/trace/trace_sdram_controller.v rtl/trace/trace_read_engine.v
  read_verilog rtl/trace/trace_readback_port.v rtl/trace/trace_handshake.v
  synth_ecp5 -nowidelut -top trace_capture -json $out/trace_capture.json
  tee -o $out/synth_stat.txt stat
"

# clocks a third above 50, 100 and 60 MHz
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --pre-pack tb/trace/ooc_clocks.py --seed "${SEED:-1}" \
  --json "$out/trace_capture.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Total LUT4s|RAM LUTs|Total DFFs|DP16KD:" "$out/nextpnr.log" | tail -n 8
