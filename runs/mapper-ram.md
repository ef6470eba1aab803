# Mapper memories: position copy and packer bank

Each mapper took 19 DP16KD against a die share of 14. We moved the read
position copy for the timestamper into distributed RAM and replaced the even
and odd packer banks by one bank behind a write queue of 64 words
(`doc/spec.rst`, Memories). The mapper now takes 16 DP16KD, so four mappers
make the die 183 against 176. The third change that the specification had
named, the partly sent word kept in the position word with the ring in two
banks, was not built. Writing its structure out showed a visit that needs
three ring words (Cost against the budget), so the target of 14 is not met.

The base is a0cdf57. Every figure below is on the working tree of a0cdf57
plus this change, at the step named in its table, with no uncommitted unit
files. The steps were merged into this repository as one commit, 0e9cf0a,
which applies the change up to 725e18a, so the step hashes of this record are not
in its history:

| Commit | Change |
|---|---|
| 0253346 | specification |
| e4b80e5 | read position copy in distributed RAM |
| dc4327c | one packer bank behind a write queue |
| b46c42d | commit writes gated with the hold (known issue 5) |
| 61cc461 | queue write count on the queue's reset, test hold_drain (after the review) |

## Design

The position copy keeps its registered read, so the timestamper still gets
`R_s` one cycle after its address. Only the memory attribute changed.

The packer writes the one or two words that a push completes into a FIFO of
64 places in two halves of even and odd places, one cycle after the push.
The drain writes the oldest word into the bank (512 x 64 bits, both buffers)
in every cycle in which the queue holds one. It keeps its own buffer and word
number, and after a start it keeps the buffer of the frame before until that
frame's last word has left. The region's ready flag and word count are still
set at the finish. The bank read needs no bank select any more, so the
framer's read path lost a 2:1 select of 64 bits.

The queue is reset only while the hold and the read reset are both
asserted. A core reset raises the hold at once and the read reset after the
frame in flight has been read, so the drain finishes the last words of that
frame. A tx reset raises the read reset alone and drops no word of the frame
being packed.

In the worst case (the first services idle, one push that completes no
word, the rest at 15 bytes, a share of 132 words) 63 words wait, and the
drain ends 203 cycles after the tick, 3 cycles into the next frame. The
framer reads word w of that region 220 + w cycles after the tick at the
earliest. The unit testbench's load was lighter before the test hold_drain.
With a scratch copy that printed the packer's state at every start, the
largest backlog was 5 words, the last push came
137 cycles after the start (138 after the tick) and the last bank write 145
cycles after the start.

## Area

Synthesis of the mapper alone, flattened, counted with
`scripts/area_by_unit.py` (LUT positions are LUT4 + 2 x CCU2C + 6 x
TRELLIS_DPR16X4):

```
yosys -q -p "read_slang <mapper rtl files> --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json justification_mapper.json; stat"
python3 scripts/area_by_unit.py justification_mapper.json --top justification_mapper --depth 2
```

| Netlist | LUT positions | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| a0cdf57 | 8,945 | 5,839 | 665 | 296 | 4,961 | 19 |
| position copy, e4b80e5 | 9,493 | 6,003 | 665 | 360 | 4,991 | 18 |
| packer bank, dc4327c | 10,016 | 6,120 | 676 | 424 | 4,945 | 16 |
| 61cc461 | 10,004 | 6,108 | 676 | 424 | 4,945 | 16 |

The same with the yosys command of `tb/unit/justification_mapper/ooc.sh`
(without `-nowidelut`), which the earlier records use:

| Netlist | LUT positions | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| a0cdf57 | 9,134 | 6,028 | 665 | 296 | 4,961 | 19 |
| dc4327c | 10,087 | 6,191 | 676 | 424 | 4,945 | 16 |
| 61cc461 | 10,204 | 6,308 | 676 | 424 | 4,945 | 16 |

