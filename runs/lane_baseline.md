# Lane size of the first release, frozen

The 4:2:2 release may grow a lane by at most a tenth, in LUT4 and in flip-flops each. The figure it
is judged against is the lane of the first release, commit ad7472e (RTL of commit b0939bd), measured
once here and never again on a later commit.

```
git worktree add <tree> ad7472e
SRC=<tree> OUT=<out> scripts/lane_size.sh
```

`scripts/lane_size.sh` runs `synth_ecp5 -nowidelut` on the lane alone (`-top lane`) and on the
sixteen-lane group of `scripts/lanes16_top.v` (`-top lanes16`, every lane with its own ports), the
settings of the lane records so far, and then packs each netlist with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only`. The cell counts
come from Yosys's `stat` of the whole hierarchy and the packed total from nextpnr's `Total LUT4s`,
which also counts the LUTs of LUT RAM and carry cells.

| Figure | Lane | Sixteen lanes |
|---|---|---|
| LUT4 cells | 1,395 | 21,833 |
| LUT RAM (TRELLIS_DPR16X4) | 94 | 1,504 |
| carry cells (CCU2C) | 176 | 2,728 |
| flip-flops (TRELLIS_FF) | 982 | 14,624 |
| block RAMs (DP16KD) | 3 | 48 |
| LUT4 after packing | 2,311 | 36,313 |

The sixteen lanes have fewer flip-flops and LUT4 cells than sixteen times one lane, because
synthesis shares the registers of inputs that every lane takes from the same port (the table and
broadcast buses of `lanes16_top.v`). Growth is judged on both the LUT4 cells and the packed LUT4,
and on the flip-flops, for the lane alone and for the sixteen lanes. The limits are therefore 1,534
LUT4 cells, 2,542 packed LUT4 and 1,080 flip-flops per lane, and 24,016 LUT4 cells, 39,944 packed
LUT4 and 16,086 flip-flops for sixteen lanes.
