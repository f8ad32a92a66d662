#!/bin/bash
# full-size place and route of the synthesized design on four seeds side by side
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/top}
seeds=${SEEDS:-"1 2 3 4"}
committed=${COMMITTED_SEED:-2}
clocks=${TIMED_CLOCKS:-board_clock,core_clock,sdram_clock,tx_clock,tx_90_clock,rx_left_clock,rx_right_clock,usb_clkout}

if [ ! -s "$build/galliard_top.json" ]; then
    echo "full_pnr: no netlist in $build, run the synthesis first" >&2
    exit 1
fi

# placement regions, FLOORPLAN= places without them
floorplan=${FLOORPLAN-scripts/floorplan.py}
regions=()
if [ -n "$floorplan" ]; then
    [ -s "$floorplan" ] || { echo "full_pnr: no floorplan script $floorplan" >&2; exit 1; }
    regions=(--pre-place "$floorplan")
fi

# router2, because router1 stops converging on the full design. A seed whose router2 overuse
# grows again instead of converging never ends, so each seed is stopped after PNR_LIMIT seconds
# (a seed takes about 30 minutes) and then counts as not meeting its clocks.
limit=${PNR_LIMIT:-7200}
for seed in $seeds; do
    mkdir -p "$build/seed$seed"
    ( /usr/bin/time -f "%e s elapsed, %M kB" -o "$build/seed$seed/time.txt" \
        timeout "$limit" \
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed "$seed" --placer static --router router2 \
        --lpf constraints/galliard.lpf --json "$build/galliard_top.json" "${regions[@]}" \
        --textcfg "$build/seed$seed/galliard_top.config" --report "$build/seed$seed/report.json" --detailed-timing-report \
        --placed-svg "$build/seed$seed/placed.svg" --log "$build/seed$seed/nextpnr.log" \
        > "$build/seed$seed/nextpnr.out" 2>&1
      echo $? > "$build/seed$seed/status" ) &
done
wait

# every seed is judged from its report and its log, hold included, and a seed that meets every
# clock counts only if its routed crossings are within their bounds too
met=0
committed_met=0
for seed in $seeds; do
    echo "seed $seed: nextpnr exit $(cat "$build/seed$seed/status"), $(tail -1 "$build/seed$seed/time.txt")"
    if [ "$(cat "$build/seed$seed/status")" = 124 ]; then
        last=$(grep 'iter=.*overuse' "$build/seed$seed/nextpnr.log" | tail -1 | sed 's/^Info: *//')
        echo "full_pnr: seed $seed stopped at the limit of $limit s, ${last:-before routing}"
    fi
    python3 scripts/check_timing.py --report "$build/seed$seed/report.json" --log "$build/seed$seed/nextpnr.log" \
        --require "$clocks" || continue
    if python3 scripts/check_crossings.py --report "$build/seed$seed/report.json" \
        --netlist "$build/galliard_top.json" > "$build/seed$seed/crossings.txt" 2>&1; then
        echo "full_pnr: crossings of seed $seed within their bounds ($(tail -1 "$build/seed$seed/crossings.txt"))"
    else
        echo "full_pnr: crossings of seed $seed not within their bounds or not checked, see $build/seed$seed/crossings.txt"
        continue
    fi
    met=$((met + 1))
    [ "$seed" = "$committed" ] && committed_met=1
done

# bitstream of the committed seed
if [ -s "$build/seed$committed/galliard_top.config" ]; then
    ecppack --input "$build/seed$committed/galliard_top.config" --bit "$build/galliard_top.bit"
fi

# size of each unit, a report line that does not decide the run
if python3 scripts/unit_size.py "$build/galliard_top.json" --lanes --parts > "$build/unit_size.md" 2>&1; then
    echo "full_pnr: unit size, $(tail -1 "$build/unit_size.md" | sed 's/^unit_size: //') ($build/unit_size.md)"
else
    echo "full_pnr: unit size not reported: $(tail -1 "$build/unit_size.md")"
fi

echo "full_pnr: $met of $(echo $seeds | wc -w) seeds meet every clock, committed seed $committed: $([ $committed_met = 1 ] && echo met || echo missed)"
[ "$committed_met" = 1 ] && [ "$met" -ge 2 ]
