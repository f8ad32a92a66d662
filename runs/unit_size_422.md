# Size of each unit in the full design, 4:2:2 RTL

The whole design was synthesized on commit 73961f2 with the working-tree changes of this record
(`scripts/unit_size.py`, its test, a report line in `scripts/full_pnr.sh` and documents; no RTL,
constraint or flow setting changed). `scripts/unit_size.py` then placed every cell of the netlist in
a unit. For the first release, the synthesis script of commit ad7472e (the signed-off first release,
RTL of commit b0939bd) ran on an export of that commit, and the size script of this tree on its
netlist. The two synthesis scripts differ only in where they read two wrapper files.

```
make synth BUILD=<folder>                                    # 12 min 47 s, 1.7 GB, one core
python3 scripts/unit_size.py <folder>/top/galliard_top.json --lanes --parts

git archive ad7472e | tar -x -C <tree>
cd <tree> && BUILD_DIR=<folder2> TMPDIR=/tmp yosys -q -c scripts/synth_top.tcl   # 14 min 52 s
python3 scripts/unit_size.py <folder2>/galliard_top.json --lanes --parts          # script of this tree

UNIT_STATS=1 BUILD_DIR=<folder3> TMPDIR=/tmp yosys -q -c scripts/synth_top.tcl    # 3 min 21 s
```

The netlist of 73961f2 packs into the device with these totals (`pack.log` of `make synth`):

```
Info:     Total LUT4s:     64468/83640    77%
Info:      Total DFFs:     37845/83640    45%
Info: 	              DP16KD:     132/    208    63%
Info: 	        TRELLIS_COMB:   69076/  83640    82%
```

## Method

The synthesis flattens the design but keeps a `$scopeinfo` cell for every instance, with the
source file of its module. A cell kept in its own hierarchy (`format_copy`, `commit_copy`,
`receiver_copy`, `receiver_count`, `table_fanout_register`) is named by its instance path and is
counted with its contents. Every other cell is named by synthesis after one of its nets, so its name
can point to a neighbouring unit. A flip-flop or carry cell whose `src` attribute names an RTL file
is placed in the nearest instance of that file, among its named scope and that scope's parents, or
else in the instances of the file nearest its name if they all lie in one unit. A LUT4 has no RTL
`src` and is placed with the flip-flops, carry cells, LUT RAMs and block RAMs that it feeds,
through other LUT4s. It is traced forward as in `tb/dispatch/fill.py`, but goes whole to the unit
that takes most of its fan-out. Where it feeds none, or several units equally, it keeps the unit of
its name, which is followed through the names that synthesis builds from other cells' names. The scopes are then matched to the units by the table in
the script. The glue is listed there rule by rule, and a cell that no rule takes stops the script.

| Rule | Cells |
|---|---|
| RTL source file, in the named scope or a parent | 34,612 |
| RTL source file, instance in another unit | 3,137 |
| kept instance | 76 |
| LUT4 moved to the unit that it feeds | 1,529 |
| name, directly or through another cell's name | 47,430 |
| name, source file in several units | 49 |

LUT4 equivalents are nextpnr's count, one per LUT4, two per carry cell and six per LUT RAM, and
their sum over the units equals the `Total LUT4s` line above. The estimate of the requirements is
in LUTs of the device, so it is compared with the LUT4 equivalents.

## Units against the estimates

| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents | Estimate LUTs | Estimate RAMs | Against estimate |
|---|---|---|---|---|---|---|---|---|---|
| receivers | 2,921 | 322 | 36 | 4,144 | 12 | 3,781 | 3,000 | 8 | +26 % |
| dispatcher | 7,308 | 381 | 22 | 5,830 | 33 | 8,202 | 2,500 | 32 | +228 % |
| lane, smallest | 1,402 | 177 | 94 | 976 | 3 | 2,320 | 2,100 | 3 | +10 % |
| lane, largest | 1,481 | 179 | 94 | 976 | 3 | 2,403 | 2,100 | 3 | +14 % |
| 16 lanes | 23,056 | 2,846 | 1,504 | 15,632 | 48 | 37,772 | 33,600 | 48 | +12 % |
| commit unit | 3,373 | 351 | 69 | 4,424 | 16 | 4,489 | 2,800 | 10 | +60 % |
| result packer and return link | 2,626 | 262 | 22 | 2,672 | 6 | 3,282 | 1,800 | 4 | +82 % |
| SDRAM controller and trace capture | 1,547 | 230 | 56 | 1,672 | 12 | 2,343 | 2,600 | 12 | -10 % |
| USB bridge, registers and table loader | 3,419 | 465 | 3 | 3,036 | 5 | 4,367 | 2,400 | 6 | +82 % |
| glue | 184 | 24 | 0 | 435 | 0 | 232 | | | |
| whole design | 44,434 | 4,881 | 1,712 | 37,845 | 132 | 64,468 | 48,700 | 120 | +32 % |

