#!/bin/sh
# out-of-context synthesis, place and route of the return path
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/tx/ooc}
mkdir -p "$out"

# An output DDR cell can only drive a package pin, which an out-of-context
# run has none of, so two plain registers stand in for it here.
cat > "$out/ddr_output_standin.v" <<'VERILOG'
module ddr_output (input clock, input reset, input data_rise, input data_fall, output pad);
  reg rise_register, fall_register;
  always @(posedge clock or posedge reset)
    if (reset) {rise_register, fall_register} <= 2'b00;
    else {rise_register, fall_register} <= {data_rise, data_fall};
  assign pad = rise_register ^ fall_register;
endmodule
VERILOG

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_simple_dual_port.v rtl/wrap/ecp5/ram_dual_clock.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/wrap/ecp5/reset_synchronizer.v $out/ddr_output_standin.v
  read_verilog rtl/wrap/synchronizer.v rtl/wrap/async_fifo.v
  read_verilog rtl/tx/link_crc.v rtl/tx/link_snapshot.v rtl/tx/link_event_count.v
  read_verilog rtl/tx/result_packer.v rtl/tx/return_link.v rtl/tx/return_path.v
  synth_ecp5 -nowidelut -top return_path -json $out/return_path.json
  tee -o $out/synth_stat.txt stat
"

# a missed clock target fails the script after the summary
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --pre-pack tb/tx/ooc_clocks.py --seed "${SEED:-1}" \
  --json "$out/return_path.json" --report "$out/report.json" --log "$out/nextpnr.log" \
  > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|Total LUT4s|Total DFFs|DP16KD:" "$out/nextpnr.log"
exit $status
