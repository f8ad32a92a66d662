#!/bin/bash
# placement regions of scripts/floorplan.py on a small design, with each placer
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:-build/flow}/region
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}
failures=0

yosys -q -p "read_verilog tests/flow/region_units.v; synth_ecp5 -top region_units -json $build/region_units.json"

# run: name, case, placer, wanted (inside, outside, or the floorplan error text)
run() {
    local name=$1 case=$2 placer=$3 wanted=$4
    local out=$build/$name
    mkdir -p "$out"
    local regions=(--pre-place tests/flow/region_place.py)
    [ "$case" = none ] && regions=()
    # one thread and a generous time-out, because router2's worker threads crawled past a 120 s limit
    # when CI ran this beside the other checks on a fully loaded machine
    REGION_CASE=$case timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --threads 1 --placer "$placer" \
        --router router2 --json "$build/region_units.json" "${regions[@]}" --post-route tests/flow/region_check.py \
        --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
    local status=$?
    local outside
    outside=$(awk '/^region_check:/ { sum += $(NF - 1) } END { print sum + 0 }' "$out/nextpnr.out")
    local placed
    placed=$(grep -c '^region_check:' "$out/nextpnr.out")
    local verdict=UNEXPECTED
    case $wanted in
        inside) [ "$status" = 0 ] && [ "$placed" = 2 ] && [ "$outside" = 0 ] && verdict=as-expected ;;
        outside) [ "$status" = 0 ] && [ "$placed" = 2 ] && [ "$outside" -gt 0 ] && verdict=as-expected ;;
        *) [ "$status" != 0 ] && [ "$placed" = 0 ] && grep -q "$wanted" "$out/nextpnr.out" && verdict=as-expected ;;
    esac
    [ "$verdict" = as-expected ] || failures=$((failures + 1))
    echo "$name: nextpnr exit $status, $outside cells outside their regions  $verdict"
    grep -h -E '^region_check:|^floorplan:' "$out/nextpnr.out"
}

run static_regions fit static inside
run heap_regions fit heap inside
run sa_regions fit sa inside
run static_free none static outside
run static_full full static 'TRELLIS_COMB cells for 32 sites'
run static_renamed renamed static 'no cell starts with left_block.'
run static_exclusive exclusive static inside
run static_overlap overlap static 'overlaps the exclusive box of left'

[ "$failures" = 0 ] && echo "region: every case as expected" || echo "region: $failures cases unexpected"
[ "$failures" = 0 ]
