#!/bin/sh
# out-of-context synthesis, place and route of the host unit
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/host/ooc}
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_dual_clock.v rtl/wrap/ecp5/ram_simple_dual_port.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/wrap/ecp5/bidirectional_buffer.v rtl/wrap/ecp5/reset_synchronizer.v
  read_verilog rtl/wrap/synchronizer.v rtl/wrap/async_fifo.v
  read_verilog rtl/host/host_bridge.v rtl/host/host_usb_port.v rtl/host/host_parser.v
  read_verilog rtl/host/register_block.v rtl/host/register_counters.v
  read_verilog rtl/host/table_loader.v rtl/host/table_fanout_register.v
  read_verilog tb/host/host_unit.v
  synth_ecp5 -nowidelut -top host_unit -json $out/host.json
  tee -o $out/synth_stat.txt stat
"

cat > "$out/clocks.py" <<PY
ctx.addClock("core_clock", ${CORE_FREQUENCY:-67})
ctx.addClock("usb_clock", ${USB_FREQUENCY:-80})
PY

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --pre-pack "$out/clocks.py" --seed "${SEED:-1}" \
  --json "$out/host.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Total LUT4s|Total DFFs|DP16KD:" "$out/nextpnr.log"
