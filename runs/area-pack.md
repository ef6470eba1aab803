# Packer and front: early-tick fault, queue tests and area

We fixed the read of the frame after an early tick (known issue 3 of the README of 5deed58),
added unit tests for the corners of the packer's write queue (known issue
4), and cut LUT positions in `rtl/mapper_pack.sv` and `rtl/mapper_front.sv`.
The mapper falls from 10,071 to 9,914 LUT positions, or 628 on the die for
the four groups. The aim was 700 per mapper, and it is not met. Every
top-level case passes bit-exact against the model, with the counts of the
README.

The base is 5deed58. The steps below were merged into this repository as one
commit together with the back's part of the early-tick fix (below), so
their hashes are not in its history:

| Commit | Change |
|---|---|
| 0be13b6 | frame after an early tick read as not ready, test early_tick_next |
| 6a00fa3 | packer: registered `fr_data`, segment tests from the words left |
| 6583014 | front: one adder per frame sum (measured, then taken back in 09dc97a) |
| 09dc97a | front: both outcomes again, carry-in increments; tests queue_peak and hold_after_finish |
| 5327623 | specification and planted-fault row M042 |

Every figure below names its step.

## Frame after an early tick

After a tx reset the first tick can come while the sweep is still packing.
The back starts no sweep on that tick, so the frame after the early frame
is not packed, and the framer reads it from the buffer of two ticks before.
Its ready and drained flags were still set, so that frame went out with
the region of an older frame.

The buffer follows the frame's parity, so a skipped sweep shows in the
packer as a start into the same buffer as the start before. Such a start
now also clears the ready flag of the other buffer, which is the one the
framer reads in that frame. The start comes one cycle after the tick and
the framer's first read two cycles after it, so every word of the frame
leaves as not ready (idle JC codes, zero bytes). Two skipped ticks in a row
keep the parity and are not detected this way. Only a core reset skips more
than one tick, and its read reset clears the flags anyway.

The new unit test early_tick_next uses the load and the early tick of
early_tick (tick of frame 161 at cycle 50 of frame 160) and reads words 0
to 47 of frame 162 from cycle 150 of that frame, after the next sweep has
started. Each must be the not-ready value. The testbench's own region and
checksum reads of frame 162 are left out, because the checksum comes from
the back (below).

| RTL | early_tick_next.next_region | Whole unit test |
|---|---|---|
| base with the new test | 46 of 48 words failed (words of frame 160) | 148 passed, 1 failed |
| 0be13b6 | passed, 48 words not ready | 149 passed, 0 failed |

```
    early_tick_next.next_region: frame 162 word 4 got bb1d7fe13496f85a expected 0000000000000000 (not ready)
  early_tick_next: frame 162, 46 of 48 words read as an older frame
```

The base checksum (`bsum`) and the descriptors of that frame are held in
`rtl/mapper_back.sv` with ready flags of their own, which were still set,
so they still came from the frame of two ticks before. The merge applies
the same rule there: the back keeps the buffer of the start before, and a
start into the same buffer clears the other buffer's descriptor and
checksum flag. early_tick_next now also reads `bsum` and `desc_data` in the
same 48 cycles and expects 0:

| RTL | early_tick_next.next_descriptors |
|---|---|
| merge without the back's rule | 48 of 48 failed (`bsum 12`, the checksum of an older frame) |
| merge | passed |

```
    early_tick_next.next_descriptors: frame 162 cycle 152 bsum 12 descriptor 0000, both 0 expected (not ready)
  early_tick_next: frame 162, 48 of 48 checksum and descriptor reads from an older frame
```

The descriptor of the service read in those cycles was 0 in the older
frame as well, so only the checksum shows the fault.

## Queue corners

Three unit tests cover the corners of known issue 4. The load of queue_peak
has services 0 to 56 idle, service 57 at 7 bytes per frame, 58 to 126 at 15
and 127 at 14, which fills the share of 132 words exactly with no
deferral. Every third service and those from 120 on are fed with
containers, so the region mixes data and replacement bytes.

- queue_peak checks every region word against the reference, and the
  packed word count of register 0x001 (132).
- hold_after_finish moves the load down by one service and leaves service
  126 idle, so the finish queues an open word with two data bytes. It
  holds the back alone for 9 cycles from the cycle after the finish and
  compares region words 86 to 131 of the next frame with those of the same
  run without the hold. The testbench's reference counts a hold before
  cycle 145 as a lost sweep, so its own region check of that frame is left
  out of the held run.
- Both runs pass the testbench's other checks.

The backlog cannot be seen at the unit's ports, so `mapper_pack.sv` prints
it at every start when it is compiled with `PACK_QUEUE_TRACE`:

