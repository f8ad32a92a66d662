#!/bin/sh
# runs the dispatcher testbench; SIM and STIMULUS name the build folders (see Makefile)
cd "$(dirname "$0")"
SIM=${SIM:-../../build/dispatch/sim}
STIMULUS=${STIMULUS:-../../build/dispatch/stimulus}
MEASURE=${MEASURE:-../../build/dispatch/measure}
unit=$SIM/unit/Vdispatcher
lanes=$SIM/lanes/Vdispatch_lanes
sparse=$STIMULUS/frame_3x2_sparse.mbs
chroma422=$STIMULUS/frame_3x2_chroma422.mbs
slices=$STIMULUS/frame_6x3_two_slices.mbs

passed=0
failed=0

check() {
  name=$1
  shift
  if "$@" --name "$name" > "$SIM/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
  tail -n 2 "$SIM/$name.log" | head -n 1
}

# ordinary traffic, records split at random over the two sides
check sparse $unit --case $sparse --frames 3 --seed 1
check slices_1 $unit --case $slices --frames 2 --seed 1
check slices_2 $unit --case $slices --frames 2 --seed 2
check mixed $unit --case $sparse --case $slices --frames 2 --seed 3
check left_only $unit --case $slices --split left --seed 4
check alternate $unit --case $slices --split alternate --seed 5

# slow and stalling lanes, short loads
check slow_lanes $unit --case $sparse --case $slices --frames 2 --seed 6 --lane-rate 0.3 --lane-stall 0.05
check quick_loads $unit --case $slices --frames 2 --seed 7 --load-clocks 3 --lane-rate 1.0 --lane-stall 0

# chosen modes ahead of a named candidate that the right side delivers late
check late_named $unit --case $slices --frames 2 --seed 8 --late-named --stall 1:2000:4000

# the right side retrains with the chosen modes on it while the left side runs ahead, and a
# partner that ignores stop and runs beyond the four slots
check run_ahead $unit --case $slices --frames 2 --seed 9 --run-ahead --stall 1:3000:8000
check ignore_stop $unit --case $slices --frames 2 --seed 16 --ignore-stop

# run is 0 before the tables are loaded and again in mid-frame, with a partner that ignores stop
check run_late $unit --case $slices --frames 2 --seed 20 --ignore-stop --run-off 0:20000
check run_pause $unit --case $slices --frames 2 --seed 21 --ignore-stop --run-off 15000:20000
# run falls as the first record of a new macroblock enters a fifo: it waits at the head, begun
# macroblocks finish meanwhile, and no slot opens until run returns
check run_hold $unit --case $slices --frames 2 --seed 22 --split alternate --run-off-new 8000:15000

# restart with started candidates of incomplete macroblocks, then markers, one side late
check restart_late_left $unit --case $slices --frames 3 --seed 10 --restart 1:4 --late-marker 0:3000
check restart_late_right $unit --case $slices --frames 3 --seed 11 --restart 1:9 --late-marker 1:5000
check restart_slow $unit --case $slices --frames 3 --seed 12 --restart 1:2 --lane-rate 0.3
check restart_boundary $unit --case $slices --frames 3 --seed 17 --restart 1:0
# an rx reset flushes one receiver fifo in mid-candidate ahead of the restart
check flush_left $unit --case $slices --frames 3 --seed 18 --restart 1:4 --flush 0
check flush_right $unit --case $slices --frames 3 --seed 19 --restart 1:7 --flush 1
check restart_jump $unit --case $slices --frames 3 --seed 12 --restart 1:5 --serial-jump 201

# serials jump by more than half their range at the restart, and slow lanes with long loads keep
# the first macroblock of the new epoch loading when its generation copy could be reused
check restart_jump_slow $unit --case $slices --frames 3 --seed 10 --restart 1:5 --serial-jump 201 \
  --lane-rate 0.15 --load-clocks 200

# restart while a dropped macroblock has its generation broadcast and no candidate started, and a
# lane still loads a candidate of an older one; the new epoch starts on that generation copy
check restart_broadcast $unit --case $slices --frames 3 --seed 18 --restart 1:7 --restart-broadcast \
  --max-cycles 200000

