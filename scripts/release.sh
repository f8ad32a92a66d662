#!/bin/bash
# release sign-off, one line per bar
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p "${BUILD:-build}"
build=$(cd "${BUILD:-build}" && pwd)
logs=$build/signoff
committed=${COMMITTED_SEED:-2}
jobs=${JOBS:-6}
mkdir -p "$logs"
export LC_ALL=C
rm -f "$logs"/*.verdict

# outputs older than this stamp belong to an earlier run and are never judged
stamp=$logs/start
touch "$stamp"
started=$(date +%s)

echo "release: commit $(git rev-parse --short HEAD), $(git status --porcelain | wc -l) changed or untracked files"

verdict() {
    echo "$2" > "$logs/$1.verdict"
}

# a bar whose whole check is one command
run_bar() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        verdict "$name" met
    else
        verdict "$name" "missed (exit $?, $logs/$name.log)"
    fi
}

# a target not yet written is a missed bar, any other failure of make is the bar's own
no_rule() {
    local probe
    probe=$("$@" 2>&1)
    grep -q "No rule to make target '${*: -1}'" <<< "$probe"
}

if [ -z "$(git status --porcelain)" ]; then
    verdict clean_checkout met
else
    verdict clean_checkout "missed (the tree differs from $(git rev-parse --short HEAD))"
fi

# synthesis, four seeds with timing and hold per seed, bitstream of the committed seed, beside
# the simulations, which need none of it
( make --no-print-directory full BUILD="$build" COMMITTED_SEED="$committed" > "$logs/full.log" 2>&1
  echo $? > "$logs/full.status" ) &
full_job=$!

# full-length runs at the word level, side by side, after the shared model is built. The
# captured second has its own model and cases and takes longest, so it starts first.
release_make=(make --no-print-directory -C tb/release BUILD="$build/release" JOBS="$jobs")
second_job=""
if no_rule "${release_make[@]}" -n captured_second; then
    verdict captured_second "missed: not built"
else
    run_bar captured_second "${release_make[@]}" captured_second &
    second_job=$!
    run_bar captured_second_422 "${release_make[@]}" captured_second_422 & second_job="$second_job $!"
fi

# The frame runs of both formats share $jobs slots, longest first, so that the captured second and
# place and route keep their cores.
frame_bars=(dense_720p_422 dense_720p rate_25_720p_422 rate_25_720p errors_reload_720p_422
    errors_reload_720p rate_25_720p_unpaced_422 trace_same_422 trace_same)
if "${release_make[@]}" words > "$logs/words.log" 2>&1; then
    running=()
    for name in "${frame_bars[@]}"; do
        while [ "${#running[@]}" -ge "$jobs" ]; do
            wait -n "${running[@]}"
            alive=()
            for pid in "${running[@]}"; do
                kill -0 "$pid" 2> /dev/null && alive+=("$pid")
            done
            running=("${alive[@]}")
        done
        run_bar "$name" "${release_make[@]}" "$name" &
        running+=($!)
    done
    wait "${running[@]}"
else
    for name in "${frame_bars[@]}"; do
        verdict "$name" "missed: cannot run (the word-level model did not build, $logs/words.log)"
    done
fi

clocks=$(sed -n 's/.*: \([0-9.]*\) core clocks per macroblock, \(at or under\|above\) .*/\1/p' \
    "$logs/rate_25_720p_unpaced_422.log" 2> /dev/null | tail -1)
if [ -n "$clocks" ]; then
    verdict rate_25_720p_unpaced_422 \
        "$(cat "$logs/rate_25_720p_unpaced_422.verdict") ($clocks core clocks per macroblock)"
fi

# the coverage run prepares the whole top-level set in the same cases folder, so it runs alone
run_bar coverage "${release_make[@]}" -j "$jobs" coverage
line=$(grep '^total ' "$logs/coverage.log" | tail -1)
if [ -n "$line" ]; then
    verdict coverage "$(cat "$logs/coverage.verdict") ($(echo "$line" | awk '{print $NF}') % of lines)"
fi

# the netlist, both simulators and the inputs first, then each format with its own log; the
# planted LUT fault must fail the 4:2:2 smoke case on this run's netlist
netlist_make=(make --no-print-directory -C tb/netlist BUILD="$build/netlist" JOBS="$jobs")
if "${netlist_make[@]}" -j 2 simulators inputs > "$logs/netlist_build.log" 2>&1; then
    run_bar netlist_smoke "${netlist_make[@]}" ram smoke &
    netlist_job=$!
    run_bar netlist_smoke_422 "${netlist_make[@]}" -j 2 smoke_422 fault_422
    wait "$netlist_job"
else
    for name in netlist_smoke netlist_smoke_422; do
        verdict "$name" \
            "missed: cannot run (the netlist or its simulators did not build, $logs/netlist_build.log)"
    done
fi

run_bar fourstate make --no-print-directory -C tb/top BUILD="$build/toptb" fourstate
run_bar pins make --no-print-directory check-constraints