Per instance (`-nowidelut`, depth 2), the back went from 3,688 to 4,232 LUT
positions and the packer from 1,036 to 1,556. The fetch and the front did
not change. The position copy costs 548 positions (64 cells and the 8:1
read select of 32 bits) and the packer queue 523 (64 cells and the 4:1 read
select of 64 bits, net of the bank select). Both are above the 380 each that
the specification had estimated, which left out the read selects.

## Two tables in distributed RAM, measured and not taken

To give the cost of the plain route to 14 DP16KD, a scratch copy of
61cc461 put the command table (`mapper_back.sv`, `cmd_mem`) and the pending
sums (`mapper_front.sv`, `psum_mem`) into distributed RAM with the
`ram_style` attribute, synthesized as in Area (`-nowidelut`):

| Netlist | back | front | total | DP16KD |
|---|---:|---:|---:|---:|
| 61cc461 | 4,213 | 1,099 | 10,004 | 16 |
| scratch, both tables distributed | 4,621 | 1,707 | 11,007 | 14 |

The scratch copy was only synthesized, not simulated or placed.

## Die synthesis

`make synth` (the yosys command of the Makefile, `-nowidelut`) on b46c42d,
counted with `python3 scripts/area_by_unit.py build/flow/synth/converter_top.json --depth 2`:

| Instance | LUT positions | DP16KD |
|---|---:|---:|
| four mappers | 38,968 | 64 |
| four timestampers | 10,613 | 16 |
| four loop engines | 9,589 | 20 |
| store | 1,375 | 64 |
| total | 75,675 | 183 |

`runs/pnr-reset-leaves.md` gives 34,520 positions and 76 DP16KD for the
four mappers and 69,666 and 195 for the die on 294c2c3. The other units
differ from that record as well (timestampers 10,607, loop engines 9,000
there), so only the mappers' share of the difference is this change's. The
netlist was not packed or placed.

## Timing out of context

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json justification_mapper.json --pre-pack tb/unit/justification_mapper/ooc_clocks.py \
  --seed <n> --log nextpnr_seed<n>.log