The lanes range from 2,320 to 2,403 LUT4 equivalents and 976 to 980 flip-flops. Within the shared
units the script gives, with `--parts`:

| Instance | LUT4 equivalents | FF | DP16KD |
|---|---|---|---|
| left_receiver | 1,838 | 2,105 | 6 |
| right_receiver | 1,868 | 2,039 | 6 |
| capture (trace capture, SDRAM controller) | 1,489 | 1,245 | 10 |
| merge (trace merge) | 853 | 395 | 2 |
| bridge | 1,093 | 745 | 3 |
| registers | 2,975 | 1,211 | 1 |
| loader | 299 | 1,080 | 1 |

The whole design is 32 % above the 48,700-LUT estimate and uses 132 block RAMs against 120. In LUTs
the dispatcher is 5,702 above its estimate (its parts are in `runs/dispatch_fill.md`), the 16 lanes
4,172 (261 each), the bridge, registers and loader 1,967, the commit unit 1,689, the return path
1,482 and the receivers 781, and the trace capture is 257 below. The block RAMs above the estimate
are the receivers' control FIFOs (4, since commit b0939bd), the commit unit's transition tables and
level buffers (6), the packer's result buffer (2) and the dispatcher's mask memory (1), against one
fewer in the host units. None of this was padded or cut to an estimate.

## Against the first release

| Unit | LUT4 equivalents, ad7472e | 73961f2 | Change | FF, ad7472e | 73961f2 | Change |
|---|---|---|---|---|---|---|
| receivers | 3,749 | 3,781 | +0.9 % | 3,780 | 4,144 | +9.6 % |
| dispatcher | 7,949 | 8,202 | +3.2 % | 5,617 | 5,830 | +3.8 % |
| 16 lanes | 37,075 | 37,772 | +1.9 % | 15,328 | 15,632 | +2.0 % |
| commit unit | 4,443 | 4,489 | +1.0 % | 4,344 | 4,424 | +1.8 % |
| result packer and return link | 3,078 | 3,282 | +6.6 % | 2,092 | 2,672 | +27.7 % |
| SDRAM controller and trace capture | 2,352 | 2,343 | -0.4 % | 1,667 | 1,672 | +0.3 % |
| USB bridge, registers and table loader | 4,289 | 4,367 | +1.8 % | 3,045 | 3,036 | -0.3 % |
| glue | 232 | 232 | 0 | 417 | 435 | +4.3 % |
| whole design | 63,167 | 64,468 | +2.1 % | 36,290 | 37,845 | +4.3 % |

The first release's total of 63,167 is the LUT4 figure of the eleventh full-size run
(`runs/full_size_11.md`), so both netlists are the ones that the flow places. Block RAMs are 132 in
both. The receivers' flip-flops grew with the arrival word copies and the per-pair training flags,
and the return path's with the packer's input stage (`runs/unit_ooc_422.md`).

## Lane growth against the frozen baseline

The bar is judged on the lane alone and on the sixteen-lane group out of context, against
`runs/lane_baseline.md`. `scripts/lane_size.sh` was run again on the lane RTL of 73961f2, which is
that of commit eee0fd0, and gave the figures of `runs/unit_ooc_422.md` exactly (264 s):

| Figure | Baseline lane | 4:2:2 lane | Limit | Baseline 16 lanes | 4:2:2 16 lanes | Limit |
|---|---|---|---|---|---|---|
| LUT4 cells | 1,395 | 1,497 (+7.3 %) | 1,534 | 21,833 | 22,761 (+4.2 %) | 24,016 |
| LUT4 after packing | 2,311 | 2,415 (+4.5 %) | 2,542 | 36,313 | 37,269 (+2.6 %) | 39,944 |
| flip-flops | 982 | 1,000 (+1.8 %) | 1,080 | 14,624 | 14,792 (+1.1 %) | 16,086 |