wait "$full_job"
full_status=$(cat "$logs/full.status" 2>/dev/null || echo 1)
summary=$(grep '^full_pnr: .* seeds meet every clock' "$logs/full.log" | tail -1)
# a seed without a report of this run cannot be judged, unless this run's flow stopped it at its
# time limit (status 124), which makes it a seed that misses
stale=""
for seed in ${SEEDS:-1 2 3 4}; do
    [ "$build/top/seed$seed/report.json" -nt "$stamp" ] && continue
    [ "$build/top/seed$seed/status" -nt "$stamp" ] && [ "$(cat "$build/top/seed$seed/status")" = 124 ] &&
        continue
    stale="$stale $seed"
done
if [ -z "$summary" ]; then
    verdict timing "missed: cannot run (make full stopped before the timing check, $logs/full.log)"
elif [ -n "$stale" ]; then
    verdict timing "missed: cannot run (no report from this run for seed$stale)"
elif [ "$full_status" = 0 ]; then
    verdict timing "met (${summary#full_pnr: })"
else
    verdict timing "missed (${summary#full_pnr: })"
fi

# ecppack would also pack a configuration left by an earlier run
bitstream=$build/top/galliard_top.bit
if [ -s "$bitstream" ] && [ "$bitstream" -nt "$stamp" ] &&
   [ "$build/top/seed$committed/galliard_top.config" -nt "$stamp" ]; then
    verdict bitstream "met ($(stat -c %s "$bitstream") bytes)"
else
    verdict bitstream "missed (no bitstream from this run)"
fi

# routed delay of every listed crossing, on every seed that meets every clock
clocks=board_clock,core_clock,sdram_clock,tx_clock,tx_90_clock,rx_left_clock,rx_right_clock,usb_clkout
checked=""
failed=""
: > "$logs/crossings.log"
for seed in ${SEEDS:-1 2 3 4}; do
    report=$build/top/seed$seed/report.json
    [ -s "$report" ] && [ "$report" -nt "$stamp" ] || continue
    python3 scripts/check_timing.py --report "$report" --log "$build/top/seed$seed/nextpnr.log" \
        --require "$clocks" > /dev/null 2>&1 || continue
    checked="$checked $seed"
    echo "seed $seed" >> "$logs/crossings.log"
    python3 scripts/check_crossings.py --report "$report" --netlist "$build/top/galliard_top.json" \
        >> "$logs/crossings.log" 2>&1 || failed="$failed $seed"
done
if [ -z "$checked" ]; then
    verdict crossings "missed: cannot run (no seed of this run meets every clock)"
elif [ -n "$failed" ]; then
    verdict crossings "missed (seed$failed, $logs/crossings.log)"
else
    verdict crossings "met (seed$checked)"
fi

[ -n "$second_job" ] && wait $second_job

# the whole release within five hours of wall time
elapsed=$(( $(date +%s) - started ))
wall="$((elapsed / 3600)) h $((elapsed % 3600 / 60)) min"
if [ "$elapsed" -lt 18000 ]; then
    verdict wall_time "met ($wall)"
else
    verdict wall_time "missed ($wall)"
fi

# one line per bar
bars=(
    "clean_checkout|run from a clean checkout"
    "timing|every clock, hold included, on seed $committed and one other"
    "bitstream|bitstream packs"
    "crossings|clock crossings within their bounds on every seed that meets every clock"
    "rate_25_720p|25 % frame at 72,000 macroblocks/s without stop"
    "dense_720p|all-nonzero frame, nothing lost"
    "errors_reload_720p|link errors and a partner reload in a full frame"
    "captured_second|captured second read back through the host"
    "captured_second_422|captured second in 4:2:2 read back through the host"
    "trace_same|trace capture on and off identical"
    "rate_25_720p_422|4:2:2 25 % frame at 72,000 macroblocks/s without stop"
    "rate_25_720p_unpaced_422|4:2:2 25 % frame unpaced at or under 694.4 core clocks per macroblock"
    "dense_720p_422|4:2:2 all-nonzero frame, nothing lost"
    "errors_reload_720p_422|4:2:2 link errors and a partner reload in a full frame"
    "trace_same_422|4:2:2 trace capture on and off identical"
    "coverage|line coverage of at least 90 %"
    "netlist_smoke|smoke test on the synthesized netlist"
    "netlist_smoke_422|4:2:2 smoke test on the synthesized netlist, planted LUT fault caught"
    "fourstate|four-state run, no unknown control output after reset"
    "pins|every port on its pin and I/O standard"
    "wall_time|the whole release in under five hours of wall time"
)
missed=0
for entry in "${bars[@]}"; do
    name=${entry%%|*}
    result=$(cat "$logs/$name.verdict" 2>/dev/null || echo "missed: cannot run (no verdict)")
    [ "${result%% *}" = met ] || missed=$((missed + 1))
    echo "release: ${entry#*|}: $result"
done
echo "release: $((${#bars[@]} - missed)) of ${#bars[@]} bars met"
[ "$missed" = 0 ]
