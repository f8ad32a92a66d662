#!/bin/sh
# unit testbenches of the trace path, the trace merge and the bridge resets, in Icarus
# exits non-zero unless every check passes
cd "$(dirname "$0")/../.." || exit 1
build=${BUILD:-build/trace}
mkdir -p "$build"

rtl="rtl/trace/*.v rtl/wrap/ram_dual_clock.v rtl/wrap/reset_synchronizer.v rtl/wrap/synchronizer.v
     rtl/wrap/async_fifo.v"
passed=0
failed=0

# adds the totals that a testbench prints at its end, or one failure without them
add_totals() {
  totals=$(grep -E "^($1: )?[0-9]+ passed, [0-9]+ failed$" "$2" 2>/dev/null | tail -n 1)
  if [ -n "$totals" ]; then
    totals=${totals#"$1: "}
    passed=$((passed + ${totals%% passed*}))
    failed=$((failed + $(echo "$totals" | sed 's/.* passed, \([0-9]*\) failed/\1/')))
  else
    failed=$((failed + 1))
    echo "FAIL: $1 did not finish"
  fi
}

# every check of the controller and capture, then the status seen through an sdram reset
for bench in trace_tb sdram_reset_status_tb; do
  rm -f "$build/$bench.vvp" "$build/$bench.log"
  if iverilog -g2005 -Wall -o "$build/$bench.vvp" -s "$bench" "tb/trace/$bench.v" tb/trace/sdram_model.v $rtl; then
    timeout 600 vvp -n "$build/$bench.vvp" 2>&1 | grep -v '\$finish called' | tee "$build/$bench.log"
  fi
  add_totals "${bench%_tb}" "$build/$bench.log"
done

# the trace merge alone
bench=trace_merge_tb
rm -f "$build/$bench.vvp" "$build/$bench.log"
if iverilog -g2005 -Wall -o "$build/$bench.vvp" -s "$bench" "tb/trace/$bench.v" rtl/core/trace_merge.v \
    rtl/wrap/ram_simple_dual_port.v; then
  timeout 600 vvp -n "$build/$bench.vvp" 2>&1 | grep -v '\$finish called' | tee "$build/$bench.log"
fi
add_totals "${bench%_tb}" "$build/$bench.log"

# the whole design on its pins, for the status, merge and bridge reset cases
library=""
for unit in wrap rx dispatch lane commit tx trace host core; do
  library="$library -y rtl/$unit"
done
bench=host_reset_tb
rm -f "$build/$bench.vvp" "$build/$bench.log"
if iverilog -g2012 -Wall -Wno-timescale -o "$build/$bench.vvp" -s "$bench" "tb/trace/$bench.v" \
    tb/trace/sdram_model.v rtl/galliard_top.v $library -Y .v; then
  timeout 900 vvp -n "$build/$bench.vvp" 2>&1 | grep -v '\$finish called' | tee "$build/$bench.log"
fi
add_totals "${bench%_tb}" "$build/$bench.log"

echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
