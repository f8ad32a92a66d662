# Lane out-of-context timing and throughput

One binarization and rate lane (4:2:0, `rtl/lane/lane.v`) was synthesized and placed out of context
for the LFE5U-85F-7 in CABGA554 with a 67 MHz constraint on `clock`, and the unit testbench measured
its throughput against the Python model.

```
scripts/lane_ooc.sh                      # SEED=1 by default, OUT=build/lane/ooc
SEED=2 OUT=build/lane/ooc_seed2 scripts/lane_ooc.sh
make -C tb/lane all                      # functional, saturation, reset, throughput, interlock
make -C tb/lane coverage
```

The script runs `yosys synth_ecp5 -nowidelut -top lane` on the lane and the ECP5 memory wrappers,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67`, and repeats both
steps for the context port (`lane_port`) alone. A run takes about 40 s.

## Results

| Seed | Lane max frequency | Port alone | Worst path of the lane |
|---|---|---|---|
| 1 | 88.64 MHz | 159.21 MHz | input FIFO output through the level entry (magnitude, Exp-Golomb length) to the level buffer write data, 11.28 ns |
| 2 | 89.21 MHz | 151.81 MHz | significance engine op list through the position update to the registered 8x8 increment table, 11.21 ns |
| 3 | 86.72 MHz | 158.18 MHz | the same path as seed 2, 11.53 ns, 8.58 ns of it routing |

```
Info: Max frequency for clock 'clock': 88.64 MHz (PASS at 67.00 MHz)
Info:     Total LUT4s:      2224/83640     2%
Info:         logic LUTs:   1310/83640     1%
Info:         carry LUTs:    350/83640     0%
Info:           RAM LUTs:    376/10455     3%
Info:          RAMW LUTs:    188/20910     0%
Info:      Total DFFs:       940/83640     1%
Info:               DP16KD:       3/    208     1%
Info:         TRELLIS_COMB:    2398/  83640     2%
```

The lane uses 2,224 LUT4s (94 16x4 LUT RAMs among them), 940 flip-flops and 3 block RAMs: the
generation copies, the level buffer and the cost table. The per-bin read-update-write of a context
state is not the worst path of the lane in any seed, so it meets at least 86.72 MHz in place. The
port alone has the state loop as its worst path (seed 1: 6.28 ns, from the context state through
the transition LUT RAM and the next-state logic to the working store write data).

| Vectors (tb/lane, no stalls) | Coefficients | Clocks | Coefficients per clock |
|---|---|---|---|
| 8 macroblocks of 25 % occupancy candidates | 49,152 | 49,603 | 0.991 |
| 2 macroblocks of all-nonzero candidates | 12,288 | 48,700 | 0.252 |

The clock count runs from the first to the last accepted coefficient. The 25 % figure meets the 0.9
requirement. The all-nonzero figure is limited by the second context port, which the level engine
shares with the last bins (one last bin per position plus about 2.8 level bins per coefficient).

## Failures and fixes

The first run placed 5 block RAMs instead of 3. Yosys had mapped the two 64 x 24 cost tables to block
RAM, because their read address came from a register. The cost lookup was moved to one true dual port
table through the wrapper, read with {lps, sigma} by both context ports, and the generation store was
packed into one 36-bit block RAM with a LUT RAM side store for the sixth state of each beat.

That run met 85.59 MHz, with the generation store clock-to-output (4.85 ns) feeding the working store
write data through the field multiplexer. The loader now registers the state once more before the
write, which cost one clock of load time.

| Run | DP16KD | LUT4 | DFF | Max frequency |
|---|---|---|---|---|
| first | 5 | 2,284 | 903 | 98.32 MHz |
| cost table and generation store moved | 3 | 2,227 | 925 | 85.59 MHz |
| loader output registered | 3 | 2,237 | 942 | 95.52 MHz |
| reset gating of the ports, seed 1 | 3 | 2,224 | 940 | 88.64 MHz |

The functional vectors passed on the first simulation. Planted errors were caught: a wrong level
context offset for ctxBlockCat 4 (143 of 1,248 candidates failed), forwarding disabled (939 failed), a
wrong saturation threshold (9 of 78 failed) and `coef_ready` left open during reset (43 failures in the
run with a reset every 97,003 clocks). A broadcast that ignores `generation_busy` stops the simulation
on the interlock assertion (`make -C tb/lane interlock`).

Not run: hold-time analysis, a placement inside the full design, and a gate-level simulation of the
netlist. Line coverage of the unit testbench is 89 % (Verilator, lane and wrappers). The descriptor
FIFO never filled in the vectors.
