# Units out of context for the 4:2:2 release

The 4:2:2 release changed the receiver, the lane, the commit unit and the return path. Each was
placed and routed alone before and after its change, with the scripts of the earlier unit records
(`tb/rx/ooc.sh`, `scripts/lane_ooc.sh`, `tb/commit/ooc.sh`, `tb/tx/ooc.sh`), seeds 1 to 3 side by
side. "Before" is commit c1b33d0 (the first release's RTL), "after" the RTL merged at commit
5d8206e (receiver, lane, commit unit) and ab5ea1e (return path).

## Receiver (rx at 160 MHz, core at 67 MHz)

The receiver alone had met 160 MHz on one seed of three. The arrival word fed the CRC pieces and the
word-type checks from one register, and the training sequencer's history index and training-word
flags fanned out to all twelve pairs. The arrival word now has a copy per use, each in its own
instance so that synthesis cannot merge them (`receiver_copy`), the header's sequence field has a copy
beside the sequence compare, each group of four pairs has its own history counter, and the
training-word flags are registered per pair and combined a clock later.

| Seed | rx before | rx after | core before | core after |
|---|---|---|---|---|
| 1 | 149.59 MHz | 176.06 MHz | 115.82 MHz | 111.15 MHz |
| 2 | 146.63 MHz | 165.70 MHz | 116.95 MHz | 116.88 MHz |
| 3 | 161.97 MHz | 168.24 MHz | 104.59 MHz | 122.71 MHz |

1,860 LUT4 and 1,886 flip-flops before, 1,888 and 2,072 after. Worst paths before (seeds 1 to 3)
and after (seed 1):

```
  6.64    5      5.14  77%  framer.arriving_word (receiver_framer.v:75) -> framer.current_crc (receiver_framer.v:114) DI
  6.82    3      5.74  84%  framer.arriving_word (receiver_framer.v:75) -> framer.current_trailer (receiver_framer.v:114) DI
  6.17    5      4.67  76%  training.pairs[6].history.0.0_RAD -> training.word_training_b (receiver_training.v:112) DI
  5.68    1      5.01  88%  training.phase (receiver_training.v:346) -> training.phase_next... (receiver_training.v:346) DI
```

The header copy for the full design's rx_left path (the framer's header register to the sequence
compare 50 columns away) does not show out of context, so its effect waits for a full-size run.

## Lane (67 MHz aim)

| Seed | Lane before | Lane after | Context port alone |
|---|---|---|---|
| 1 | 92.40 MHz | 98.55 MHz | 155.21 MHz |
| 2 | 93.72 MHz | 95.43 MHz | 161.26 MHz |
| 3 | 97.36 MHz | 92.52 MHz | 159.57 MHz |

The worst path on every seed is still the cost table's block RAM output into the block sums. The
lane's cost_valid output is now its flop alone; the reset term that put a lane's reset branch on
the core clock's worst path at full size is gone.

Size against the frozen baseline (`runs/lane_baseline.md`), measured with `scripts/lane_size.sh`
on commit eee0fd0, whose lane RTL is that of the merge at 5d365b2:

| Figure | Baseline lane | 4:2:2 lane | Baseline 16 lanes | 4:2:2 16 lanes |
|---|---|---|---|---|
| LUT4 cells | 1,395 | 1,497 (+7.3 %) | 21,833 | 22,761 (+4.2 %) |
| LUT4 after packing | 2,311 | 2,415 (+4.5 %) | 36,313 | 37,269 (+2.6 %) |
| LUT RAM | 94 | 94 | 1,504 | 1,504 |
| carry cells | 176 | 177 | 2,728 | 2,742 |
| flip-flops | 982 | 1,000 (+1.8 %) | 14,624 | 14,792 (+1.1 %) |
| block RAMs | 3 | 3 | 48 | 48 |

Every figure is within a tenth of the baseline. A run of the same script in the lane's own work tree
before the merge had given 1,426 LUT4 cells and 2,348 packed LUT4 for the lane alone; that run was
not kept, and the figures above are the ones reproduced from the committed files.

## Commit unit (67 MHz aim)

| Version | LUT4 | Flip-flops | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| first release | 4,472 | 4,351 | 76.77 MHz | 72.83 MHz | 78.72 MHz |
| 4:2:2, no timing change | 4,505 | 4,373 | 71.03 MHz | 70.87 MHz | not run |
| 4:2:2 | 4,538 | 4,430 | 84.65 MHz | 91.58 MHz | 90.03 MHz |

The 4:2:2 change alone lost about 6 MHz on the snapshot lookup (flip-flop to transition-table RAM
address, 10 logic levels). The snapshot and initialization controls of the context stores now come
from flip-flops a clock earlier, so a snapshot takes 43 clocks instead of 42. The worst path is now
inside the engines (seed 1: the chroma scan write pointer to the mask enable).

## Return path (tx at 160 MHz, core at 67 MHz)

| Seed | tx before | tx after | core before | core after |
|---|---|---|---|---|
| 1 | 177.46 MHz | 173.73 MHz | 74.65 MHz | 80.28 MHz |
| 2 | 174.79 MHz | 165.10 MHz | 76.84 MHz | 77.85 MHz |
| 3 | 175.65 MHz | 157.78 MHz | 75.01 MHz | 72.88 MHz |

Seed 1 has 3,273 LUT4 and 2,587 flip-flops, against 3,061 and 2,016 before; the packer's register
stage for the lane cost outputs takes about 570 of the new flip-flops. The replay timer is no longer
the worst tx path on seeds 1 and 3: seed 1 ends at 5.76 ns in the loader's head checks and seed 3 at
6.01 ns from the loader's start to the FIFO read-ahead count, a path of the first release. Seed 3
misses the 160 MHz aim by 1.4 %. The core's worst path now starts at the packer's own stage
register (12.46 ns on seed 1, 8.69 ns of it routing, against 13.40 ns before). The lane-to-packer
path itself does not show out of context, because no lane is in this run.

### Settings compare registered (commit 0808b98)

Seed 3 of the fourteenth full-size run missed tx at 119.13 MHz on the return link's settings
crossing: the compare of the two latest samples of the 25 synchronized settings, six LUTs in a
row, drove the enables of the setting registers (`runs/full_size_14.md`). The compare is now
registered and the settings take the older sample of the agreeing pair a clock later, so a change
of the settings reaches them one tx clock later than before. That is well inside the 4 core clocks
by which the restart of a format change follows its write. `tb/tx/run.sh` gave `1141 passed, 0
failed`, and the return path alone (`tb/tx/ooc.sh`, 3,263 LUT4 and 2,597 flip-flops):

| Seed | tx before | tx after | core before | core after |
|---|---|---|---|---|
| 1 | 173.73 MHz | 169.06 MHz | 80.28 MHz | 78.27 MHz |
| 2 | 165.10 MHz | 172.71 MHz | 77.85 MHz | 77.35 MHz |
| 3 | 157.78 MHz | 161.97 MHz | 72.88 MHz | 81.32 MHz |

Every seed now meets the 160 MHz aim. The worst tx paths are the loader's start and head tag
logic (5.79 to 6.17 ns, about 3.3 ns of it routing).
