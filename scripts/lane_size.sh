#!/bin/bash
# size of one lane and of the sixteen-lane group, synthesis and packing only
# SRC names the tree to measure, so a frozen baseline can be measured with this script
set -euo pipefail
cd "$(dirname "$0")/.."
src=$(cd "${SRC:-.}" && pwd)
out=${OUT:-build/lane_size}
mkdir -p "$out"
export TMPDIR=/tmp

wrappers="$src/rtl/wrap/ecp5/ram_simple_dual_port.v $src/rtl/wrap/ecp5/ram_true_dual_port.v \
  $src/rtl/wrap/ecp5/ecp5_block_ram.v $src/rtl/wrap/ecp5/ecp5_ram_array.v"

for top in lane lanes16; do
  extra=""
  [ "$top" = lanes16 ] && extra="$src/scripts/lanes16_top.v"
  yosys -q -l "$out/$top.synth.log" -p "read_verilog $wrappers $src/rtl/lane/*.v $extra
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/$top.stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
    --json "$out/$top.json" --log "$out/$top.pack.log" > /dev/null 2>&1
done

python3 - "$out" <<'PY'
import re, sys
out = sys.argv[1]
names = [("LUT4", "LUT4"), ("LUT RAM (TRELLIS_DPR16X4)", "TRELLIS_DPR16X4"),
         ("carry cells (CCU2C)", "CCU2C"), ("flip-flops (TRELLIS_FF)", "TRELLIS_FF"),
         ("block RAMs (DP16KD)", "DP16KD")]
figures = {}
for top in ("lane", "lanes16"):
    text = open(f"{out}/{top}.stat.txt").read()
    total = text.split("=== design hierarchy ===")[-1] if "=== design hierarchy ===" in text else text
    row = {}
    for label, cell in names:
        found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$|^\s+{cell}\s+(\d+)\s*$", total, re.M)
        if not found:
            sys.exit(f"{top}: no {cell} line in the synthesis statistics")
        row[label] = int([value for value in found[-1] if value][0])
    pack = open(f"{out}/{top}.pack.log").read()
    packed = re.findall(r"Total LUT4s:\s+(\d+)/", pack)
    if not packed:
        sys.exit(f"{top}: no packed LUT4 total in the packing log")
    row["LUT4 after packing (nextpnr)"] = int(packed[-1])
    figures[top] = row
print(f"{'':34s}{'lane':>10s}{'16 lanes':>12s}")
for label in figures["lane"]:
    print(f"{label:34s}{figures['lane'][label]:>10,d}{figures['lanes16'][label]:>12,d}")
PY