# restarts with the announcement of a macroblock that is dropped let go from 0 to 7 clocks after
# the notice, so that it falls once or more in the clock of the drop
check restart_announce $unit --case $sparse --frames 18 --seed 45 --restart-announce 0:7 \
  --max-cycles 200000

# a second restart while the slots that the first one dropped are still live (slow lanes with long
# loads keep them busy): no dropped slot is reported to the packer twice
for gap in 20 60 150 400; do
  check second_restart_$gap $unit --case $slices --frames 3 --seed 10 --restart 1:5 --serial-jump 201 \
    --lane-rate 0.15 --load-clocks 200 --second-restart $gap
done

# a restart while the last record of the oldest incomplete macroblock is written, so that its slot
# completes while it is dropped, and a second restart before the slot is freed: the second restart
# keeps no serial that the first dropped
for gap in 60 150; do
  check restart_writing_$gap $unit --case $slices --frames 3 --seed 10 --restart 1:3 --restart-writing \
    --lane-rate 0.15 --load-clocks 200 --second-restart $gap
done

# every fifth candidate sent again on the other side: the first copy wins, the other is discarded
check repeats $unit --case $slices --frames 2 --seed 23 --repeats 5

# markers of different frames, and a frame start that breaks the serials
check stale_marker $unit --case $slices --frames 2 --seed 13 --stale-marker
check serial_break $unit --case $slices --frames 3 --seed 14 --serial-break
# the notice of the break's restart arrives late: the break still makes exactly one request
for delay in 8 60; do
  check serial_break_notice_$delay $unit --case $slices --frames 3 --seed 14 --serial-break --notice-delay $delay
done

# 4:2:2 frames on the same build, chroma_422 set
check chroma422 $unit --case $chroma422 --frames 3 --seed 16 --restart 1:3
check chroma422_slow $unit --case $chroma422 --frames 3 --seed 24 --lane-rate 0.3 --split alternate

# a chroma candidate framed in the other format: counted apart, its macroblock and the rest of
# its frame dropped or discarded without a link restart, the next frame complete
check mismatch_420 $unit --case $slices --frames 3 --seed 25 --mismatch 1:5
check mismatch_422 $unit --case $chroma422 --frames 3 --seed 26 --mismatch 1:2
check mismatch_first $unit --case $slices --frames 2 --seed 27 --mismatch 0:0 --lane-rate 0.3
# the chosen-modes record is the one in the other format, as the last record of the newest serial
check mismatch_modes $unit --case $slices --frames 3 --seed 26 --mismatch 1:5 --mismatch-modes

# a value out of range (slice_qp 52, or a chosen-modes value that the commit unit cannot take):
# counted as a discard, its macroblock and the rest of its frame dropped or discarded without a
# link restart, the next frame complete
seed=30
for kind in partition mode16 mode16_unused reserved luma luma8x8 unused8x8 unused16 v5 modes_qp qp; do
  check invalid_$kind $unit --case $slices --frames 3 --seed $seed --invalid $kind:1:5
  seed=$((seed + 1))
done
check invalid_422 $unit --case $chroma422 --frames 3 --seed 41 --invalid mode16:1:2 --split alternate
check invalid_first $unit --case $slices --frames 2 --seed 42 --invalid qp:0:0 --lane-rate 0.3
check invalid_marker $unit --case $slices --frames 3 --seed 43 --invalid marker_qp:1:0
check invalid_marker_first $unit --case $slices --frames 2 --seed 44 --invalid marker_qp:0:0

# sixteen real lanes: 25 % occupancy at the partner's pace raises no stop
check real_lanes_paced $lanes --case $MEASURE/quarter_8x4.mbs --pace --no-stop
check real_lanes_rate $lanes --case $MEASURE/quarter_8x4.mbs --measure
check real_lanes_slices $lanes --case $slices --frames 2 --measure

# no unknown control output after reset, in four-state simulation
if vvp -n "$SIM/reset_check.vvp" > "$SIM/reset_check.log" 2>&1 && grep -q "reset_check: PASS" "$SIM/reset_check.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAILED: reset_check"
fi
grep "reset_check:" "$SIM/reset_check.log"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
