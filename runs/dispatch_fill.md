# Dispatcher fill

The hierarchical pass of the whole design put the dispatcher and macroblock buffer at 7,855 LUT4,
337 carry cells, 68 LUT RAMs and 5,761 flip-flops (`runs/top_integration.md`), against an estimate of
2,500 LUTs. This record attributes that logic to the parts of the unit, and gives the changes that
took it down to 8,104 LUT4 equivalents with the same function.

## Method

The unit is synthesized alone with the hierarchy kept, and `tb/dispatch/fill.py` reads the netlist.
Every flip-flop and LUT RAM belongs to the part of the register it drives. Every LUT4 and carry cell
is traced forward through logic to the flip-flops, memories, submodule inputs and output ports it
feeds, and is shared equally among their parts. LUT4 counts are the LUT4 equivalents that nextpnr
reports, with two per carry cell and six per 16 x 4 LUT RAM (four RAM and two RAMW LUTs), so each
module total equals its synthesized cells exactly.

```
git archive 3d2ddc0 rtl/dispatch | tar -x -C before                      # before
make -C tb/dispatch fill BUILD=build/fill_before RTL_DIR=before/rtl/dispatch \
  ORDER=before/rtl/dispatch/dispatch_order.v
make -C tb/dispatch fill BUILD=build/fill_after                          # after, working tree
python3 tb/dispatch/fill.py build/fill_before/fill/dispatcher.json build/fill_after/fill/dispatcher.json
```

Before is `rtl/dispatch` of commit 3d2ddc0. After is the working tree of this change on top of it.
The memory wrappers are the ECP5 ones of the same working tree for both.

| Netlist | LUT4 | CCU2C | DPR16X4 | LUT4 equivalents | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| before (3d2ddc0) | 7,891 | 353 | 68 | 9,005 | 5,761 | 32 |
| after | 7,218 | 359 | 28 | 8,104 | 5,828 | 33 |

## Attribution

| Part | LUT4 before | Flip-flops before | LUT4 after | Flip-flops after |
|---|---|---|---|---|
| buffer: 16 x 16 rotation to the lanes | 1,026 | 514 | 1,026 | 514 |
| buffer: registers after port B | 0 | 256 | 0 | 256 |
| buffer: commit read data | 0 | 258 | 0 | 258 |
| buffer: bank address chain | 0 | 176 | 0 | 176 |
| buffer: port A address and enables | 13 | 0 | 13 | 0 |
| two sides, each: row halves and 9 to 16 coefficient rotation | 826 | 512 | 843 | 512 |
| two sides, each: row half select | 256 | 0 | 256 | 0 |
| two sides, each: coded block mask | 263 | 23 | 192 | 36 |
| two sides, each: data stage, row output and handshakes | 186 | 193 | 203 | 214 |
| two sides, each: header stage, stage register, record end | 64 | 212 | 82 | 218 |
| lane readers: generation loading and busy | 255 | 196 | 253 | 196 |
| lane readers: lane read queues and bank turn | 249 | 176 | 248 | 176 |
| lane readers: slot reading and starting flags | 241 | 0 | 239 | 0 |
| lane readers: bank 0 row select | 167 | 0 | 167 | 0 |
| lane readers: credit against the lane FIFO | 124 | 240 | 124 | 240 |
| lane readers: start registers | 66 | 688 | 65 | 688 |
| lane readers: lane choice, dispatch event, coefficient registers | 31 | 300 | 27 | 300 |
| link order: head decision | 367 | 131 | 455 | 132 |
| link order: window, anchor, restart drops, stop | 234 | 50 | 222 | 49 |
| slot control: candidate arrival, accepted and taken bits | 739 | 312 | 282 | 208 |
| slot control: scheduler and offer | 460 | 50 | 334 | 50 |
| slot control: named candidates | 295 | 104 | 203 | 197 |
| slot control: block mask memory | 294 | 7 | 36 | 0 |
| slot control: slot state, release and drops | 286 | 169 | 281 | 170 |
| slot control: row write select | 273 | 1 | 273 | 1 |
| slot control: chosen modes and frame LUT RAM | 246 | 8 | 247 | 8 |
| slot control: commit request | 185 | 147 | 190 | 147 |
| slot control: slice request, announcement, broadcast interlock | 214 | 94 | 219 | 98 |
| slot control: submodule inputs, commit clock, rotation phase | 49 | 4 | 49 | 4 |
| dispatcher | 9,005 | 5,761 | 8,104 | 5,828 |

Each LUT4 shared by several parts is split among them, and the rows are rounded, so they add up to
the totals within a few LUT4s. The coefficient path takes 3,510 of the 8,104 LUT4 equivalents: the
three rotations with the write enables of the row halves (2,712), the row half and side selects
(785) and the port A address. Its
registers after port B, the commit read data and the per-lane coefficient registers are 770
flip-flops and no logic. The lane readers take 1,124, most of it state that every lane needs in the
same clock.

## Changes

