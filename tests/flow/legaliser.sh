#!/bin/bash
# regions and the static placer's strict legaliser on a small design, outside CI (about 10 minutes)
# usage: tests/flow/legaliser.sh [build folder [case ...]]
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:-build/flow}/legaliser
shift
selected=" $* "
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}
limit=${LEGALISER_LIMIT:-240}
box=58,40,67,55
mismatches=0
ran=0

# netlist: name, parameters of legaliser_units
netlist() {
    yosys -q -p "read_verilog tests/flow/legaliser_units.v; chparam $2 legaliser_units; \
        synth_ecp5 -top legaliser_units -nowidelut -json $build/$1.json"
}

netlist alone "-set FILL_GROUPS 0 -set MEMORIES 8 -set COUNTERS 4"
netlist shared "-set FILL_GROUPS 100 -set MEMORIES 8 -set COUNTERS 4"
netlist one_set "-set FILL_GROUPS 100 -set RESETS 0 -set FILL_CLOCK 0"

# run: name, netlist, placer, exclusive (0 or 1), outcome wanted (placed, stalled, or an error text)
# A run stopped at the time limit while the log ends in the logic legalisation is a stall, and one
# stopped anywhere else is neither a stall nor placed.
run() {
    local name=$1 design=$2 placer=$3 exclusive=$4 wanted=$5
    [ "$selected" = "  " ] || [[ $selected == *" $name "* ]] || return 0
    ran=$((ran + 1))
    local out=$build/$name
    mkdir -p "$out"
    local start=$SECONDS
    LEGALISER_BOX=$box LEGALISER_EXCLUSIVE=$exclusive timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 \
        --speed 7 --out-of-context --threads 1 --seed 1 --placer "$placer" --json "$build/$design.json" \
        --pre-place tests/flow/legaliser_place.py --no-route --write "$out/placed.json" \
        --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local outcome="exit $status"
    [ "$status" = 0 ] && python3 tests/flow/legaliser_check.py "$out/placed.json" --box "$box" > "$out/check.out" 2>&1 \
        && outcome=placed
    [ "$status" = 124 ] && outcome="stopped elsewhere"
    [ "$status" = 124 ] && [ "$(grep -c 'Strict legalising' "$out/nextpnr.log")" = 2 ] \
        && tail -n 1 "$out/nextpnr.log" | grep -q 'Strict legalising' && outcome=stalled
    local verdict=MISMATCH
    case $wanted in
        placed | stalled) [ "$outcome" = "$wanted" ] && verdict=as-recorded ;;
        *) [ "$status" != 0 ] && [ "$status" != 124 ] && grep -q "$wanted" "$out/nextpnr.log" && verdict=as-recorded ;;
    esac
    [ "$verdict" = as-recorded ] || mismatches=$((mismatches + 1))
    echo "$name: $outcome after $seconds s, last log line: $(tail -n 1 "$out/nextpnr.log")  $verdict"
    grep -h -E '^floorplan:|^legaliser_check:' "$out/nextpnr.out" "$out/check.out" 2>/dev/null
}

run alone alone static 0 placed
run shared shared static 0 stalled
run shared_heap shared heap 0 'Unable to find legal placement for cell'
run one_set one_set static 0 placed
run exclusive shared static 1 placed

[ "$ran" = 0 ] && { echo "legaliser: no case named$selected"; exit 1; }
[ "$mismatches" = 0 ] && echo "legaliser: $ran cases as recorded" || echo "legaliser: $mismatches cases not as recorded"
[ "$mismatches" = 0 ]
