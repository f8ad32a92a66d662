# Thirteenth full-size run: the first 4:2:2-capable RTL

`make full` on commit 4dfefbd, the first commit with the format handled at run time in every unit
and the structural fixes of the receivers, the lane boundary and the return link's replay timer
(runs/unit_ooc_422.md). Synthesis gave 64,326 LUT4, 37,648 flip-flops and 132 DP16KD.

| Clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | **49.14** | 59.70 | 61.38 | 59.66 |
| rx_left | n/r | 123.5 to 124.3 | 123.5 to 124.3 | 123.5 to 124.3 |
| rx_right | n/r | 148.0 | 158.6 | 122.2 |
| tx | n/r | 132.6 | 135.9 | 144.9 |
| sdram | n/r | 121.9 | 111.6 | 113.2 |
| usb | n/r | 85.5 | 81.9 | 87.7 |

Seeds 2, 3 and 4 met every clock, hold included. The core figures of the three are the highest of
any full-size run so far (the first release's best was 54.37 MHz, runs/full_size_11.md), which is
what the lane boundary register and the packer's input stage were for. n/r: the figure was not
recorded before the build folder was lost (below); the rx_left figures of seeds 2 to 4 were
recorded as one range.

Seed 1 missed the core clock at 49.14 MHz. Its worst path starts at the one flip-flop that held
`CONTROL.chroma_422` for the core (its name, after synthesis, is that of the board-reset net that
clears it) and ends in the commit unit's chroma logic, with 12.18 ns of routing: one register fanned
out to the dispatcher, the commit unit, every lane and the packer across the whole core. The fix is
`rtl/core/format_copy.v`, a registered copy of the format per unit (dispatcher, commit unit, each
lane, the packer), in commit 1224082; the copies change only while the estimator is idle, so the
extra clock of delay is never seen by a macroblock.

The routed crossings of this commit failed `scripts/check_crossings.py` on every seed: 32 hops of
the held status data of the side state crossing had no row of the crossing table that named them.
The table was completed (``status_crossed`` and its endpoint), and the same routed reports then
gave 775 hops with 0 errors on every seed.

Not kept: the build folder of this run was on a machine that was replaced before the record was
written, so there is no placement picture and no report excerpt of this run in the repository; the
figures above are the ones read off the reports and logs at the time. The next run
(runs/full_size_14.md) is on the RTL with the format copies; a run on commit eee0fd0 was ended by the
same machine change before it reported.