Every figure is within a tenth. In the full design the 16 lanes grew by 1.9 % in LUT4 equivalents
and 2.0 % in flip-flops from the first release (table above), which agrees, but that figure depends
on the attribution and on what synthesis shares across the lane boundary, so it is not the one that
the bar is judged on.

## Limits of the figures

The attribution of logic that synthesis merged across a unit boundary follows the rules above and
not the RTL. The two receivers are the same module and differ by 30 LUT4 equivalents here (1,838 and
1,868) and by 260 in the first release (1,967 and 1,707), which shows the spread to expect at that
scale. The same script with names only, before the LUT4 rule was added, put 1,059 more LUT4
equivalents in the dispatcher, most of them LUT4s that feed the lanes (592) and the register block
(462), so the unit figures are not better than a few hundred LUT4s. The whole-design totals
do not depend on the attribution. A hierarchical synthesis (`UNIT_STATS=1`, `-noflatten`) gives
larger units because nothing is optimized across their boundaries (70,239 LUT4 equivalents in all).
Its statistics, summed over each module's submodules, were used only to see that the flattened
figures are of the same order: dispatcher 8,464, lane 2,539, commit unit 5,772, return path 3,285.

`tests/flow/test_unit_size.py` runs the script on a hand-written netlist of a few cells, one for
each rule, and checks that it stops on a cell of no unit, a unit with no cell, a cell that is no
device cell, a netlist without scopes and a missing netlist. It failed, as it must, on four faults
planted by hand in copies of the script: a LUT4 kept at its name, a cell of no unit counted as glue,
the source file ignored and the empty-unit check removed.

Not done: no place and route was run on this netlist, and the timing of the 4:2:2 RTL at full size is
in the full-size run records, not here.

## Commit 05e8f12, the netlist of make release

`make full` inside `make release` on commit 05e8f12 (the dropped-commit fix) wrote this table with the
same script and rules. Against commit 73961f2 the whole design grew by 76 LUT4 equivalents (64,468 to
64,544) and 28 flip-flops, and the commit unit from 4,489 to 4,565 LUT4 equivalents.

| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents | Estimate LUTs | Estimate RAMs | Against estimate |
|---|---|---|---|---|---|---|---|---|---|
| receivers | 2,861 | 312 | 36 | 4,144 | 12 | 3,701 | 3,000 | 8 | +23 % |
| dispatcher | 7,349 | 381 | 22 | 5,801 | 33 | 8,243 | 2,500 | 32 | +230 % |
| lane, smallest | 1,399 | 177 | 94 | 976 | 3 | 2,317 | 2,100 | 3 | +10 % |
| lane, largest | 1,493 | 177 | 94 | 980 | 3 | 2,411 | 2,100 | 3 | +15 % |
| 16 lanes | 22,766 | 2,844 | 1,504 | 15,632 | 48 | 37,478 | 33,600 | 48 | +12 % |
| commit unit | 3,417 | 367 | 69 | 4,433 | 16 | 4,565 | 2,800 | 10 | +63 % |
| result packer and return link | 2,649 | 262 | 22 | 2,673 | 6 | 3,305 | 1,800 | 4 | +84 % |
| SDRAM controller and trace capture | 1,625 | 310 | 56 | 1,691 | 12 | 2,581 | 2,600 | 12 | -1 % |
| USB bridge, registers and table loader | 3,467 | 475 | 3 | 3,064 | 5 | 4,435 | 2,400 | 6 | +85 % |
| glue | 188 | 24 | 0 | 435 | 0 | 236 |  |  |  |
| whole design | 44,322 | 4,975 | 1,712 | 37,873 | 132 | 64,544 | 48,700 | 120 | +33 % |

```
unit_size: whole design 44,322 LUT4, 4,975 CCU2C, 1,712 LUT RAM, 64,544 LUT4 equivalents, 37,873 FF, 132 DP16KD
```

## Commit 8f004a7, the netlist of make release

