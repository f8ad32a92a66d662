# Hold check of the flow

nextpnr 0.11.1 reports hold only when a path fails. It then prints `N Hold/min time violations`
and one `ERROR: Hold/min time violation` block per path, and the run fails unless
`--timing-allow-fail` turns the errors into warnings. A clean log has no hold line at all, and the
`--report` JSON carries no hold figure. The routed timing of a run is therefore judged from its log
too: `scripts/check_timing.py --log` fails on any hold or min-time line, on a missing log, on a log
without `Info: Routing complete.` or without a timing report after it, and on a log that does not
end with `Info: Program finished normally.`

Before a clean log was allowed to count as hold met, small designs with known hold behaviour were
placed and routed for the LFE5U-85F-7 in CABGA554 (`--placer static --router router2`, seed 1):

```
tests/flow/hold.sh <folder>
```

This was run on commit 3d2ddc0 with the working-tree files `tests/flow/*` and
`scripts/check_timing.py` as they are now.

## Cases

| Case | Design | nextpnr | check_timing | Hold by routed delays |
|---|---|---|---|---|
| `fabric_clock` | 256-flop shift register, clock on fabric routing (`--no-promote-globals`) | 6 violations, exit 1 | fails | violated, worst -0.83 ns |
| `global_clock` | the same on a global clock | none, exit 0 | passes | met, no skew modelled |
| `capture_late` | capture flop clocked through four LUTs | none, exit 0 | passes | violated, -1.70 ns |
| `launch_late` | launch flop clocked through four LUTs | 1 violation, exit 1 | fails | met, +4.46 ns |

The last column is worked from the routed arcs that `tests/flow/clock_skew.py` and
`tests/flow/route_delays.py` read from nextpnr after routing, with the minimum clock-to-output of
0.38 ns and the hold time of -0.27 ns that nextpnr prints for the slice flop. A negative hold time
is read in the usual way, so the data may change up to 0.27 ns before the capture edge.

**fabric_clock.** The clock reaches the 256 flops between 3.72 and 7.38 ns after the pin. Flops 161
and 162 are neighbours (tiles (67,48) and (67,49)) whose clock arrivals are 5.296 and 7.375 ns, so
the capture clock is 2.08 ns late against a data path of 0.98 ns. nextpnr reports it:

```
Info: 6 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge clock$TRELLIS_IO_IN':
Info:   clk-skew -2.08 -2.08 Net clock$TRELLIS_IO_IN (67,48) -> (67,49)
Info:   clk-to-q  0.38 -1.70 Source stage_TRELLIS_FF_Q_161.Q
Info:    routing  0.60 -1.10 Net stage[160] (67,48) -> (67,49)
Info:       hold -0.27 -1.37 Source stage_TRELLIS_FF_Q_162.M
```

and `check_timing.py --log` fails with `6 hold/min time violations`. Within one clock net the
skew term has the sign and size of the routed clock arrivals. nextpnr adds the printed hold time to
the path total, so its slack (-1.37 ns) is 0.54 ns below the usual reading of the same figures
(-1.10 + 0.27 = -0.83 ns), which makes its hold check the stricter of the two.

**global_clock.** nextpnr gives the global network zero delay to every clock pin (all 256 arrivals
read 0.000 ns), so hold on a global clock is analyzed without skew. The shortest neighbour data
route is 0.361 ns and no path is reported.

**Clocks through fabric logic.** nextpnr relates two clocks that share one driver through
combinational cells and adds two terms to their paths: the difference of the last clock nets'
routing (launch less capture) and the cell delay of the derived clock (0.83 ns for four LUTs). The
routing ahead of the LUTs is left out and the cell delay is added with the sign of a late launch. In
`capture_late` the capture clock arrives 8.26 ns after the pin (5.153 + 0.985 + 0.187 + 0.741 +
0.362 ns of routing and 0.83 ns of LUTs) and the launch clock at 5.46 ns, so the data arrive 1.97 ns
before the capture edge, and nextpnr reports no violation. In `launch_late` the launch clock is
3.36 ns late, hold is met by 4.46 ns, and nextpnr reports a violation of -4.87 ns.

## What counts as hold met

The check fails on every hold line that nextpnr prints, as `fabric_clock` and `launch_late` show,
and passes a clean routed log. A clean log is taken as hold met for paths within one clock and
between unrelated clocks, with the global networks at zero skew as nextpnr models them. The full
design has no clock derived through fabric logic: every clock comes from the PLL, a CLKDIVF or a
clock pin and is on a global network, and no `clock_gate` is instantiated. A clock gate or divider
in fabric would fall under the `capture_late` case, which nextpnr misses, and needs its own
analysis.

The five routed runs of the full design in `runs/floorplan_trial.md` (with and without regions)
pass the log check with no hold line and fail on setup only, for example:

```
.../plain_seed1/nextpnr.log: routed, no hold/min time violation reported
check_timing: core_clock: 41.29 MHz is below its 50.00 MHz constraint
```

## Not analyzed

The skew of the global clock networks, which nextpnr does not model, and any fast-process corner
(the hold figures are nextpnr's minimum delays of speed grade 7).
