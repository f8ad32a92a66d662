#!/bin/sh
# unit testbench of the SDRAM controller and trace capture, in Icarus
# exits non-zero unless every check passes
cd "$(dirname "$0")/../.."
out=${OUT:-build/trace/tb}
mkdir -p "$out"

iverilog -g2005 -Wall -o "$out/trace_tb.vvp" \
  tb/trace/trace_tb.v tb/trace/sdram_model.v \
  rtl/trace/*.v rtl/wrap/ram_dual_clock.v rtl/wrap/reset_synchronizer.v \
  rtl/wrap/synchronizer.v rtl/wrap/async_fifo.v || {
  echo "0 passed, 1 failed"
  exit 1
}

vvp -n "$out/trace_tb.vvp" | tee "$out/trace_tb.log"
tail -n 1 "$out/trace_tb.log" | grep -q "^[1-9][0-9]* passed, 0 failed$"
