# Trace capture out-of-context timing

The SDRAM controller and trace capture (`rtl/trace/trace_capture.v` with the ECP5 memory and reset
wrappers) were synthesized and placed out of context for the LFE5U-85F-7 in CABGA554, with each clock
constrained about a third above its frequency: sdram 133 MHz, core 67 MHz, usb 80 MHz.

```
tb/trace/ooc.sh                            # SEED=1 by default, OUT=build/trace/ooc
SEED=2 OUT=build/trace/ooc_seed2 tb/trace/ooc.sh
```

The script runs `yosys synth_ecp5 -nowidelut -top trace_capture` and
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` with the clocks set by
`tb/trace/ooc_clocks.py`. A run takes about 30 s (29.7 s wall for seed 1).

## Results

| Seed | sdram (133 MHz) | core (67 MHz) | usb (80 MHz) |
|---|---|---|---|
| 1 | 142.78 MHz | 106.51 MHz | 143.74 MHz |
| 2 | 145.35 MHz | 109.03 MHz | 150.17 MHz |
| 3 | 143.12 MHz | 109.11 MHz | 146.58 MHz |

```
Info:     Total LUT4s:      1490/83640     1%
Info:         logic LUTs:   1080/83640     1%
Info:         carry LUTs:    362/83640     0%
Info:           RAM LUTs:     32/10455     0%
Info:          RAMW LUTs:     16/20910     0%
Info:      Total DFFs:      1253/83640     1%
Info:               DP16KD:      10/    208     4%
```

The unit uses 1,490 LUT4s against the 2,600 of the estimate and 10 block RAMs against 12: six for
the trace FIFO (2,048 x 49) and four for the read-back FIFO (2,048 x 32). The 32 RAM LUTs are the
writer's two block buffers. In seed 1 the worst sdram path is the trace FIFO block RAM output
(5.05 ns clock to output, the wrapper uses no output register) straight into the writer's word
register, 7.01 ns, so it has no logic left to remove. The worst core path runs from the tap input
register through the room check to the FIFO write.

## Failures and fixes

The first run met only 78.46 MHz on the sdram clock. Its worst path ran from the read-back FIFO
level through the room check of the read engine, the arbitration and the command state machine to
the address register, 12.75 ns. The Gray pointer decode was moved into a register, the read request
and the room check were registered, and the controller's timer and refresh compare became registered
flags with a separate 15-bit power-up counter. That run reached 139.59 MHz on seed 1 but 124.70 MHz
on seed 2, still through the controller's state decode into the command and address registers.

The controller was rewritten with one-hot states and an arbiter that registers its choice one clock
ahead of the ACTIVE, and the Gray decode reduces each bit on its own instead of rippling. The FIFO
full flag was registered from the pointers after each write, and the ring masks, which change only
with the ring size, are derived in registers ahead of their use.

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| first | 78.46 MHz | | |
| registered levels and timer flags | 139.59 MHz | 124.70 MHz | 133.23 MHz |
| one-hot controller, arbiter stage, registered full and ring masks | 142.78 MHz | 145.35 MHz | 143.12 MHz |

## Not checked

Out of context, nextpnr reports the cross-domain paths (the worst, usb to sdram, is the held request
data at 4.82 ns in seed 1) but times them against no constraint, and it reports no hold check. The SDRAM pins,
the forwarded clock and the read capture are not part of this run. Their budget is in the trace
chapter and they are closed at the top level.