`make full` inside `make release` on commit 8f004a7 (the restart windows and drop reports) wrote this
table with the same script and rules. Against commit 05e8f12 the whole design grew by 584 LUT4
equivalents (64,544 to 65,128), most of it in the result packer and return link (3,305 to 3,569),
which now checks every order entry against the restart serial, and in the sixteen lanes (37,478 to
37,781), which the change did not touch, so the lane figure moves with synthesis from run to run.

| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents | Estimate LUTs | Estimate RAMs | Against estimate |
|---|---|---|---|---|---|---|---|---|---|
| receivers | 2,863 | 312 | 36 | 4,144 | 12 | 3,703 | 3,000 | 8 | +23 % |
| dispatcher | 7,320 | 381 | 22 | 5,802 | 33 | 8,214 | 2,500 | 32 | +229 % |
| lane, smallest | 1,404 | 177 | 94 | 976 | 3 | 2,322 | 2,100 | 3 | +11 % |
| lane, largest | 1,475 | 179 | 94 | 976 | 3 | 2,397 | 2,100 | 3 | +14 % |
| 16 lanes | 23,081 | 2,838 | 1,504 | 15,632 | 48 | 37,781 | 33,600 | 48 | +12 % |
| commit unit | 3,410 | 387 | 69 | 4,437 | 16 | 4,598 | 2,800 | 10 | +64 % |
| result packer and return link | 2,857 | 290 | 22 | 2,694 | 6 | 3,569 | 1,800 | 4 | +98 % |
| SDRAM controller and trace capture | 1,605 | 310 | 56 | 1,665 | 12 | 2,561 | 2,600 | 12 | -2 % |
| USB bridge, registers and table loader | 3,482 | 475 | 3 | 3,068 | 5 | 4,450 | 2,400 | 6 | +85 % |
| glue | 188 | 32 | 0 | 435 | 0 | 252 |  |  |  |
| whole design | 44,806 | 5,025 | 1,712 | 37,877 | 132 | 65,128 | 48,700 | 120 | +34 % |

```
unit_size: whole design 44,806 LUT4, 5,025 CCU2C, 1,712 LUT RAM, 65,128 LUT4 equivalents, 37,877 FF, 132 DP16KD
```

## Commit 5e3978f, the netlist of make release

`make full` inside `make release` on commit 5e3978f (the restart, crossing and start-up fixes) wrote
this table with the same script and rules. Against commit 8f004a7 the whole design is 241 LUT4
equivalents smaller (65,128 to 64,887). The dispatcher lost 53 (8,214 to 8,161), where the first
dropped serial is now a count and no longer a search over the slots, and the sixteen lanes, which
the change did not touch, lost 180, so the lane figure again moves with synthesis.

| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT4 equivalents | Estimate LUTs | Estimate RAMs | Against estimate |
|---|---|---|---|---|---|---|---|---|---|
| receivers | 2,864 | 312 | 36 | 4,148 | 12 | 3,704 | 3,000 | 8 | +23 % |
| dispatcher | 7,273 | 378 | 22 | 5,808 | 33 | 8,161 | 2,500 | 32 | +226 % |
| lane, smallest | 1,398 | 179 | 94 | 976 | 3 | 2,320 | 2,100 | 3 | +10 % |
| lane, largest | 1,485 | 179 | 94 | 980 | 3 | 2,407 | 2,100 | 3 | +15 % |
| 16 lanes | 22,897 | 2,840 | 1,504 | 15,632 | 48 | 37,601 | 33,600 | 48 | +12 % |
| commit unit | 3,415 | 387 | 69 | 4,437 | 16 | 4,603 | 2,800 | 10 | +64 % |
| result packer and return link | 2,864 | 298 | 22 | 2,678 | 6 | 3,592 | 1,800 | 4 | +100 % |
| SDRAM controller and trace capture | 1,631 | 310 | 56 | 1,690 | 12 | 2,587 | 2,600 | 12 | -0 % |
| USB bridge, registers and table loader | 3,424 | 475 | 3 | 3,044 | 5 | 4,392 | 2,400 | 6 | +83 % |
| glue | 199 | 24 | 0 | 476 | 0 | 247 |  |  |  |
| whole design | 44,567 | 5,024 | 1,712 | 37,913 | 132 | 64,887 | 48,700 | 120 | +33 % |

```
unit_size: whole design 44,567 LUT4, 5,024 CCU2C, 1,712 LUT RAM, 64,887 LUT4 equivalents, 37,913 FF, 132 DP16KD
```
