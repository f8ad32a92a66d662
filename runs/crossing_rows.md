# Every crossing hop held to its own row

Before this change a row of the clock crossing list without a bound also took every other hop of its
module between its two domains, so those hops were held to no bound. On the release run of commit
ad7472e the trace FIFO read pointer (sdram to core) was taken only by the row of the sdram domain
reset, which had none, and the acknowledges of the two trace handshakes had no row of their own.

The list now has an Endpoint column that names the synchronizer instances of each row, every row has
a bound (one destination period for toggles, levels, quasi-static settings and reset
synchronizers), and the check matches each hop to exactly one row. The rows that mixed two
directions were split. `make full` counts a seed as meeting only when its crossings are within their
bounds, and `make release` checks every seed that meets every clock.

The new check was run on the four routed reports of the release run of commit ad7472e (its netlist
is unchanged by this commit):

```
python3 scripts/check_crossings.py --report <build>/top/seed<N>/report.json --netlist <build>/top/galliard_top.json
```

| Seed | Hops | Errors | Worst hop (start sequence to the gearbox input cells, 20 ns bound) | Worst hop on an 8.33 ns period bound |
|---|---|---|---|---|
| 1 | 745 | 0 | 7.53 ns | 6.17 ns (board reset) |
| 2 | 745 | 0 | 7.24 ns | 6.82 ns (flush) |
| 3 | 745 | 0 | 7.34 ns | 6.21 ns (flush) |
| 4 | 745 | 0 | 7.78 ns | 5.34 ns (flush) |

The flush of the crossing FIFOs and the board reset are the closest to the new period bounds, at
up to 6.82 ns against 8.33 ns in the rx and tx domains.

With the bound of the retrain and training-failure toggles, a row that had none before, planted at
1 ns, seed 2 gives four errors and exit status 1:

```
check_crossings: rx_left -> core left_receiver.failure_toggle -> left_receiver.toggle_crossing.chain_TRELLIS_FF_Q: 1.84 ns over the bound of 1 ns (retrain and training-failure toggles)
check_crossings: 745 crossing hops, 4 errors
```

`tests/flow/test_check_crossings.py` (in `make test-flow`) keeps these cases on a small netlist: a
hop held to its own row rather than the tightest, a hop over its bound, a planted bound on a period
row, a row without a bound, a hop whose endpoint no row names, a hop outside the list and a report
without net timings.
