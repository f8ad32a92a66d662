#!/bin/sh
# return path unit testbench: lint, model vectors, Icarus at 4:2:0 and 4:2:2, checks, counter lag
cd "$(dirname "$0")/../.." || exit 1
build=${BUILD:-build/tx}
vectors=$build/vectors
mkdir -p "$build" "$vectors"

rtl="rtl/tx/link_crc.v rtl/tx/link_snapshot.v rtl/tx/link_event_count.v
     rtl/tx/result_packer.v rtl/tx/return_link.v rtl/tx/return_path.v"
wrappers="rtl/wrap/ram_simple_dual_port.v rtl/wrap/ram_dual_clock.v rtl/wrap/reset_synchronizer.v
          rtl/wrap/synchronizer.v rtl/wrap/async_fifo.v rtl/wrap/ddr_output.v"
passed=0
failed=0

step() {
  if "$@" > "$build/step.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL: $*"
    tail -n 20 "$build/step.log"
  fi
}

# adds the case totals that a testbench prints at its end, or one failure without them
add_totals() {
  totals=$(grep -E "^$1: [0-9]+ passed, [0-9]+ failed$" "$2" 2>/dev/null | tail -n 1)
  if [ -n "$totals" ]; then
    totals=${totals#"$1: "}
    passed=$((passed + ${totals%% passed*}))
    failed=$((failed + $(echo "$totals" | sed 's/.* passed, \([0-9]*\) failed/\1/')))
  else
    failed=$((failed + 1))
    echo "FAIL: $1 did not finish"
  fi
}

step verilator --lint-only -Wall tb/tx/lint.vlt $rtl $wrappers --top-module return_path

step python3 tb/tx/gen_vectors.py "$vectors" set420 tests/cases/frame_6x3_two_slices.frame \
  tests/cases/frame_3x2_sparse.frame tests/cases/frame_6x3_two_slices.frame:heavy
step python3 tb/tx/gen_vectors.py "$vectors" set422 tests/cases/frame_3x2_chroma422.frame \
  tests/cases/frame_3x2_chroma422.frame:heavy

# name, vector set, chroma 4:2:2, macroblocks opened, full scenario
for run in "set420 set420 0 90 1" "set422 set422 1 30 0" "set422_full set422 1 90 1"; do
  set -- $run
  name=$1
  set=$2
  rm -f "$build/$name.log"
  count=$(grep -c '^mb' "$vectors/$set.expected" 2>/dev/null || echo 0)
  step iverilog -g2005 -Wall -DASSERTIONS -P return_path_tb.CHROMA422="$3" -o "$build/$name.vvp" \
    -s return_path_tb tb/tx/return_path_tb.v $rtl $wrappers
  # the packer's assertions print ERROR lines
  step sh -c "vvp -n '$build/$name.vvp' +log='$build/$name.log' +costs='$vectors/$set.costs' \
    +headers='$vectors/$set.headers' +layout='$vectors/$set.layout' +vectors='$count' \
    +instances='$4' +full='$5' > '$build/$name.out' 2>&1; status=\$?; cat '$build/$name.out'; \
    test \$status -eq 0 && ! grep -q ERROR '$build/$name.out'"
  python3 tb/tx/check.py "$build/$name.log" "$vectors/$set.expected" > "$build/$name.check" 2>&1
  grep -v "passed, .* failed$" "$build/$name.check"
  result=$(tail -n 1 "$build/$name.check")
  case $result in
    *" passed, "*" failed")
      passed=$((passed + ${result%% passed*}))
      failed=$((failed + $(echo "$result" | sed 's/.* passed, \([0-9]*\) failed/\1/')))
      ;;
    *)
      failed=$((failed + 1))
      echo "FAIL: $name checker did not finish"
      ;;
  esac
  echo "$name: $result"
done

# lag of the return link counters behind their events, through the register block
lag_rtl="rtl/tx/link_event_count.v rtl/core/return_status.v rtl/host/register_block.v
         rtl/host/register_counters.v rtl/wrap/ram_simple_dual_port.v rtl/wrap/synchronizer.v
         rtl/wrap/reset_synchronizer.v"
step iverilog -g2005 -Wall -o "$build/counter_lag.vvp" -s counter_lag_tb tb/tx/counter_lag_tb.v $lag_rtl
step sh -c "vvp -n '$build/counter_lag.vvp' | tee '$build/counter_lag.log'; grep -q '^counter_lag passed' '$build/counter_lag.log'"
grep "^counter lag:" "$build/counter_lag.log"

# replay occupancy across a tx reset whose pointer bits clear at different times
flush_rtl="rtl/core/return_status.v rtl/host/register_block.v rtl/host/register_counters.v
           rtl/wrap/ram_simple_dual_port.v rtl/wrap/synchronizer.v rtl/wrap/reset_synchronizer.v"
rm -f "$build/replay_flush.vvp" "$build/replay_flush.log"
step iverilog -g2005 -Wall -o "$build/replay_flush.vvp" -s replay_flush_tb tb/tx/replay_flush_tb.v $flush_rtl
timeout 120 vvp -n "$build/replay_flush.vvp" > "$build/replay_flush.log" 2>&1
grep -v '\$finish called' "$build/replay_flush.log" | tail -n 12
add_totals replay_flush "$build/replay_flush.log"

# restart confirmation, replay timer and replay occupancy through a tx reset, at the ports of the
# return link
link_rtl="rtl/tx/link_crc.v rtl/tx/link_event_count.v rtl/tx/return_link.v rtl/wrap/ram_simple_dual_port.v
          rtl/wrap/synchronizer.v rtl/wrap/reset_synchronizer.v rtl/wrap/ddr_output.v
          rtl/core/return_status.v"
rm -f "$build/return_link_rules.vvp" "$build/return_link_rules.log"
step iverilog -g2005 -Wall -o "$build/return_link_rules.vvp" -s return_link_rules_tb \
  tb/tx/return_link_rules_tb.v $link_rtl
timeout 120 vvp -n "$build/return_link_rules.vvp" > "$build/return_link_rules.log" 2>&1
grep -v '\$finish called' "$build/return_link_rules.log"
add_totals return_link_rules "$build/return_link_rules.log"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
