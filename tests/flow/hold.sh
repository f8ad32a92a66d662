#!/bin/bash
# hold analysis of nextpnr-ecp5 and scripts/check_timing.py --log on small designs
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:-build/flow}/hold
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}
failures=0

# run: name, nextpnr status wanted (0 or 1), hold line wanted (yes or no), check status wanted, nextpnr options
run() {
    local name=$1 status_wanted=$2 hold_wanted=$3 check_wanted=$4
    shift 4
    local out=$build/$name
    mkdir -p "$out"
    ROUTE_DELAYS_OUT=$out/route_delays.txt CLOCK_SKEW_OUT=$out/clock_skew.txt \
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --placer static --router router2 \
        --lpf tests/flow/hold.lpf --report "$out/report.json" --log "$out/nextpnr.log" "$@" > "$out/nextpnr.out" 2>&1
    local status=$?
    local hold=no
    grep -q 'Hold/min time violations' "$out/nextpnr.log" && hold=yes
    python3 scripts/check_timing.py --log "$out/nextpnr.log" > "$out/check.out" 2>&1
    local check=$?
    local verdict=as-expected
    if [ "$status" != "$status_wanted" ] || [ "$hold" != "$hold_wanted" ] || [ "$check" != "$check_wanted" ]; then
        verdict=UNEXPECTED
        failures=$((failures + 1))
    fi
    echo "$name: nextpnr exit $status, hold line $hold, check_timing exit $check  $verdict"
    grep -h 'Hold/min time violations' "$out/nextpnr.log"
}

yosys -q -p "read_verilog tests/flow/hold_skew.v; synth_ecp5 -top hold_skew -json $build/hold_skew.json"
yosys -q -p "read_verilog tests/flow/hold_derived.v; chparam -set CAPTURE_LATE 1 hold_derived; \
    synth_ecp5 -top hold_derived -json $build/capture_late.json"
yosys -q -p "read_verilog tests/flow/hold_derived.v; chparam -set CAPTURE_LATE 0 hold_derived; \
    synth_ecp5 -top hold_derived -json $build/launch_late.json"

# one clock on fabric routing: neighbouring flops see it up to about 1.2 ns apart, more than the data path
run fabric_clock 1 yes 1 --json "$build/hold_skew.json" --no-promote-globals --post-route tests/flow/clock_skew.py

# the same design on a global clock
run global_clock 0 no 0 --json "$build/hold_skew.json" --post-route tests/flow/clock_skew.py

# a capture clock delayed through luts is a real hold violation, and nextpnr 0.11.1 does not report it
run capture_late 0 no 0 --json "$build/capture_late.json" --post-route tests/flow/route_delays.py

# a launch clock delayed through luts meets hold, and nextpnr 0.11.1 reports a violation
run launch_late 1 yes 1 --json "$build/launch_late.json" --post-route tests/flow/route_delays.py

# worst neighbours by routed delays, data route less clock skew
for name in fabric_clock global_clock; do
    head -1 "$build/$name/clock_skew.txt" | sed "s/^/$name: /"
    awk 'NR > 1 { printf "%s margin %.3f\n", $0, $10 - $8 }' "$build/$name/clock_skew.txt" | sort -k12,12n | head -2
done
[ "$failures" = 0 ] && echo "hold: every case as expected" || echo "hold: $failures cases unexpected"
[ "$failures" = 0 ]
