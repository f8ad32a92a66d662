# Receiver out-of-context timing and size

One side of the partner-link receiver (`rtl/rx/link_receiver.v` with the ECP5 memory and reset
wrappers) was synthesized and placed out of context for the LFE5U-85F-7 in CABGA554, with
`rx_clock` constrained to 160 MHz and `core_clock` to 67 MHz, a third above their 120 MHz and
50 MHz. The gearboxes, edge clock and divider are not part of the run, so the receiver starts at
the 48 registered gearbox bits.

```
tb/rx/ooc.sh                                   # SEED=1, OUT=build/rx/ooc
SEED=2 OUT=build/rx/ooc_seed2 tb/rx/ooc.sh
SEED=3 OUT=build/rx/ooc_seed3 tb/rx/ooc.sh
```

The script runs `yosys synth_ecp5 -nowidelut -top link_receiver`, then `nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context` with the clocks of `tb/rx/ooc_clocks.py`, and
exits non-zero when a clock misses its constraint. A run takes about a minute.

## Results

| Seed | rx_clock | core_clock | Worst rx path |
|---|---|---|---|
| 1 | 167.73 MHz | 154.58 MHz | word register to the reserved-field check of a header |
| 2 | 160.72 MHz | 147.80 MHz | the same path as seed 1 |
| 3 | 162.65 MHz | 150.04 MHz | training phase register, next-state logic |

```
Info:     Total LUT4s:      2249/83640     2%
Info:         logic LUTs:   1565/83640     1%
Info:         carry LUTs:    288/83640     0%
Info:           RAM LUTs:    264/10455     2%
Info:          RAMW LUTs:    132/20910     0%
Info:      Total DFFs:      1655/83640     1%
Info:               DP16KD:       4/    208     1%
Info: Max frequency for clock 'core_clock': 154.58 MHz (PASS at 67.00 MHz)   (seed 1)
Info: Max frequency for clock   'rx_clock': 167.73 MHz (PASS at 160.00 MHz)
```

The data FIFO takes the expected four block RAMs (512 x 144 in the 36-bit pseudo dual port mode).
The 64-entry control FIFO is 48 LUT RAMs (288 of the LUT4s) and its read multiplexer, and the
per-pair nibble histories and the run tracker of the training are 18 more. The side is 2,249 LUT4s
against the estimate of about 1,500, so both sides take about 4,500 of the 3,000 that the
architecture table allows for the receiver. Seen per module before flattening, training is the
largest part (about 870 LUT equivalents), then the FIFO pair (660), the framer with its CRC networks
(about 550) and the synchronizers, counters and clock monitor (200).

All three seeds meet both clocks. The side clock itself is 120 MHz.

## Failures and fixes

The first build placed at 104.2 MHz. Its worst path read the run tracker, incremented and
compared the run and wrote it back through the LUT RAM in one clock. The tracker now reads into a
register and compares and writes a clock later.

The next paths were all in the framer. The trailer's CRC compare fed the accept decision, which
fed the control FIFO write enable. The decision now falls in the clock after the trailer, and the
sequence, window and room checks of a record are made in its first payload clock from the
registered header, so they see the previous decision. Payload entries are written whenever the
record has room (as in the record pipeline model) and the decision commits or rolls them back. The
CRC is split by linearity: the word's part is computed in the word register stage in three 16-bit
pieces, the state's part is a masked XOR per bit, and the state register holds 0xFFFF between
records so that the header needs no input multiplexer.

The rest of the work removed long decodes from single clocks: registered room flags in the FIFO,
training-word and 1000-nibble flags registered with the nibbles, count decodes registered a clock
ahead with a registered count restart, threshold compares of the retrain windows taken from the
next counter value, pair centering counted down from the complement of the center, a failed
training step returning to the start phase a clock later, and a NAK applied a clock after it is
decided. The testbench caught one consequence: the NAK after retraining now comes one rx clock
after the state returns, and its check was moved 100 ns later. With these changes seed 2 met
160 MHz and seeds 1 and 3 placed at 150.0 and 150.1 MHz, held by the NAK decision and the training
phase register. The NAK rule of the record pipeline model (a record rejected while a NAK is pending
gets no further NAK) replaced the rule of re-arming at every good expected record, which also
removed the deepest remaining path, and then all three seeds met 160 MHz.

| Step | LUT4 | DFF | rx_clock, seed 1 |
|---|---|---|---|
| first build | 2,247 | 1,337 | 104.2 MHz |
| run tracker pipelined | 2,242 | 1,384 | 116.2 MHz |
| decision a clock after the trailer | 2,229 | 1,388 | 123.3 MHz |
| CRC word part a clock ahead | 2,291 | 1,404 | 135.1 MHz |
| CRC as masked XORs, state held at 0xFFFF | 2,254 | - | 141.3 MHz |
| registered decodes | 2,258 | 1,656 | 150.0 MHz (seed 2: 160.5 MHz) |
| NAK rule of the pipeline model, final | 2,249 | 1,655 | 167.7 MHz (seeds 2 and 3: 160.7, 162.7 MHz) |

## Unit testbench

`make -C tb/rx` lints the RTL with Verilator and runs the Icarus testbench, 17 cases, about 70 s
per seed. Seeds 1 to 6 all ended with `17 passed, 0 failed`. Training took 98.3 to 100.5 us, and
the smallest distance of a pair's sampling point from a data transition was 848 ps of the
1,041 ps possible. After a 2 us clock stop the side was running again 110.9 to 113.8 us after the
clock returned, including 10 us of clock qualification and the testbench partner's 20 us before
it adopts the new epoch.

Two faults were planted in copies of the framer and each failed the run: re-arming the NAK at every
good record with the expected number, so that a resend rejected again for the slot window is NAKed
again, failed the slot window case (`16 passed, 1 failed`), and dropping the rollback after a CRC
error failed nine cases with data mismatches (`8 passed, 9 failed`). The second fault passed at
first, because the records after a corrupt one rolled the pointer back themselves. The CRC case now
also corrupts the last record of a burst, so that its resend follows it directly.

Not run: hold-time analysis, a placement inside the full design or next to the gearboxes at the
device edge, more than three seeds, and a gate-level simulation. The testbench does not exercise
the CRC-error and hunt retrain thresholds, 4:2:2 candidate lengths or a settings change while
running.
