# Nineteenth full-size run: the restart, crossing and start-up fixes

`make full` inside `make release` on commit 5e3978f, from a fresh clone. Against the seventeenth
run (`runs/full_size_17.md`, commit 8f004a7) the RTL has the fixes of `runs/restart_crossing_fixes.md`:
the dispatcher's kept slots and single serial-break request, the commit unit's resync, the return
link's restart record first and epoch-tagged side states, the replay-pointer flush, the stop request
register and the receiver start sequence after a clock return. The netlist packs to 64,887 LUT4
equivalents (44,567 LUT4, 5,024 CCU2C, 1,712 LUT RAM), 69,631 logic cells (83 %), 37,913 flip-flops
and 132 DP16KD. The floorplan holds the receivers' block RAMs only.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seventeenth run, seed 2 |
|---|---|---|---|---|---|---|
| core | 50 MHz | 56.79 | 58.41 | 57.02 | 59.95 | 60.23 |
| rx_left | 120 MHz | 127.32 | 126.98 | **119.67** | **118.61** | 125.90 |
| rx_right | 120 MHz | 145.39 | 145.82 | 137.02 | 135.39 | 154.34 |
| tx | 120 MHz | 136.52 | 136.87 | 142.55 | 139.90 | 122.26 |
| sdram | 100 MHz | 124.61 | 110.99 | 122.01 | 113.29 | 117.36 |
| usb | 60 MHz | 92.32 | 97.79 | 95.40 | 87.85 | 87.96 |
| run time | | 1,296 s | 1,300 s | 1,270 s | 1,397 s | 1,769 s |

```
seed 1: nextpnr exit 0, 1296.35 s elapsed, 3177756 kB
full_pnr: crossings of seed 1 within their bounds (check_crossings: 780 crossing hops, 0 errors)
seed 2: nextpnr exit 0, 1300.11 s elapsed, 3181928 kB
full_pnr: crossings of seed 2 within their bounds (check_crossings: 780 crossing hops, 0 errors)
seed 3: nextpnr exit 1, 1270.07 s elapsed, 3178144 kB
check_timing: rx_left_clock: 119.67 MHz is below its 120.00 MHz constraint
seed 4: nextpnr exit 1, 1396.78 s elapsed, 3179712 kB
check_timing: rx_left_clock: 118.61 MHz is below its 120.00 MHz constraint
full_pnr: unit size, whole design 44,567 LUT4, 5,024 CCU2C, 1,712 LUT RAM, 64,887 LUT4 equivalents, 37,913 FF, 132 DP16KD
full_pnr: 2 of 4 seeds meet every clock, committed seed 2: met
```

Seeds 1 and 2 meet every clock, no log reports a hold violation, their routed crossings are within
their bounds (780 hops, 0 errors each, against 776 hops in the seventeenth run) and the bitstream of seed 2 packs (2,233,701 bytes). Every seed routed, in 21 to
23 minutes each. Seeds 3 and 4 miss rx_left by 0.3 and 1.2 %, on the left framer's own paths.
Every other clock meets on all four seeds.

Worst paths (nextpnr's critical path per clock):

| Clock | Seed | Worst path | Logic, routing |
|---|---|---|---|
| core | 1 | a counter select of the register block into a block RAM port | 2.75 ns, 14.86 ns |
| core | 2 | the commit unit's `serial` into the 8x8 significance context of the luma engine | 3.58 ns, 13.54 ns |
| core | 3, 4 | the bridge parser's register read into the counter update carry chain | routing-bound |
| rx_left | 1, 2, 3 | the framer's `arriving_trained` into the CRC register's reset input | 1.44 ns, 6.41 to 6.92 ns |
| rx_left | 4 | the framer's `payload_none` into itself | 1.29 ns, 7.14 ns |
| tx | 1 to 4 | the return link's load start, walk, head header and tag logic | 1.08 to 2.51 ns, 4.50 to 6.22 ns |

No worst path runs through the new logic (the side status epoch, the replay flush, the stop
register, the start sequence or the dispatcher's kept count). The rx_left misses are the framer
paths that decided the eighteenth run (`runs/full_size_18.md`): they are four fifths routing across
the left receiver, which moves with the placement of the whole netlist (known issues 1 and 6).

Placement of seed 2 (`runs/pictures/full_size_19_seed2.png`, drawn by
`scripts/placement_picture.py` from nextpnr's SVG; the red outlines are the receivers' block RAM
regions).