```

`ooc_clocks.py` sets core_clk to 133 MHz and loop_clk to 107 MHz. Each pair
of seeds ran side by side on one netlist.

| Netlist | Seed | loop_clk, MHz | core_clk, MHz |
|---|---|---|---|
| base, `ooc.sh` synthesis | 1 | 122.03 | 139.88 |
| base, `ooc.sh` synthesis | 2 | 128.14 | 137.63 |
| dc4327c, `ooc.sh` synthesis | 1 | 125.45 | 138.79 |
| dc4327c, `ooc.sh` synthesis | 2 | 115.07 | 138.54 |
| b46c42d, `ooc.sh` synthesis | 1 | 119.18 | 134.12 |
| b46c42d, `ooc.sh` synthesis | 2 | 115.10 | 138.16 |
| 61cc461, `ooc.sh` synthesis | 1 | 116.95 | 135.28 |
| 61cc461, `ooc.sh` synthesis | 2 | 117.19 | 133.19 |
| base, `-nowidelut` | 1 | 136.87 | 129.03, missed |
| base, `-nowidelut` | 2 | 142.31 | 128.27, missed |
| dc4327c, `-nowidelut` | 1 | 129.35 | 132.94, missed |
| dc4327c, `-nowidelut` | 2 | 133.94 | 130.06, missed |

The base reproduces run 7 of `runs/ooc-justification_mapper.md` exactly
(seed 1 122.03 and 139.88, seed 2 128.14 and 137.63). With the `ooc.sh`
netlist every seed of the change passes both clocks. The margin of core_clk
on seed 2 of 61cc461 is 0.1%, and its path starts at the event queue's read
pointer (`u_back.u_events.rd_ptr`), as in run 7 of the earlier record. From
dc4327c to 61cc461 only the gate of the commit's writes and the reset of
the 2-bit write count changed. The `ooc.sh` netlist grew by 117 positions
and the `-nowidelut` netlist shrank by 12. The `-nowidelut` netlist
misses core_clk on every seed, the base as well. Its limiting paths start in
the back's sweep, which this change did not touch:

```
base seed 2:     Source u_back.v3_room_c_TRELLIS_FF_Q_1.Q
dc4327c seed 1:  Source u_back.v3_room_c_TRELLIS_FF_Q_8.Q  ... Sink u_back.v4_valid_mask_TRELLIS_FF_Q_8.LSR
dc4327c seed 2:  Source u_back.counter_turn_TRELLIS_FF_Q_2.Q
ooc.sh dc4327c seed 1: Source u_back.v3_base_TRELLIS_FF_Q_2.Q
ooc.sh dc4327c seed 2: Source u_back.v4_turn_TRELLIS_FF_Q_1.Q
```

No path of the packer queue or of the position copy is among the critical
paths of these runs. The read of the position copy starts at the
timestamper's address port, which is not timed out of context.

Lines from the seed 2 log of dc4327c (`ooc.sh` synthesis):

```
Info: 	              DP16KD:      16/    208     7%
Info: Max frequency for clock 'loop_clk': 115.07 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'core_clk': 138.54 MHz (PASS at 133.01 MHz)
```

## Tests

After each of the two RTL commits of the change:

```
make -C tb/unit/justification_mapper          # 108 passed, 0 failed
make -C tb/unit/justification_mapper lint     # passed
make lint                                     # passed
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
```

| Case | e4b80e5 | dc4327c |
|---|---|---|
| short | 27/27 | 27/27 |
| r2 | 25/25 | 25/25 |
| r6 | 25/25 | 25/25 |
| r8 | 26/26 | 26/26 |
| c4 | 28/28 | 28/28 |
| resets | 29/29 | 29/29 |
| epochs | 25/25 | 25/25 |
| d1 | 25/25 | 25/25 |

The counts match those of `runs/tb-top-cases.md`. No `mapper_pack` message
appeared in any log.

On b46c42d we also ran admit 26/26, move 28/28, readd 25/25, accept 28/28,
secded 25/25 and clocks 28/28, the counts of the README, and the
four-state run (`make -C tb/top fourstate`: 833077 samples after reset, 0
with X or Z, passed).

The packer has three new simulation checks: a push into a full queue, a
start while words are still entering the queue, and a framer read of a
region word that the drain has not written yet. Each was seen to fail once
in a scratch copy of the RTL under the unit testbench:

| Scratch change | Message |
|---|---|
| drain in one cycle of four | `mapper_pack: write queue overrun` at 103060 ns |
| start also given one cycle after the finish | `mapper_pack: start with words entering the queue` at 97660 ns |
| drain held until 195 cycles after each start, overrun check removed | `mapper_pack: framer read of region word 43 before its write` at 123940 ns |

## Planted faults

`tests/mutants/table.csv` had no row for the mapper's files. We drew six
rows for `rtl/mapper_pack.sv` with the table's fixed seed and the mapper
unit test as their check, and planted them on acbba93:

```
python3 scripts/mutants.py draw rtl/mapper_pack.sv --count 6 --check unit/justification_mapper
taskset -c 0-2 python3 scripts/mutants.py run M042 M043 M044 M045 M046 M047 --workers 1
```

| Id | Line | Fault | Result |
|---|---|---|---|
| M042 | region word compare of the framer read | operands swapped | caught, 8 of 108 failed |
| M043 | check of a start with words entering the queue | condition inverted | caught, the check stops the run |
| M044 | ready flag set at the finish | 1 becomes 0 | caught, 8 of 108 failed |
| M045 | second queue word | written into the first | caught, 8 of 108 failed |
| M046 | JC code shift | bit index moved | caught, 8 of 108 failed |
| M047 | queue half write enable | condition inverted | caught, 8 of 108 failed |

The baseline passed (8.4 s). Three of the six rows fall on the new queue
logic (M043, M045, M047). The draw picks lines of the whole file, so the
drain and its buffer change have no row of their own. No row was drawn for
`rtl/mapper_back.sv`, whose change is a memory attribute and a write gate.
The whole table was not run.

## After the review of the specification

The specification of 0253346 was reviewed, and three faults came back
(review rows M17 to M19 of `doc/design_review.rst`).

The reset rules of the specification contradicted each other (M17). The RTL
already reset the queue's pointers and the drain on the hold and the read
reset together, but the count of words entering the queue took the hold
alone. A hold in the cycle after the finish would have dropped the last
words of a frame that is still sent. The count now takes the queue's
reset, and pushes stop with the hold because the stage valid bits take it.
The specification now lists the packer queue apart from the fetch and
event queue pointers and defines the frame in flight as the last frame
whose finish came before the hold.

The mapper unit testbench has a new test, `hold_drain`. Share 132,
services 68 to 127 near 12.5 bytes per frame, and the hold alone (the read
reset stays low, as at the top level until the frame in flight is read) for
9 cycles from cycle 146 of frame 160, after the finish. The region of frame
161 is then compared word by word with the testbench's reference. The
first-cycle probes of the descriptor and region ports, which expect the
read reset's values, are left out after a hold alone.

| RTL | hold_drain | Whole unit test |
|---|---|---|
| this change | passed, 13 of 13 checks | 121 passed, 0 failed |
| scratch copy with the queue reset by the hold alone | region failed, 29 of 7935 words | 120 passed, 1 failed |

```
hold_drain.region: frame 161 word 69 got ad3f56f41ab8cf6d expected cc6a48e60caac15f
```

The depth premise was wrong when the first push completes no word (M18).
Counting from the push that completes the first word gives 63 words at
most, which a small search over burst patterns with the queue's timing
(idle pushes, one push of 0 to 15 bytes, a second of 0 to 15, then 15
bytes to the 1,056-byte limit) reproduced. 64 places leave one to spare.

The LUT figures of the specification mixed the two syntheses (M19). They
now name the `-nowidelut` steps and the `ooc.sh` totals apart.

The top-level cases were run again on the RTL with the count on the
queue's reset: short 27/27, r2 25/25, r6 25/25, r8 26/26, c4 28/28, resets
29/29, epochs 25/25 and d1 25/25, with no `mapper_pack` message. On 61cc461
`make -C tb/first_cycle` gave rx failed (known issue 4) and core, loop, tx
and ctrl passed, the core run also passed with the default seed and seed 6,
the four-state run passed (833077 samples, 0 with X or Z), and the six
planted faults M042 to M047 were all caught again (M043 moved to the
rewritten line of its check).

## Power-up write of the position table

README known issue 5 was the `mapper_pack` assertion "push of 17 bytes" in
the first-cycle bench with start values other than those of seed 1. We
printed every commit that the back took while its hold was asserted, in a
scratch copy of `mapper_back.sv` under the first-cycle bench with the
default seed:

```
DBG2 g0 t=1747000 write of service 106 during the hold: st=2 b=18
DBG2 g1 t=1747000 write of service 55 during the hold: st=1 b=18
DBG2 g3 t=1747000 write of service 26 during the hold: st=1 b=10
DBG g1 t=177437000 idx=55 count=17 code=0 fresh=1 st_stored=1 st0=3 b_stored=18 ...
```

At the first clock edge after power-up the hold is already asserted, but
`v4_valid` still holds its start value, because the asynchronous reset has
had no edge yet. A start value of 1 wrote the commit's random payload into
the position table. The state and B of a fresh service are configuration
and survive the reset, so service 55 of group 1 read as acquiring with
B = 18, and its first visit after the power-up clear packed B - 1 = 17
bytes. With all-zero start values `v4_valid` starts low, which is why those
runs passed. On the device the flip-flop starts at its reset value, so the
fault is one of simulation start values, but nothing in the RTL ruled it
out. The commit's table writes are now gated with the hold like the
command input, which changes nothing once the reset has had its first edge.

| Run | Before the fix (dc4327c) | After the fix (b46c42d) |
|---|---|---|
| first-cycle core, default seed | assertion at 177477000 ps | passed, 10 checks |
| first-cycle core, seeds 2, 3 and 6 | not run | passed, 10 checks each |
| first-cycle rx, loop, tx, ctrl, default seed | not run | rx failed as in known issue 4, the others passed |
| `make -C tb/first_cycle` (seed 1) | | rx failed (known issue 4), core, loop, tx and ctrl passed |

```
make -C tb/first_cycle
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 [+verilator+seed+<n>] +domain=<domain>
```

After the fix the mapper unit test passed 108 of 108, `make lint` and the
unit lint passed, and the top-level cases gave the same counts as in the
table of Tests (short 27/27, r2 25/25, r6 25/25, r8 26/26, c4 28/28,
resets 29/29, epochs 25/25, d1 25/25), with no `mapper_pack` message.

## Not checked

- The worst-case backlog of the derivation (63 words) was not reached. The
  tests other than hold_drain left at most 5 words waiting in the unit
  testbench, hold_drain about 30 after the finish, and the top-level cases
  were not instrumented. No run made a start while the queue still held
  words of the frame before, so the buffer change of the drain is covered
  by its derivation and by the check, not by a test.
- The full case was not run.
- A hold in the cycle right after the finish, which the moved count
  covers, has no test.
- The first tick after a tx reset can come while the sweep runs. The
  framer then reads the buffer being packed, and with the queue its words
  after the finish can still be waiting. This is now fixed and has the
  unit test early_tick (Early tick after a tx reset, below).
- The die was not synthesized or placed with the smaller mappers.

## Early tick after a tx reset

The base is 2437113. Every figure in this section is on
the working tree of 2437113 plus this change, except the runs marked 2437113.

A tx reset restarts the frame timer, so the first tick after it can come
while the sweep is still packing. The back starts no sweep on that tick,
and the framer reads the buffer that is being packed. Its ready flag was
set at the finish, and the framer then took every region word below the
word count, while up to 63 of them could still wait in the queue. The bank
places of those words held the frame of two ticks before, and those words
went out as valid.

Each buffer now has a drained flag next to its ready flag
(`rtl/mapper_pack.sv`). A start clears it, and after the finish the packer
waits for the frame's last word. The wait ends when the drain writes that
word, or when the queue is idle (no word queued or entering and no bank
write pending), because the last word can leave before the finish when
the last pushes complete no word. A region word is taken only with both
flags set. The drained flag is sampled with the bank read, so a word
written in that cycle is not taken. The JC words and the word count keep
the ready flag alone. In normal operation the drain ends at most 203
cycles after the tick and the first region word is read 220 cycles after
it, so no word sent changes. The flags take the read reset.

The simulation check of a framer read before the drain's write was moved
to `fr_data`. It now fires when a region word is taken as valid while the
drain had not written it at the read, and no longer looks at the flags.
A second check flags a finish while the wait for the frame before is
still open.

The unit testbench has a new test, early_tick. It uses the load of
hold_drain (share 132, services 68 to 127 near 12.5 bytes) and gives the
tick of frame 161 at cycle 50 of frame 160, while the sweep packs frame
161. The frame is read once from cycle 10 as the framer would, and every
word must be its reference or the not-ready value (idle JC, zero payload).
A second read from cycle 200 must match the reference exactly. The
reference sweep of frame 160 runs 145 cycles after its own tick, and the
regions of frames 161 and 162 are left out of the ordinary region check.

```
make -C tb/unit/justification_mapper                    # under taskset -c 0-2
build/justification_mapper/unit/Vjustification_mapper early_tick
make -C tb/unit/justification_mapper lint
make lint
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
```

On 2437113 the test stops at the packer's check:

```
[489660] %Error: mapper_pack.sv:240: Assertion failed in TOP.justification_mapper.u_back.u_pack: mapper_pack: framer read of region word 74 before its write
```

With that check turned into a display in a scratch copy of the 2437113
RTL, the testbench's own check fails:

```
    early_tick.early_tick_region: frame 161 word 77 got e65af8963a23845f expected 56f4a13f1f813193 or not ready
  early_tick: frame 161, first read 0 words as written and 115 as not ready of 136
  early_tick.early_tick_region       FAIL (136 compared, 21 failed)
  early_tick.early_tick_late_region  PASS (136 compared, 0 failed)
