# Host unit out-of-context timing and unit testbench

The USB FIFO bridge, the register block and the table loader (`rtl/host/`, wired together by
`tb/host/host_unit.v` with 16 lanes and 2 commit engines) were synthesized and placed out of context
for the LFE5U-85F-7 in CABGA554, with core_clock constrained to 67 MHz and usb_clock to 80 MHz.

```
tb/host/ooc.sh                               # SEED=1, OUT=build/host/ooc
SEED=2 OUT=build/host/ooc_seed2 tb/host/ooc.sh
SEED=3 OUT=build/host/ooc_seed3 tb/host/ooc.sh
make -C tb/host                              # lint and the unit testbench (Icarus, about 90 s)
```

The script runs `yosys synth_ecp5 -nowidelut -top host_unit` on the unit and the ECP5 wrappers, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` with both clocks given through a
pre-pack script. A run takes about 100 s.

## Results

| Seed | core_clock | usb_clock |
|---|---|---|
| 1 | 74.12 MHz | 92.09 MHz |
| 2 | 76.73 MHz | 89.35 MHz |
| 3 | 79.12 MHz | 90.33 MHz |

In every seed the worst core path runs from the register bus address through the counter index
decode and the 37-way pending multiplexer to the read amount register (13.49 ns in seed 1, 9.52 ns
of it routing). The worst usb path runs from the receive FIFO write pointer through its occupancy
compare to the read strobe sequencing (10.86 ns in seed 1).

```
Info:     Total LUT4s:      4307/83640     5%
Info:         logic LUTs:   3401/83640     4%
Info:         carry LUTs:    888/83640     1%
Info:           RAM LUTs:     12/10455     0%
Info:      Total DFFs:      3063/83640     3%
Info: 	          TRELLIS_IO:       8/    365     2%
Info: 	              DP16KD:       5/    208     2%
Info: Max frequency for clock  'usb_clock': 92.09 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'core_clock': 74.12 MHz (PASS at 67.00 MHz)
```

Crossings between usb and core are Gray pointers, the trace done toggle and the flush resets, each
into a two-flop synchronizer. nextpnr reports them as cross-domain paths and does not constrain
them. The eight `usb_data` cells are placed as I/O buffers.

| Module (synthesized alone) | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `host_bridge` | 763 | 105 | 723 | 3 |
| `register_block` with its counters | 2,350 | 304 | 1,217 | 1 |
| of which `register_counters` | 892 | 194 | 437 | 1 |
| `table_loader` | 316 | 36 | 1,123 | 1 |

The unit uses 4,307 LUT4s against the 2,400 of the estimate, so the estimate is not met. The register
block takes two thirds. Its 28 occupancy registers keep a largest value each and are read through a
28-way multiplexer (about 770 LUT4s), and the 29 counters fed by Gray event counts need a
synchronizer, a decoder and an 8-bit pending register each. Without wide LUTs every multiplexer
input costs about one LUT4.

## Failures and fixes

A first sketch with 37 saturating 32-bit counters in flip-flops, synthesized alone, took 2,515 LUT4s
and 632 CCU2Cs. The counters now live in one block RAM, which an engine visits in turn to add each
counter's pending events, and a read adds the pending and in-flight amounts so it still sees every
event up to its own clock.

The table fan-out registers (4 group copies, then 16 lane and 2 commit copies) were merged back into
one register by synthesis, leaving 263 flip-flops in the loader. Each copy is now a
`table_fanout_register` instance kept through synthesis.

| Run | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| counters in flip-flops (alone) | 2,515 | 632 | 1,216 | 0 |
| counters in block RAM (alone) | 892 | 194 | 437 | 1 |
| loader, fan-out merged | 301 | 36 | 263 | 1 |
| loader, fan-out kept | 316 | 36 | 1,123 | 1 |

An earlier run of seed 1, before the read-back drain was held off during the flush, met 73.04 MHz
(core) and 84.17 MHz (usb) with 4,354 LUT4s. Its worst core path ran from the register bus write
decode through the loader word check to the staging read enable (13.69 ns).

## Testbench

`make -C tb/host` lints the three modules with Verilator and runs `tb/host/host_tb.v` in Icarus. A
bridge-chip model on the FIFO pins sends command bytes with random gaps on `usb_rxf_n` and random
stalls on `usb_txe_n`, and checks the pin rules every usb clock. `tb/host/prepare.py` builds the
register table (86 registers) from the register tables of the interface reference and stops the
build if the document cannot be read. 16 tests passed. The table load of `tests/cases/tables.hex`
checks all 64 entries of all 18 table ports and all 12,324 initialization entries, each written
exactly once.

Planted errors, each in a copy of `rtl/host` (`make -C tb/host test RTL_DIR=... BUILD=...`), were
caught:

| Planted error | Failing test |
|---|---|
| `valid` set without the length check | table with a count error |
| burst refusal decided per word, not at the header | table write while running |
| read turned straight to write without the idle clock | commands back to back (pin rule) |

A reset value changed in a copy of the interface reference failed the reset value test, and a
document without the counters sentence stopped the build.

Not run: hold-time analysis, a placement inside the full design, line coverage and a netlist
simulation. The 2^26-byte trace read was only started and then cut by a usb reset, and the chunk
size of the read-back requests was 16 bytes in the testbench instead of 2^25.