| Step (working tree, in order) | LUT4 equivalents | Flip-flops | DP16KD |
|---|---|---|---|
| 3d2ddc0 | 9,005 | 5,761 | 32 |
| reset removed from datapath registers | 8,951 | 5,765 | 32 |
| block masks in block RAM, chosen-modes decode in four steps | 8,523 | 5,851 | 33 |
| accepted bits replaced by a compare with the records in flight | 8,463 | 5,747 | 33 |
| candidate bits coded per slot | 8,196 | 5,747 | 33 |
| coded block mask with a one-hot block register, named left alone at a claim | 8,097 | 5,773 | 33 |
| staged row span and mask one clock behind the stage (timing) | 8,101 | 5,805 | 33 |
| row base address and block size class registered with the record (timing) | 8,113 | 5,827 | 33 |
| commit clock registered, an offer loaded only while none waits (timing) | 8,104 | 5,828 | 33 |

The second row also contains the fixes of the restart corner and of records held while run is 0
(`runs/dispatch_ooc.md`), among them the four `generation_passed` flip-flops.

**Block masks.** The 128 x 18 mask store (one mask per candidate of each slot) was 40 LUT RAMs with
their write decode (294 LUT4 equivalents) and an 8:1 read multiplexer (about 108). It is now one
DP16KD in its 512 x 36 mode through `ram_simple_dual_port`. It is read in the clock that loads the
offer, so its output is ready when the offer is valid, and it holds while the offer waits. The arrival bit is set with the write, so a read never meets
the write of its own row.

**Chosen-modes decode.** The candidates named by a chosen-modes record were decoded in one clock
from 16 mode nibbles (144 compares). The decode now takes four clocks, four blocks a clock, from a
latched copy of the record. A second chosen-modes record waits in its side meanwhile, and the commit
of the slot waits for the decode, which takes four of a macroblock's 694 clocks.

**Accepted bits.** 104 bits per candidate and slot only detected a record that was taken before. A
candidate record that was taken is either written, with its arrival bit set, or in the data stage of
a side, or accepted and waiting for that data stage, so `dispatch_order` now compares the record
with those four. The first copy still wins. The new unit case `repeats` sends every fifth candidate
a second time on the other side and counts one discard per copy; it passes on 3d2ddc0 and fails when
the compare is left out (143 and 158 discards of 216 on seeds 23 and 24).

**Candidate bits.** The arrival and taken bits were written through a variable index into an array
of four, which synthesized to 2.6 LUT4 per bit. Written per slot, with the claim as the clear and one
decoded bit as the set, they take 1.4.

**Coded block mask.** The mask bits compared their index with the block number and the next two,
three 5-bit compares per bit. A one-hot block register is shifted by 0, 1 or 2 instead, and the sizes
of the next two blocks need only its bit 0, because only the first block of a 16x16 candidate and the
two DC blocks of a chroma candidate differ in size from the rest of their candidate.

**Reset.** Slot fields, candidate bits, request fields, offer and pick fields, header and frame
registers, the per-lane start registers and read heads, and the side's header, stage and record-end
fields lost their reset. Every one of them is loaded before the valid bit, state or pointer that
qualifies it is set. Valid bits, states, pointers and counters keep theirs. The four-state run
(`reset_check`, Icarus) shows no unknown control output after reset, and the Verilator runs start
from random register values (`--x-initial unique`).

## Parts left as they are

Without wide LUTs a 2:1 multiplexer costs one LUT4 per bit, so rotating sixteen 16-bit values by a
4-bit amount costs 4 x 256 = 1,024 LUT4. The lanes read one coefficient each per clock from the bank
that the phase gives them, so the 16 x 16 rotation behind port B is needed in every clock. Each side
turns 9-coefficient FIFO words into bank order in the same way, in about 840 LUT4 with the write
enables of its row halves (below 1,024, because seven of its sixteen inputs are zero). One rotation
shared by both sides would place 9 coefficients per clock, 450 million per second, below the 479
million per second of the 4:2:2 release, so it is not shared.

The two row halves of each side are flip-flops (512 per side), followed by a 256-bit half select
per side and a 256-bit side select. A LUT RAM of two rows per side would cost 64 LUT RAMs, 384 LUT4
equivalents per side, against the 256 of the half select it would replace, and the flip-flops are
plentiful (41 % of the device in the full design). The chosen modes and frame numbers of the four
slots stay in 28 LUT RAMs, because four entries are a register file that a chip builds in flops, and
moving them to block RAM would take three or four DP16KD to save about 170 LUT4.

The bank 0 row select (a 16:1 multiplexer of 11 bits, 167 LUT4) could become a 16-entry LUT RAM,
since only one lane passes bank 15 in a clock. A lane that starts from idle can change its row in
the same clock, though, so the table would need a second write port or a one-clock hold on such
starts. It was not changed.

## Not checked

The whole design was not synthesized again, so the new figure in the full design is not known. The
hierarchical pass of the whole design and the out-of-context netlist differ slightly (7,855 against
7,891 LUT4 before), probably because the ports of the unit are open out of context. The unit moves from 32 to
33 DP16KD, which takes the design from 121 to 122 block RAMs of 208.