```

| Run | 2437113 | with the change |
|---|---|---|
| early_tick, first read | 21 of 136 words wrong (scratch copy without the stop) | passed, 136 words not ready |
| early_tick, second read | passed | passed |
| mapper unit test | stops in early_tick | 136 passed, 0 failed |
| unit lint, `make lint` | passed | passed |
| top short | | 27/27 |
| top resets | | 29/29 |
| top heldhold | | 30/30 |
| top c4 | | 28/28 |
| top r2 | | 25/25 |
| top full | | 26/26 (409 s, 40,680 egress frames compared) |

No `mapper_pack` message appeared in any top-level log. The top-level
cases were not run on 2437113 here.

The new checks were each seen to fail once. The check on `fr_data` fired
in a scratch copy with the drained flag left out of the region word
select (`framer took region word 73 before its write` at 489700 ns in
early_tick). The check of a finish with an open wait fired on the first
version of this change, which ended the wait only on the write of the
last word, in the test basic at 209620 ns.

A scratch copy of the testbench took the early tick's cycle from the
environment and ran early_tick on the changed RTL with the tick at cycles
5, 20, 30, 40, 45, 55, 60, 70, 80, 100, 120, 135, 140, 143 and 146 of
frame 160. The first-read check passed at every cycle, with 0 to 82 words
taken as written. From cycle 70 on, the second read no longer fits in the
shortened frame (`early_tick_reads`, for example 136 and 129 reads at
cycle 70). From cycle 140 on, the sweep has ended at the tick, so the back
starts a sweep that the testbench does not model, and its events,
positions and later regions differ. Both are limits of the testbench, so
the committed test keeps cycle 50 only.

### Timing out of context

`tb/unit/justification_mapper/ooc.sh` (yosys without `-nowidelut`), seeds
1 and 2, 2437113 from a copy of its `rtl` and `tb/unit/justification_mapper`
made with `git archive 2437113`:

| Netlist | Seed | loop_clk, MHz | core_clk, MHz | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---:|---:|---:|
| 2437113 | 1 | 116.95 | 135.28 | 10,702 | 4,945 | 16 |
| 2437113 | 2 | 117.19 | 133.19 | 10,702 | 4,945 | 16 |
| this change | 1 | 122.20 | 136.99 | 10,718 | 4,958 | 16 |
| this change | 2 | 118.61 | 138.73 | 10,718 | 4,958 | 16 |

Both 2437113 seeds reproduce 61cc461 above. Both seeds of the change pass
both clocks. The limiting core_clk paths start in the back's counters
(seed 1, `u_back.counter_turn` to `u_back.counter_mem`) and in the count
crossing (seed 2, `u_counts.rd_bin`), not in the packer. The change adds
13 TRELLIS_FF and 16 TRELLIS_COMB.

### Not checked

- The top-level cases were not instrumented, so it is not known whether
  any of them gives a tick during the sweep.
- After an early tick the back starts no sweep, and the next frame is read
  from the buffer of two frames before, whose ready and drained flags are
  still set. That frame's region, checksum and descriptors are then those
  of the older frame. The test leaves that frame out, and this change does
  not alter it.
- The `-nowidelut` synthesis, the die synthesis and placement were not
  run.
- The four-state run, the first-cycle bench, the planted faults and the
  top-level cases other than the six above were not run.
