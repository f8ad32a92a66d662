# Smoke case on the synthesized netlist

The top-level smoke case (`tb/top`, one macroblock of `frame_3x2_sparse` with its tables loaded
through the bridge, its result and its trace unit) was run on the netlist that Yosys writes after
`synth_ecp5 -nowidelut`, in Verilator, with Yosys's own ECP5 cell models read where they lie
(`yosys-config --datdir`/lattice).

```
make netlist-smoke BUILD=<folder>
make -C tb/netlist BUILD=<folder>/netlist fault
```

`make netlist-smoke` runs `tb/netlist/synth_netlist.tcl` when a source is newer than the netlist,
checks the block RAM model under the ECP5 memory wrappers (`ram`), builds the testbench on the
netlist and passes only when the testbench prints its PASS line for the smoke case. The lane
checkers of `tb/top/lane_checks.v` bind to `lane` instances, which a flat netlist does not have, so
they are left out.

The runs below were made on a copy of commit c4c8d4c exported with `git archive` and the
working-tree files of `tb/netlist/` and the `netlist-smoke` target added, because other changes
were being made to `rtl/` in the working tree at the time.

## What stays behavioural

| Wrapper | Primitive | Reason |
|---|---|---|
| `clock_pll` | EHXPLLL | black box only in Yosys's models |
| `clock_divider` | CLKDIVF | black box only |
| `clock_gate` | DCCA | black box only (no instance in the design) |
| `edge_clock_sync` | ECLKSYNCB | black box only |
| `lvds_receive_gearbox` | DELAYF, IDDRX2F | black boxes only |
| `ddr_output`, `forwarded_clock_output` | ODDRX1F | black box only |
| `bidirectional_buffer` | BB (TRELLIS_IO) | Verilator stops on the model (`Unsupported: tristate in top-level IO: 'T'`), because it compares `T` with `1'bz` |

These wrappers are read with `read_verilog -lib` in synthesis, so they stay as instances in the
netlist, and the simulation links their behavioural versions from `rtl/wrap/`. Everything else is
netlist: LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 from `common_sim.vh` and `ccu2c_sim.vh`, and the
ECP5 memory wrappers down to DP16KD.

Yosys's DP16KD is an empty black box, so `tb/netlist/dp16kd.v` models it for the settings that
`ecp5_block_ram` uses: equal widths on both ports (1, 2, 4, 9, 18, 36), byte enables on the low
address pins at 18 and 36 bits, the 36 bit mode written through port a and read through port b,
NORMAL, WRITETHROUGH and READBEFOREWRITE, and the output register. Any other setting stops the
simulation with `$fatal`. `cells_sim_ecp5.v` is not read as a whole because it would bring its empty
DP16KD with it, so its two include files are read instead. The pin use of the model follows the
DP16KD mapping in Yosys's `brams_map_16kd.v` (data on the low pins, the upper 18 bits of a 36 bit
word on the b pins). A pass shows that the wrappers and this model agree, not that the block RAM on
the device behaves the same way.

## Block RAM model check

`tb/netlist/ram_tb.v` drives the ECP5 memory wrappers with random reads and writes for 200 µs and
compares every read with a reference memory that follows the behavioural wrappers. It covers every
tile width and the shapes the design uses (simple dual port with and without the output register,
two clocks, true dual port on one clock and on two, single port, and a 64K-deep array of four tile
rows). Icarus, 27 s.

| Run | Result |
|---|---|
| first model, read and write subroutines static | FAIL, 14,704 of 302,310 reads wrong, only in true dual port on one clock |
| subroutines automatic | PASS, 302,310 reads checked |
| planted: byte 1 at 18 bits written from data bits 16 to 8 | FAIL, 82,113 of 302,310 reads wrong |
| planted: byte enables 0 and 1 swapped at 36 bits | PASS, not caught |

Both ports wrote the memory through one static task. When both wrote in the same time step under
Icarus, one of the writes was lost, which points to the two calls sharing the task's arguments.
With automatic subroutines the check passes. The swapped byte enables are not caught because `ecp5_block_ram` drives all four
enables from the same write strobe at 36 bits, so that fault changes nothing in this design.

## Synthesis

`tb/netlist/synth_netlist.tcl` reads the sources as `scripts/synth_top.tcl` does and runs the same
`synth_ecp5 -top galliard_top -nowidelut`. 730 s, 1.6 GB.

| Cell | Count |
|---|---|
| LUT4 | 43,027 |
| TRELLIS_FF | 35,959 |
| CCU2C | 4,738 |
| TRELLIS_DPR16X4 | 1,792 |
| DP16KD | 128 |
| kept wrappers | 74 (40 `bidirectional_buffer`, 24 `lvds_receive_gearbox`, 10 clock and DDR) |

