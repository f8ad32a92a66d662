# Twelfth full-size run: interface fixes, not adopted

Reading the RTL against the interface reference found behaviours that a user would not expect
(README, known issue 19). Four of them were changed in a worktree of commit 332e0a0, whose RTL is
that of the release commit ad7472e, to see whether they could go into the first release:

| Change | Where |
|---|---|
| an applied NAK restarts the replay timer, as the partner's timer does | `rtl/tx/return_link.v` |
| each side's state taken into the core only after two equal synchronized samples, so `STATUS` never shows a state the side never had | `rtl/host/register_block.v` |
| a digest refused by the trace merge counted and flagged like a refused result, the merge and tap drops summed into one counter event per clock | `rtl/core/trace_merge.v`, `rtl/galliard_top.v` |
| the SDRAM controller's ready crossing as a level beside the sdram domain reset, so `STATUS` SDRAM ready stays 1 through that reset | `rtl/trace/trace_capture.v` |

With the two unit cases that checked the old behaviour changed to the new one (each failed on the
old RTL), `tb/tx` ended with `687 passed, 0 failed`, `tb/trace` with `62 passed, 0 failed`,
`tb/host` with `16 passed, 0 failed`, the top-level `ci` set with `15 passed, 0 failed` and the
four-state run with `1 passed, 0 failed`. `make full` then gave:

```
full_pnr: 1 of 4 seeds meet every clock, committed seed 2: missed
```

| Clock (MHz), changed RTL (release RTL) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 53.88 (54.37) | **48.29** (52.21) | 55.31 (**48.32**) | 50.57 (53.84) |
| rx_left | 122.79 (**118.46**) | 130.19 (121.08) | 128.72 (126.34) | **115.11** (124.55) |
| rx_right | 123.09 (130.68) | 128.70 (141.86) | 151.15 (130.92) | **112.54** (131.37) |
| tx | **114.86** (135.46) | 125.36 (130.41) | 130.34 (130.33) | 127.32 (123.95) |
| sdram | 130.16 (110.13) | 131.65 (118.02) | 130.65 (107.86) | 100.18 (131.27) |
| usb | 88.82 (93.84) | 90.97 (88.40) | 77.63 (86.10) | 86.87 (89.11) |

The design grew by 9 LUT4 to 63,176, and no seed reported a hold violation. The worst paths of the
misses are the ones seen before on other seeds, not the changed logic:

- seed 2, core, 20.71 ns with 17.46 ns of routing: lane 7's reset branch flop at (61,29) through
  the lane's level sums into the packer's block selection, with hops of 6.34 and 6.74 ns, the same
  kind of path as seed 3's miss in the release run;
- seed 4, rx_left, 8.69 ns: the framer's header register at (13,67) to the sequence compare at
  (62,66), a 4.70 ns hop, the path of seed 1's miss in the release run;
- seed 4, rx_right, 8.89 ns with 7.80 ns of routing: the arrival word into the idle compare, 5.32 ns
  over two tiles of a congested right edge;
- seed 1, tx, 8.71 ns: the replay timer's increment and compare with the time-out setting, two carry
  chains at the right edge with a 3.78 ns hop between them. The NAK term joins after the compare, in
  the one LUT that was already there, and the return link alone synthesizes to the same 823 LUT4,
  147 CCU2C and 772 flip-flops with or without it. Timed alone at 160 MHz, the return path reached
  150.2, 174.0 and 160.5 MHz against 177.5, 174.8 and 175.7 MHz before, on three seeds, with the
  loader start into the result FIFO fetch as the new worst path.

A nine-LUT change moved every seed's placement, and the committed seed lost the core clock on a path
that the change does not touch. The changes were therefore not committed, and the first release
keeps the RTL of commit ad7472e, on which `make release` met every bar. They wait for the next RTL
change, which needs its own closure, with the lane reset branch into the level sums and the
receivers' header-to-compare path as the first things to fix.

![placed cells per tile, twelfth run, seed 2](pictures/full_size_12_seed2.png)

Not run on the changed RTL: the rest of `make ci` (mutants, the other unit testbenches, the model),
the netlist smoke test, `make model` and `make release`. The checks of the state sampling and the
merge drop count were made in scratch testbenches only, which are not in the repository.