```
verilator --cc --exe --build -O2 -j 3 --Mdir build/trace --top-module justification_mapper -Wno-fatal \
  +define+PACK_QUEUE_TRACE -CFLAGS "-O2 -std=c++17" tb/unit/justification_mapper/lint.vlt <mapper rtl> \
  tb/unit/justification_mapper/tb_justification_mapper.cpp -o Vtrace
build/trace/Vtrace queue_peak
build/trace/Vtrace hold_after_finish
```

```
mapper_pack: TOP.justification_mapper.u_back.u_pack start at 332100: 2 words queued, finish 138 cycles after the start before, largest backlog 63 words
```

On 09dc97a, queue_peak reached the derived worst case of 63 waiting words in
30 frames, and each of those starts came with 2 words of the frame before
still queued. The finish came 138 cycles after the start. In
hold_after_finish the backlog was 62 words.

Each test was seen to fail on a scratch copy of the `mapper_pack.sv` of
09dc97a under the unit testbench:

| Scratch change | Test | Result |
|---|---|---|
| drain moves to the new buffer at every start | queue_peak | region failed, 2,377 of 5,081 words |
| count of entering words reset by the hold alone | hold_after_finish | 1 of 46 words differ (region word 130, the finish's word) |
| queue reset by the hold alone | hold_after_finish | 28 of 46 words differ |

The tests' own guards were seen to fail on a scratch copy of the testbench,
with the RTL of 09dc97a:
one word fewer read in early_tick_next (`next_reads`, 47 reads) and in
hold_after_finish (`late_region_reads`, 45 of 46), and a load that packs
131 words in queue_peak (`peak_load`) or 132 in the run without the hold
(`late_region_words`).

The first version of queue_peak fed every service. It failed on base and on
09dc97a alike, with replacement bytes in the region where the reference
has data, and the same differences in the replaced-byte counter events and
the replacement trace:

```
    queue_peak.region: frame 122 word 93 got ff58f61cbadf7ea3 expected 1658f61cbadf7ea3
  queue_peak.counter_events          FAIL (669 compared, 5 failed)
  queue_peak.region                  FAIL (5081 compared, 36 failed)
  queue_peak.replacement_trace       FAIL (41 compared, 5 failed)
```

With 12 containers per frame instead of 9 it still failed on both (52
region words on 09dc97a). The replaced-byte counter events, which the back
makes before its push, differ from the reference as well, so the
difference arises in the back or in the testbench's reference of it, not in
the packer. We did not find the cause. The committed test feeds every third
service instead.

## Area

Synthesis of the mapper alone, flattened:

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top justification_mapper --depth 3
```

| Netlist | Instance | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| base | total | 10,071 | 6,167 | 680 | 424 | 4,958 | 16 |
| base | u_back.u_pack | 1,114 | 904 | 57 | 16 | 687 | 2 |
| base | u_back.u_pack.g_half[*] | 512 | 128 | 0 | 64 | 1 | 0 |
| base | u_front | 1,102 | 624 | 227 | 4 | 1,083 | 1 |
| 6583014 | total | 9,844 | 6,056 | 622 | 424 | 4,875 | 16 |
| 6583014 | u_front | 970 | 578 | 184 | 4 | 1,061 | 1 |
| 09dc97a | total | 9,914 | 6,064 | 653 | 424 | 4,875 | 16 |
| 09dc97a | u_back.u_pack | 1,140 | 960 | 42 | 16 | 626 | 2 |
| 09dc97a | u_back.u_pack.g_half[*] | 512 | 128 | 0 | 64 | 1 | 0 |
| 09dc97a | u_front | 1,081 | 627 | 215 | 4 | 1,061 | 1 |

The rows of the flattened netlist move between instances, because a cell
is named after the net it drives. The packer's row grows by 26 although
the packer alone shrinks, and the back's row changes without a change of
its RTL. The total is the figure to use, and only the packer and the front
changed. Each module synthesized alone
with the same options (`read_slang rtl/fgotn_pkg.sv rtl/<module>.sv`):

| Module | Netlist | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| mapper_pack | base | 1,759 | 1,165 | 57 | 80 | 695 | 2 |
| mapper_pack | 6a00fa3, 09dc97a | 1,654 | 1,090 | 42 | 80 | 636 | 2 |
| mapper_front | base | 1,127 | 649 | 227 | 4 | 1,121 | 1 |
| mapper_front | 6583014 | 992 | 600 | 184 | 4 | 1,097 | 1 |
| mapper_front | 09dc97a | 1,104 | 650 | 215 | 4 | 1,097 | 1 |

### What changed

- `fr_data` was a three-way select of registered words behind the flags.
  It is now a register, loaded from the bank read or the JC word by one
  LUT per bit, and a word that is not taken comes from the flip-flops'
  synchronous clear. The even bits of a JC word that is not ready (the
  idle code 01) come from the LUT. The register cannot also take the read
  reset, so it clears at the first edge of a read reset instead of at
  once. The framer's read side is held by the same reset then.
- The segment tests compared the word count and the byte end with the
  share. A signed count of the words left replaces them. A push ends past
  the segment when the bytes of the open word and the push exceed 8 times
  the words left, which below 32 bytes only a count of 3 or less allows.
- In the front the limits' +1 of a deferrable service below the scan
  index enters the frame sums' adders as carry in, and the count less the
  deferrable flag serves the lower limit and the overrun margin. Four
  small adders go.

### Measured and not taken

6583014 formed each frame sum once, on the increments that the deferral
picks, instead of both outcomes. The front fell to 992 alone and the
mapper to 9,844, but the decision's compare and the 14-bit adder then
formed one path, and loop_clk fell to 111.62 and 112.55 MHz (table
below). 09dc97a keeps both outcomes.

We also tried the queue's half swap ahead of the staging register (1,661
alone against 1,654, not taken). Trial syntheses of the packer alone with
one part removed at a time give where the rest goes: the shift of a push
by the open word's fill (about 400 LUT4), the merge with the open word
(113), the open word's three-way select (105), the half swap (122), the JC
words (158) and the queue with its 4:1 read select (576). The queue's depth of 63
words follows from the bank's one write per cycle, and the four counters
of the front (about 250) are register-visible at 32 bits, so neither
changed.

## Timing out of context

`SEED=<n> OUT=build/jm_ooc_<run> tb/unit/justification_mapper/ooc.sh`
(synthesis without `-nowidelut`), final frequency of the log, MHz. The
base was run again from `git archive base` and gives the README's figures:

| Netlist | Seed | loop_clk | core_clk |
|---|---|---|---|
| base | 1 | 122.20 | 136.99 |
| base | 2 | 118.61 | 138.73 |
| 6a00fa3 | 1 | 119.05 | 132.59, missed |
| 6583014 | 1 | 111.62 | 140.19 |
| 6583014 | 2 | 112.55 | 138.31 |
| 09dc97a | 1 | 121.42 | 138.33 |
| 09dc97a | 2 | 119.47 | 134.86 |

The core_clk paths of 09dc97a start in the back (`u_back.cnt_service`,
`u_back.cmd_before_q`), and those of loop_clk in the front's deferral
decision (`u_front.fill_bank` to `e_count` and `e_entry`), as on base. On
6583014 the loop_clk paths end in `next_lower` and `next_over` through the
decision. The seed 1 run of 6a00fa3 missed core_clk on a path from the
count crossing (`u_counts.rd_bin`) into the back's stage V2, which that
step did not touch. Seed 2 of 6a00fa3 was not run. The path from the bank
read through the new LUT into `fr_data` is not among the critical paths of
any run.

## Tests

On 09dc97a:

```
make -C tb/unit/justification_mapper run
make -C tb/unit/justification_mapper lint
make lint
make -C tb/top build JOBS=1
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>     # three at a time
taskset -c 0-2 python3 scripts/mutants.py run M042 M043 M044 M045 M046 M047 M049 --workers 1
```

- Unit test: 190 passed, 0 failed (136 on base), with early_tick_next,
  queue_peak and hold_after_finish. Unit lint and `make lint` passed.
- Every top-level case passed with the README's counts: short 27/27, full
  26/26 (893 s), r2 25/25, r6 25/25, r8 26/26, resets 29/29, c4 28/28,
  admit 26/26, move 27/27, readd 25/25, d1 25/25, accept 28/28, secded
  25/25, clocks 28/28, epochs 25/25, held 29/29, heldhold 30/30, split
  24/24, owed 24/24. No `mapper_pack` message appeared in any log.
- The seven planted-fault rows of `mapper_pack.sv` were all caught. M042
  moved to the rewritten region word select (`rd_data`) with the same
  operand swap. `python3 scripts/mutants.py verify` passes. No row was
  added for the new lines, and the rest of the table was not run.
- `make -C tb/top planted JOBS=3` caught all 44 plants (1,465 s).
- `make -C tb/top fourstate` passed (833077 samples after reset, 0 with X
  or Z), so `fr_data` without its reset starts no X at the pins.
- `make -C tb/first_cycle -j3` passed for rx, core, loop, tx and ctrl.

## Not run or not checked

- The netlist simulation, the die synthesis, packing and placement were
  not run.
- No top-level case gives an early tick, so the fix of the frame after it
  rests on the unit test. That test reads the frame late, from cycle 150,
  because the testbench's own reads of it are left out. That the flag is
  clear by the framer's first read, two cycles after the tick, follows from
  the start's timing and is not tested.
- The front's change has no test of its own beyond the unit testbench's
  count and deferral checks and the top-level cases.
- The sub-cycle change of `fr_data` at the assertion of a read reset is
  argued from the framer's reset, not tested.