In one of the three ABC9 calls (114 inputs, 57 outputs) ABC prints
`Timing manager is given but there is no GIA of boxes.` and
`Error: Abc_FrameUpdateGia(): Transformation has failed.` after `&mfs`, and Yosys goes on with the
mapping from before that step. The flattened design's own call completes `&mfs` in this run. The
simulated netlist contains the mapping that was kept.

## Smoke case

| Run | Simulator build | Result | Simulation |
|---|---|---|---|
| netlist, C++ at -Os | verilation about 7 min, then one C++ file still compiling after 48 CPU minutes | stopped, not run | |
| netlist, C++ at -O0 | the same verilated model, C++ 3 min 26 s | PASS at 1656.5 µs, 1 of 1 results | 850 s, 1.95 µs/s |
| netlist with the planted fault, -O0 | C++ 3 min 34 s | FAIL as required | 871 s |
| `make netlist-smoke BUILD=<copy>/final JOBS=2`, synthesis reused | Verilator 620 s (C++ 230 s) | ram PASS, smoke PASS at 1656.5 µs | 1013 s |

The second and third rows were built by hand from the C++ that Verilator had written for -Os
(`make -f Vtop_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 Vtop_tb`, after the precompiled
headers were deleted). The last row is the target as committed. It took 27 min 39 s of wall time
and at most 3.6 GB, and a fresh synthesis adds about 12 minutes.

The netlist printed the same event times as the RTL smoke case (`partner takes epoch 1` at
7.021 µs, `run set` at 1524.724 µs, every result at 1557.724 µs, 2 NAKs and 4 resends on the
forward link) and ended with

```
toptb: case smoke: PASS at 1656.5 us (1 of 1 results, 0 restarts)
- Verilator: $finish at 2ms; walltime 850.365 s; speed 1.951 us/s
```

At RTL the same case on the same copy (`make -C tb/top smoke`, C++ at -Os) took 118 CPU seconds,
so the netlist at -O0 is about 7 times slower. -O0 is set in `tb/netlist/Makefile` because of the
compile times above.

## Planted fault

`make -C tb/netlist fault` complements the truth table of one LUT4 in a copy of the netlist
(`tb/netlist/plant_fault.py`). The LUT chosen is
`core.lanes[0].unit.total_CCU2C_S1_1_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_C`, which drives the set input
of lane 0's cost register when the total saturates (INIT 16'hf000 becomes 16'h0fff). The name comes
from this synthesis. If a later netlist has no LUT of that name the script stops with an error,
and the pattern must be chosen again.

```
toptb: ERROR 1557.421 us: macroblock 0 (serial 0) cost 0 is ffff, expected 0024
toptb: ERROR macroblock 0: 20 costs differ
toptb: ERROR trace unit 0 (macroblock 0) word 1 is ffffffffffff, expected 002400000000
toptb: case smoke: FAIL at 1656.5 us, stage end: checks failed (errors: testbench 9, partner 1, host 0, sdram model 0; 1 of 1 results)
```

## Later commits

`make netlist-smoke` was run again from clean worktrees of commit e10be76 and of commit b0939bd,
whose control FIFOs are block RAM and so run on the DP16KD model too. Both passed, after a fresh
synthesis each, with the block RAM check before them:

```
make netlist-smoke BUILD=<folder>
ramtb: PASS (302310 reads checked)
PASS  smoke                     1198.4 s  at 1670.7 us (1 of 1 results, 0 restarts)   (e10be76)
PASS  smoke                     1027.7 s  at 1670.7 us (1 of 1 results, 0 restarts)   (b0939bd)
```

The planted LUT fault (`make -C tb/netlist fault`) was not rerun on these commits.

`make release` on a fresh clone of commit ad7472e, whose RTL is that of commit b0939bd, ran the
netlist smoke test after its own synthesis, and the planted fault was then run end to end with the
committed flags on that netlist, in the same build folder (`runs/release_signoff.md`):

```
make netlist-smoke BUILD=<release build>                         (inside make release)
PASS  smoke                     1073.9 s  at 1670.7 us (1 of 1 results, 0 restarts)
make -C tb/netlist BUILD=<release build>/netlist fault
plant_fault: \core.lanes[0].unit.total_CCU2C_S1_1_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_C INIT 16'hf000 -> 16'h0fff
toptb: ERROR 1571.821 us: macroblock 0 (serial 0) cost 0 is ffff, expected 0024
PASS  smoke                     1252.5 s  fault caught: at 1670.7 us, stage end: checks failed (errors: testbench 9, partner 1, host 0, sdram model 0; 1 of 1 results)
```

The fault target took 35 minutes in all, its C++ built at -O0 as the target sets it.

## 4:2:2 smoke case

