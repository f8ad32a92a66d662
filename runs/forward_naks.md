# Forward-link NAKs of the unpaced frames

The unpaced 4:2:2 frame (`rate_25_720p_unpaced_422`) had passed with every result matched, but its
partner counted 84 NAKs and 350 resends on the forward link, against 18 and 84 in 4:2:0 and 2 and 4
in the paced runs (`runs/release_speed_422.md`). The cause was traced on commit 2aae49c, with the
RTL unchanged, in the word-level model of `tb/release`.

The receiver counters were read through the host at the end of the run (`+link_counters`, passed
with `run_release.py --plusarg +link_counters`), and they agree with a per-decision monitor that was
added to a copy of `release_tb.v` for this run and is not kept in the repository:

| Counter | 4:2:2 left | 4:2:2 right | 4:2:0 left | 4:2:0 right |
|---|---|---|---|---|
| accepted | 48,724 | 48,478 | 48,724 | 48,478 |
| CRC, framing | 0 | 0 | 0 | 0 |
| sequence (dropped while a NAK was pending) | 132 | 134 | 28 | 38 |
| slot window | 1 | 4 | 4 | 4 |
| FIFO full | 42 | 37 | 5 | 5 |
| NAKs sent | 43 | 41 | 9 | 9 |

The resends are the NAKed records and those dropped behind them, 84 + 266 = 350 in 4:2:2 and 18 + 66
= 84 in 4:2:0. One window rejection per side is the first candidate after the restart that sets the
format, which arrives before the window opens, as the interface reference specifies. These are the 2
NAKs of the paced runs. The other window rejections are a fifth macroblock that the partner began
while stop stayed low. Every FIFO-full rejection was within the window, spread over the frame from
macroblock 25 on.

## Cause

The dispatcher drains the receiver FIFOs more slowly than an unpaced partner fills them. With both
sides streaming, a side took 37.8 core clocks per 4:2:2 record: 27.9 taking entries, 4.5 waiting
for a turn of port A and 5.3 at the record end, where the next record waits until the last rows of
the current one are written. The framed link delivers one record per side every 35.4 clocks (32.7
in 4:2:0, where the drain takes 35.0). Over the frame the drain moved 12.6 coefficients per clock,
against the 14 that the specification had derived from port A alone, and at 75 % of slot claims
both FIFOs held more than one record. A slot counts as in use from the dispatcher's first write, so
stop lags the link by that backlog, and a 512-entry FIFO holds only 1.35 average 4:2:2 macroblocks
of one side (1.46 in 4:2:0). The heavier side then fails the room check.

Two runs on the same model and case separate the cause:

| Run | NAKs, resends | FIFO full | Beyond window | Core clocks per macroblock |
|---|---|---|---|---|
| unpaced, nominal link | 84, 350 | 79 | 3 | 528.9 |
| unpaced, link 15 % slow (`+left_ppm=-150000 +right_ppm=-150000`) | 2, 4 | 0 | 0 | 614.1 |
| paced at 560 clocks (`+pace_ns=11200`) | 2, 4 | 0 | 0 | 560.1 |

The receiver and the partner follow the interface reference. Every rejection is a row of the
acceptance table and nothing is lost. The specification's Rates paragraph, its Link behaviour row
for a full receiver FIFO and the interface reference's Stop section assumed a drain that keeps up
with the link, and they now give the measured drain. No requirement is missed: the paced frames have
only the 2 opening NAKs and never raise stop, and the unpaced pace is 76 % of the 694.4 clocks
allowed.

## Not done

The record end of `dispatch_side.v` could start the next record once the last word of the current
one is staged, which would take about 5 clocks per record off the drain. It was neither written nor
run. The paced 694.4-clock frame was not rerun with the counters, and no check of the counters is
part of the full-length targets.
