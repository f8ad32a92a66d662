# Top-level full set on the 4:2:2 RTL

`make -C tb/top full JOBS=6` on commit 0808b98, the last RTL commit of the 4:2:2 function, ran all
48 cases of the `full` set against the model, 15 of them in 4:2:2 or across a format change
(`chroma422`, `chroma422_errors`, `skew_drift_422`, `reload_422`, the six `reset_*_422` cases,
`format_alternate`, `format_held`, `format_refused`, `format_mismatch` and `format_mismatch_420`).
The machine ran place and route and other simulations beside it, so the wall times are longer than
on an idle machine.

```
48 passed, 0 failed
```

The first run of the whole set on the 4:2:2 RTL, before commit e1fa65d, had failed two cases,
`ignore_stop` (a table loader burst split by a record that arrived before run) and
`reset_sdram_422` (a testbench fault). Both are fixed and recorded in the design review (findings
25 and 26). A run on commit e1fa65d, one RTL commit earlier, had passed 42 cases, with none failed,
when it was stopped to make room for this one.

| Case | Wall time | Ended at | Results |
|---|---|---|---|
| `board_reset` | 401.9 s | 3439.4 us | 12 of 18 results, 1 restarts |
| `chroma422` | 355.8 s | 1800.5 us | 6 of 6 results, 0 restarts |
| `chroma422_errors` | 298.1 s | 1862.5 us | 6 of 6 results, 0 restarts |
| `crc_errors` | 379.0 s | 1914.2 us | 12 of 12 results, 0 restarts |
| `format_alternate` | 280.8 s | 1948.9 us | 9 of 9 results, 2 restarts |
| `format_held` | 388.8 s | 2132.6 us | 6 of 6 results, 1 restarts |
| `format_mismatch` | 305.6 s | 1800.5 us | 4 of 6 results, 0 restarts |
| `format_mismatch_420` | 259.0 s | 1778.6 us | 4 of 6 results, 0 restarts |
| `format_refused` | 274.1 s | 1801.8 us | 6 of 6 results, 0 restarts |
| `frame_6x3` | 297.3 s | 2805.0 us | 36 of 36 results, 0 restarts |
| `ignore_stop` | 390.7 s | 2286.1 us | 18 of 18 results, 0 restarts |
| `link_restart` | 246.0 s | 1993.1 us | 12 of 18 results, 1 restarts |
| `link_up` | 15.8 s | 116.8 us | 0 of 1 results, 0 restarts |
| `lost_ack` | 273.8 s | 1783.7 us | 6 of 6 results, 0 restarts |
| `lost_nak` | 252.6 s | 1846.2 us | 6 of 6 results, 0 restarts |
| `marker_after_restart` | 183.9 s | 1993.1 us | 12 of 18 results, 1 restarts |
| `partner_restart` | 252.2 s | 1975.6 us | 10 of 18 results, 1 restarts |
| `rate_25` | 414.1 s | 3674.1 us | 80 of 80 results, 0 restarts |
| `registers` | 505.1 s | 4559.3 us | 0 of 1 results, 0 restarts |
| `reload` | 262.0 s | 2137.0 us | 11 of 18 results, 1 restarts |
| `reload_422` | 174.0 s | 1734.0 us | 1 of 9 results, 1 restarts |
| `reload_mid_frame` | 285.5 s | 2122.9 us | 12 of 18 results, 1 restarts |
| `replay_named_candidate` | 506.7 s | 1784.6 us | 6 of 6 results, 0 restarts |
| `replay_slice_start` | 310.3 s | 2234.9 us | 18 of 18 results, 0 restarts |
| `reset_core` | 318.6 s | 3457.5 us | 12 of 18 results, 1 restarts |
| `reset_core_422` | 436.9 s | 3300.1 us | 4 of 9 results, 1 restarts |
| `reset_rx_left` | 191.5 s | 2050.6 us | 12 of 18 results, 1 restarts |
| `reset_rx_left_422` | 281.5 s | 1916.1 us | 4 of 9 results, 1 restarts |
| `reset_rx_right` | 196.4 s | 2058.1 us | 12 of 18 results, 1 restarts |
| `reset_rx_right_422` | 294.5 s | 1916.1 us | 4 of 9 results, 1 restarts |
| `reset_sdram` | 503.8 s | 1908.9 us | 12 of 12 results, 0 restarts |
| `reset_sdram_422` | 289.2 s | 1800.7 us | 6 of 6 results, 0 restarts |
| `reset_tx` | 176.0 s | 1935.3 us | 12 of 18 results, 1 restarts |
| `reset_tx_422` | 253.3 s | 1790.9 us | 3 of 9 results, 1 restarts |
| `reset_usb` | 479.7 s | 1909.4 us | 12 of 12 results, 0 restarts |
| `reset_usb_422` | 375.3 s | 1801.8 us | 6 of 6 results, 0 restarts |
| `restart_before_candidates` | 349.4 s | 3413.6 us | 10 of 18 results, 1 restarts |
| `restart_continue_frame` | 349.5 s | 3510.5 us | 10 of 18 results, 1 restarts |
| `restart_lost_confirmation` | 345.0 s | 3461.3 us | 12 of 18 results, 1 restarts |
| `retrain_right` | 341.8 s | 2341.4 us | 18 of 18 results, 0 restarts |
| `return_errors` | 509.0 s | 1962.7 us | 12 of 12 results, 0 restarts |
| `serial_break` | 188.4 s | 1972.5 us | 10 of 18 results, 1 restarts |
| `short_errors` | 393.0 s | 1798.7 us | 6 of 6 results, 0 restarts |
| `skew_drift` | 483.0 s | 1780.7 us | 6 of 6 results, 0 restarts |
| `skew_drift_422` | 228.5 s | 1734.7 us | 3 of 3 results, 0 restarts |
| `smoke` | 202.7 s | 1671.3 us | 1 of 1 results, 0 restarts |
| `stall_right` | 385.0 s | 2332.5 us | 18 of 18 results, 0 restarts |
| `stop_pause` | 321.8 s | 1845.1 us | 6 of 6 results, 0 restarts |

## Four-state run

`make -C tb/top fourstate` on commit ba64786 (RTL of 0808b98) ran the `smoke` case in Icarus
Verilog, with every control output checked for an unknown value from 5 µs after reset:

```
PASS  smoke                      827.3 s  at 1671.7 us (1 of 1 results, 0 restarts)
1 passed, 0 failed
```

The case is a 4:2:0 one; no four-state case runs in 4:2:2.