`smoke_422` is the smoke case on the first macroblock of `frame_3x2_chroma422`. The host sets
`CONTROL.chroma_422` before run, which restarts the link, and the case checks one 4:2:2 result
record and its 702-byte trace unit against the model. It belongs to no set of `tb/top` and runs on
the netlist beside `smoke`. `make netlist-smoke` now runs `ram`, `smoke` and `smoke_422`, and
`make -C tb/netlist fault_422` runs `smoke_422` on the copy with the planted fault.

The runs below were made on commit 73961f2 with the working-tree changes that add these targets,
in a build folder of their own, with a fresh synthesis, at a load average of 11 to 32 on the 15
cores:

```
make -C tb/netlist BUILD=<build>/netlist JOBS=2 <build>/netlist/verilator/Vtop_tb
make -C tb/netlist BUILD=<build>/netlist smoke_422
make -C tb/netlist BUILD=<build>/netlist JOBS=1 fault_422
make -C tb/netlist BUILD=<build>/netlist smoke
make -C tb/netlist BUILD=<build>/netlist fault
```

The planted LUT of the earlier netlists no longer exists under its name. Yosys names the LUT by the
input pin at which its first net enters, and in the netlist of commit 73961f2 that is pin D, not C,
so `plant_fault.py` stopped with "no LUT4 instance matches" and `make -C tb/netlist fault` could not
run. The LUT itself is unchanged (INIT 16'hf000, its output on the LSR pins of lane 0's cost
register). The pattern now accepts any pin letter, and `plant_fault.py` fails unless exactly
one LUT matches. With the lane index widened to any digit it reported 2 matches and failed, and with
the old name it reported 0 and failed.

| Run | Result | Simulated | Wall |
|---|---|---|---|
| synthesis | 44,592 LUT4, 37,845 TRELLIS_FF, 4,874 CCU2C, 1,712 TRELLIS_DPR16X4, 132 DP16KD | | about 16 min |
| Verilator build of the netlist, C++ at -O0, 2 jobs | built, Verilator allocated 3.9 GB | | 1,046 s |
| Verilator build of the planted copy, 1 job | built, Verilator allocated 3.7 GB | | 1,243 s |
| `smoke_422` | PASS, 1 of 1 results | 1,682.7 µs | 1,992 s |
| `smoke_422` with the planted fault | FAIL as required, 33 costs wrong | 1,682.7 µs | 2,020 s |
| `smoke` | PASS, 1 of 1 results | 1,671.3 µs | 2,004 s |
| `smoke` with the planted fault | FAIL as required, 20 costs wrong | 1,671.3 µs | 1,975 s |

```
plant_fault: \core.lanes[0].unit.total_CCU2C_S1_1_COUT_CCU2C_CIN_S0_LUT4_D_Z_LUT4_D INIT 16'hf000 -> 16'h0fff
PASS  smoke_422                 1992.0 s  at 1682.7 us (1 of 1 results, 0 restarts)
toptb: ERROR 1581.288 us: macroblock 0 (serial 0) cost 0 is ffff, expected 043d
toptb: ERROR macroblock 0: 33 costs differ
PASS  smoke_422                 2020.3 s  fault caught: at 1682.7 us, stage end: checks failed (errors: testbench 13, partner 1, host 0, sdram model 0; 1 of 1 results)
PASS  smoke                     2003.8 s  at 1671.3 us (1 of 1 results, 0 restarts)
PASS  smoke                     1974.6 s  fault caught: at 1671.3 us, stage end: checks failed (errors: testbench 9, partner 1, host 0, sdram model 0; 1 of 1 results)
```

The netlist ran at about 0.9 µs of simulated time per second, half the rate of the earlier runs,
on a machine more heavily loaded than theirs. ABC printed the transformation failure after `&mfs` five times in
this synthesis, against once before, and Yosys again went on with the mapping from before that
step. The netlist passed both smoke cases all the same.

## Not run

Icarus was tried first on a netlist of the same size, and `iverilog` had not finished after 25
minutes, so it was stopped and Verilator is used. `make -C tb/netlist fault` was first run with its C++
built by hand at -O0 as described above, and was run end to end with the committed flags only on
the netlist of commit ad7472e. After these runs `tb/netlist/dp16kd.v` was only rewrapped, with
one unused constant removed and one message shortened. The block RAM check was rerun on it and
passed, the netlist runs were not repeated. The preparation of the case files was then moved into
the recipes of `smoke` and `fault`, so that `tb/top` decides when they are regenerated. Only that
step was run again.

Only the two smoke cases were run on the netlist. No other top-level case, no four-state (Icarus) run and
no timing simulation was made, and the routed netlist of nextpnr was not simulated. The wrappers in
the table above were simulated from their behavioural RTL, so the ECP5 PLL, DDR, delay, clock and
I/O cells themselves are not covered. The lane checkers (`lane_checks.v`) are not part of the
netlist run. The DP16KD model was checked against the ECP5 memory wrappers only, never against
the device.
