#!/bin/sh
# out-of-context synthesis, place and route of one receiver side
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/rx/ooc}

# REGION=left keeps the side in the left receiver's box of the full-size
# floorplan, the strip beside its bank at the left device edge, and
# REGION=x0,y0,x1,y1 in any other tile box
case "${REGION:-}" in
  "") box= ;;
  left) box=2,35,11,93 ;;
  *,*,*,*) box=$REGION ;;
  *) echo "ooc.sh: unknown REGION ${REGION}" >&2; exit 1 ;;
esac
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/wrap/ecp5/ram_dual_clock.v rtl/wrap/ecp5/reset_synchronizer.v
  read_verilog rtl/wrap/synchronizer.v
  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v
  read_verilog rtl/rx/link_receiver.v rtl/rx/receiver_training.v rtl/rx/receiver_framer.v
  read_verilog rtl/rx/receiver_fifo.v rtl/rx/receiver_crc.v
  read_verilog rtl/rx/receiver_clock_monitor.v rtl/rx/receiver_copy.v rtl/rx/receiver_count.v
  synth_ecp5 -nowidelut -top link_receiver -json $out/link_receiver.json
  tee -o $out/synth_stat.txt stat
"

# rx clock a third above 120 MHz, core a third above 50 MHz
# The placer and router are those of the full-size flow. The routed delay of
# every net arc is written out for the path listing below.
# A missed clock fails the script after the summary is shown.
region=
inside=
if [ -n "$box" ]; then
  region="--pre-place tb/rx/ooc_region.py"
  inside="--inside $box"
fi

# A region whose box runs out of tiles for a flop's clock and LSR net keeps
# the static placer's legaliser busy for ever, so a run is stopped after
# 15 minutes and fails.
status=0
REGION_BOX=$box ARCS=$out/arcs.json timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer "${PLACER:-static}" --router "${ROUTER:-router2}" \
  --pre-pack tb/rx/ooc_clocks.py $region --post-route tb/rx/ooc_arcs.py --seed "${SEED:-1}" \
  --json "$out/link_receiver.json" --report "$out/report.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?
[ "$status" = 124 ] && echo "ooc.sh: nextpnr stopped after 900 s, last line: $(tail -n 1 "$out/nextpnr.log")"

grep -E "Max frequency for clock|Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD:" \
  "$out/nextpnr.log" | tail -n 11
python3 tb/rx/worst_paths.py --clock rx_clock --count 5 $inside "$out/report.json" "$out/arcs.json" || status=1
exit $status
