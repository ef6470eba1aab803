# loop_engine out of context

loop_engine is timed alone with both of its clocks constrained at the unit
targets, loop_clk at 107 MHz (80 MHz x 1.33) and core_clk at 133 MHz
(100 MHz x 1.33). The multipliers and block RAMs are placed by the tool.

## Commands

From `tb/unit/loop_engine`, `make ooc PNR_SEEDS="1 2 3 4 5"` runs:

```
yosys -q -l build/loop_engine/ooc/yosys.log -p "read_slang rtl/fgotn_pkg.sv rtl/sync_bits.sv \
  rtl/async_fifo.sv rtl/loop_filter.sv rtl/loop_engine.sv --top loop_engine; \
  synth_ecp5 -top loop_engine -json build/loop_engine/ooc/loop_engine.json; \
  tee -o build/loop_engine/ooc/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --timing-allow-fail \
  --json build/loop_engine/ooc/loop_engine.json --pre-pack tb/unit/loop_engine/ooc_clocks.py \
  --seed N --log build/loop_engine/ooc/pnr_seedN.log --quiet
```

`ooc_clocks.py` adds the two clocks with `ctx.addClock`. The target fails
unless every nextpnr run ends without error and the last two "Max frequency"
lines of its log say PASS. With `CLOCKS` pointing at a copy that asks for
300 MHz on loop_clk, the target failed as it should (seed 1, "FAIL at 300.03
MHz"). Run 1 used the same two tools by hand with seed 1 only.

Runs 1 and 2 were made on 4f166c4 and runs 3 to 7 on 2a9b446, each plus the
uncommitted unit files (`rtl/loop_engine.sv`, `rtl/loop_filter.sv`). The
shared files the unit reads are the same in both commits. Logs of runs 2 to 5
were overwritten by the next run, so their figures below are taken from the
console output of those runs.

Runs 8 and 9 were made on 031b4b6 with `make ooc BUILD=<dir>` and a build
folder of their own, run 8 on the committed unit files and run 9 plus the
uncommitted ones. Seeds 4 and 5 of run 8 were run by hand with the nextpnr
line above. The shared files the unit reads are unchanged up to 6bff66d.

## Results

| Run | RTL | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D | loop_clk, MHz | core_clk, MHz |
| --- | --- | ---: | ---: | ---: | ---: | --- | --- |
| 1 | first version, 32x32 products | 2939 | 4592 | 12 | 8 | 118.29 | 259.61 |
| 2 | overrun count registered | 3298 | 4593 | 12 | 8 | 122.10, 119.76, 116.69 | 239.87, 244.02, 255.30 |
| 3 | command clear one stage early, products 32x17 | 2825 | 4024 | 12 | 4 | 122.85, 122.80, 128.72 | 228.62, 227.48, 214.73 |
| 4 | due flag in its own stage, snapshot from the select register | n/a | 4225 | 12 | 4 | 136.82, 140.43, 138.70 | 196.93, 190.29, 184.13 |
| 5 | event write registered, next read index computed | n/a | n/a | 12 | 4 | 119.52, 135.24, 139.98 | 188.61, 200.04, 170.04 |
| 6 | next read tested against index - 1 | 3011 | 4392 | 12 | 4 | 154.42, 159.74, 151.93, 135.41, 158.40 | 208.51, 200.92, 219.97, 183.79, 205.38 |
| 7 | final, every register access acknowledged after two cycles | 2978 | 4392 | 12 | 4 | 157.70, 153.49, 153.12, 154.56, 156.64 | 255.04, 234.03, 213.08, 245.46, 229.89 |
| 8 | run 7 RTL on the current commit | 2586 | 4394 | 12 | 4 | 146.18, 139.82, 142.84, 143.10, 134.68 | 212.00, 203.13, 201.01, 204.75, 191.94 |
| 9 | one block RAM memory per write port, snapshot through the scan port | 1962 | 3424 | 5 | 4 | 139.31, 144.99, 126.23, 141.60, 139.20 | 184.74, 200.32, 216.97, 179.15, 206.83 |

Frequencies are the final figures of nextpnr for seeds 1, 2, 3 (and 4, 5 in
runs 6 to 9). LUT4 is from the Yosys statistics; "n/a" marks a figure that
was not read before the log was overwritten. Run 7 also reports 3780
TRELLIS_COMB and 47 TRELLIS_RAMW for seed 1.

The same Yosys version gives fewer LUT4 for the run 7 RTL on the current
commit (run 8), so run 8 is the reference for run 9. At pack, nextpnr
reports for seed 1:

| Run | Total LUT4s | TRELLIS_COMB | TRELLIS_RAMW | TRELLIS_FF | DP16KD |
| --- | ---: | ---: | ---: | ---: | ---: |
| 8 | 3316 | 3388 | 47 | 4394 | 12 |
| 9 | 3148 | 3232 | 119 | 3424 | 5 |

## Cause and fix by run

Run 1 met the target at seed 1, but the critical path went from the holding
register of the event drain through the 128-to-1 multiplexer of the pending
flags into the enable of the overrun counter:

```
Info:   clk-to-q  0.40  0.40 Source held_index_TRELLIS_FF_Q_1.Q
Info:    routing  2.10  7.52 Net ev_write_LUT4_A_D[3] (68,14) -> (29,8)
Info:      setup  0.00  8.45 Source snap_addr_LUT4_Z_2_C_LUT4_A_Z_LUT4_Z_13_A_TRELLIS_FF_Q.CE
Info: 1.99 ns logic, 6.47 ns routing
```

We registered the overrun decision, so the counter increments one cycle
later.

In run 2 all three seeds ended on the same kind of path: the write-back index
selected a `cmd_touched` bit through a 128-to-1 multiplexer, and the result
was decoded again into the 128 `cmd_pending` flags. The clear permission is
now computed from the filter output stage and registered, so the write-back
cycle only decodes. In the same step the products were reduced to Kp and Ki
times a 17-bit e, because the engine now saturates e to -32768..32767 as the
model does. This halved the multipliers and removed one adder stage, but it
was not what limited the clock.

Run 3 showed two paths. At seed 1 the frame number of the visit, the 16-bit
lag `L - n0 + 3`, the due flag and the 32-bit command multiplexer were in one
cycle (8.14 ns, 2.28 ns logic). At seeds 2 and 3 the snapshot address came
from a multiplexer in front of the `fresh` flags. We gave the due flag its
own stage and addressed the snapshot from the select register only, which
costs one cycle of register latency (the acknowledge still comes within four
cycles).

Run 4 reached the block RAM itself. The memory output without its output
register has a clock-to-out of 4.1 to 4.3 ns, and the snapshot bypass
multiplexer sat behind it:

```
Info:   clk-to-q  4.10  4.10 Source filt_mem.1.1.DOA1
Info:      setup  0.00  7.12 Source snap_filt_TRELLIS_FF_Q_33.DI
```

The snapshot now registers the raw memory output and applies the bypass when
it is read out. At seed 1 the drain's collision test drove the 128 pending
flags directly, so the event write was moved one cycle after the holding
register. Run 5 computed the next read index with an adder and a multiplexer
on the scan start, which made the test longer than before (119.52 MHz at seed
1). Run 6 compares with `held_index - 1`, formed when the event leaves the
FIFO, and holds an event for service 0 at any tick.

In run 6, seeds 1 to 3 end on the block RAM output register path, which is
the floor of this structure:

```
Info:   clk-to-q  4.26  4.26 Source filt_mem.1.1.DOB9
Info:      setup  0.00  6.48 Source q2_filt_TRELLIS_FF_Q.DI
Info: 4.44 ns logic, 2.03 ns routing
```

Seed 4 ends on the drain test again, from `scan_index` (2.09 ns of routing
for its high fanout) through `ev_move` into the FIFO read pointer, 7.39 ns.

Run 7 changed only the register port, which now acknowledges a SELECT write
like any other access instead of after the snapshot. Seeds 1, 3 and 5 end on
the block RAM output again (6.34 to 6.53 ns) and seeds 2 and 4 on the fanout
of `scan_index`, into the FIFO read pointer and into `q1_fresh`:

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.51 Source u_event_fifo.rd_bin_TRELLIS_FF_Q_2.CE
Info: 1.42 ns logic, 5.09 ns routing
```

A copy of the scan index for the drain and the flag multiplexers would
remove most of that routing. It was not needed for the target and was not
done. The core_clk paths are all inside the shared `async_fifo` (write
pointer enable from the full test).

Run 8 is the starting point for the block RAM reduction. Its 12 DP16KD come
from four memories of 37, 64, 53 and 50 bits, each split into two 36-bit
blocks, and the configuration and filter memories are held twice, once for
the scan and once for the snapshot read:

```
mapping memory loop_engine.cfg_mem via $__PDPW16KD_
mapping memory loop_engine.filt_mem via $__PDPW16KD_
mapping memory loop_engine.cmd_mem via $__PDPW16KD_
mapping memory loop_engine.ev_mem via $__PDPW16KD_
```

In run 9 each write port has one memory, filled to whole words:

- `state_mem`, 101 bits (F_nom, profile, state, F, I), three blocks, written
  whole at every write-back. Without a run the filter gets e = 0 and hands I
  through unchanged, so the old F and I are written back and the separate
  filter write enable is gone.
- `next_mem`, 35 bits (F_nom and profile of the command), one block.
- `ev_mem`, 34 bits (kind and e), one block.
- op and n0 of the command (18 bits) and the trace tag m (16 bits) in
  distributed RAM, 72 TRELLIS_DPR16X4 in all, because each would otherwise
  add a block.

```
mapping memory loop_engine.state_mem via $__PDPW16KD_
mapping memory loop_engine.next_mem via $__PDPW16KD_
mapping memory loop_engine.ev_mem via $__PDPW16KD_
mapping memory loop_engine.due_mem via $__TRELLIS_DPR16X4_
mapping memory loop_engine.tag_mem via $__TRELLIS_DPR16X4_
```

The snapshot has no copy of its own. In the cycle after a SELECT write the
snapshot takes the read port of `state_mem` and the scan waits one cycle, so
the visit stream has a one-cycle gap and the scan ends one cycle later. The
snapshot is taken in the same cycle as before, and a write-back to the
selected service in that cycle is taken from the write-back registers.

No read that meets a write of the same entry is ever used, so the three
block RAM memories are marked `no_rw_check`. On its own this removed 239
LUT4 and 367 TRELLIS_FF of collision logic. Three more changes pay for the
distributed RAM (Yosys LUT4 of the intermediate builds in parentheses):

- The `fresh` vector is now a count of write-backs since the loop reset.
  After a reset the services are written back in index order from 0, so a
  service is fresh while its index is at or above the count (376 LUT4 less).
- The `cmd_touched` vector is now a mark that travels with the visit and is
  set by every command for its service. `loop_filter` carries the index and
  the mark and compares them with the command write in each stage (192 LUT4
  less).
- The block RAM output register stage is gone. The memory outputs go
  straight to the next pipeline stage, so a visit reaches the write-back 14
  cycles after its read instead of 15.

The loop_clk path of every seed is the event drain again, from
`scan_index` or `held_before` through `ev_move` into the FIFO read pointer
(seed 3, 126.23 MHz):

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q_1.Q
Info:    routing  1.71  5.19 Net fifo_pop (48,9) -> (71,8)
Info:      setup  0.00  7.92 Source held_zero_PFUMX_C0_Z_LUT4_Z_2_C_TRELLIS_FF_Q.M
Info: 2.34 ns logic, 5.58 ns routing
```

The top level leaves the trace ports open. With them open in a wrapper,
Yosys gives 5 DP16KD, 1872 LUT4, 83 TRELLIS_DPR16X4 and 3277 TRELLIS_FF for
run 9, against 12, 2567, 47 and 4263 for run 8, because the tag memory goes
with the trace.

## Not checked

- The full die was not run, so the effect of the distance between the
  multiplier and block RAM rows is not measured here. The unit has three
  register stages between the memory output and the multiplier inputs
  (`q2` to `q4`), the multiplier input and output registers in
  `loop_filter`, and one register stage between the filter output and the
  memory write port.
- The cross-domain paths of the event FIFO are not constrained; they are
  covered by the Gray-coded pointers of `async_fifo`.
- A snapshot read that pauses the scan at index 127 while a tick is held was
  not reached by the testbench, whose ticks are further apart than a scan.

## Area reduction, runs 10 and 11

Run 10 is the run 9 RTL again and run 11 the reduced RTL, both on 95f09b9,
run 11 plus the uncommitted unit files (`rtl/loop_engine.sv`,
`rtl/loop_filter.sv`). The shared files the unit reads are unchanged since
cd2a9e6. Both runs used the Yosys and nextpnr lines of `make ooc` by hand,
on copies of the unit files in a build folder of their own, with seeds 1, 2
and 3 side by side. Run 10 gives exactly the figures of run 9.

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D | Total LUT4s at pack | loop_clk, MHz | core_clk, MHz |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- | --- |
| 10 | 1962 | 236 | 119 | 3424 | 5 | 4 | 3148 | 139.31, 144.99, 126.23 | 184.74, 200.32, 216.97 |
| 11 | 1143 | 186 | 125 | 3016 | 5 | 4 | 2265 | 137.67, 128.21, 143.10 | 197.04, 200.00, 231.21 |

The full design is synthesized with `-nowidelut` and leaves the trace ports
open, so we also count the unit that way (`synth_ecp5 -nowidelut`, the trace
ports open in a wrapper). LUT positions are LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4.

| RTL | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | LUT positions | with the trace ports |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| run 10 | 1843 | 236 | 83 | 3277 | 2813 | 3137 |
| run 11 | 1018 | 185 | 89 | 2869 | 1922 | 2257 |

The changes, with the LUT positions each saved in the wrapper count of the
intermediate builds:

- The event and command pending flags were 128-bit vectors with an indexed
  set, an indexed clear and 128-to-1 reads. Each flag is now the difference
  of two bits that have one writer each, kept in distributed RAM eight
  services to a word and rewritten a word at a time. For events the drain
  owns the set words and the scan the clear words. A loop reset clears 16
  word flags, and the first event of a word after it copies the clear word
  into the set word. For commands the set bit is a spare bit of `due_mem`
  and the done bit is toggled by the write-back that applies the command
  (670 together).
- The register port reads a 16-entry copy of the gains addressed as the
  registers are, instead of a second copy of each 8-entry table and a
  32-bit select (71).
- The clamp works on the step `v >>> GAIN_SHIFT` against plus and minus
  `F_nom >> CLAMP_SHIFT`. A step outside 24 bits is decided by its sign, so
  both compares are 24 bits wide, and `F = F_nom + step` is formed once
  after the clamp. The two 33-bit bound adders and the 48-bit sum before the
  compares are gone (97).
- The register read is decoded into one-hot selects with the request and
  formed as an AND-OR, and the saturation of e tests bits 31 to 15 instead
  of two 32-bit compares (38).
- Word updates written as masks rather than indexed assignments (17).

The sign of a large step is taken from bit 47 of the whole shifted word, so
the planted fault of `make fault` (the shift made logical) still changes the
result and is still caught.

The stage count and the visit latency are unchanged. Every output of the
run 11 RTL was compared with the run 10 RTL in every cycle on random
stimulus, and the unit testbench passes on seeds 1 to 8.

The loop_clk path is the event drain of run 9 at every seed, from
`scan_index` through `fifo_pop` into the FIFO read side (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q_5.Q
Info:    routing  1.56  5.06 Net fifo_pop (37,12) -> (61,12)
Info:      setup  0.00  7.80 Source u_event_fifo.rd_ready_LUT4_Z_B_TRELLIS_FF_Q.M
Info: 2.54 ns logic, 5.26 ns routing
Info: Max frequency for clock 'loop_clk': 128.21 MHz (PASS at 107.01 MHz)
```

Not checked in these runs: seeds 4 and 5, and the full design with the
reduced unit placed.

## Event age test, run 12

The visit now drops a pending event whose release frame m is more than two
loop frames older than the visit frame L, so `q2_ev` also needs
`L - m <= 2` (16 bits, modulo 2^16). The difference is formed at q1 from the
visit frame that the command lag already uses and the registered output of
`tag_mem`. The compare is written as a test of the upper 14 bits for zero and
of the lower two against 3. In an intermediate build this gave 8 CCU2C
fewer and 5 LUT4 more than `<= 2`, or 11 LUT positions fewer.

Both runs were made on e0c8c5a with `make ooc BUILD=build/ev_drop`, seeds 1,
2 and 3 side by side. Run 12 is plus the uncommitted `rtl/loop_engine.sv`.
The reference is the run 11 RTL on the same commit, put through the same
Yosys and nextpnr lines by hand from a copy of the unit files, and it gives
the figures of run 11 again.

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D | Total LUT4s at pack | loop_clk, MHz | core_clk, MHz |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- | --- |
| 11 on e0c8c5a | 1143 | 186 | 125 | 3016 | 5 | 4 | 2265 | 137.67, 128.21, 143.10 | 197.04, 200.00, 231.21 |
| 12 | 1170 | 193 | 125 | 3016 | 5 | 4 | 2306 | 143.93, 138.14, 145.29 | 201.37, 182.42, 199.92 |

Every seed passes both clocks. The loop_clk path of every seed is still the
event drain, from `snap_addressed` or `scan_index` through `fifo_pop`
(seed 2):

```
Info:   clk-to-q  0.40  0.40 Source snap_addressed_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.24 Source held_zero_LUT4_C_Z_TRELLIS_FF_Q_2.M
Info: 2.54 ns logic, 4.70 ns routing
Info: Max frequency for clock 'loop_clk': 138.14 MHz (PASS at 107.01 MHz)
```

The tag memory is no longer used by the trace alone, so the full design
keeps it with the trace ports open. The wrapper count of run 11 (tag memory
removed) therefore no longer applies to this RTL and was not redone.

Not checked: seeds 4 and 5, the `-nowidelut` wrapper count, and the full
design.

## Age test at the drain, aged-event count and reset trimming

The drain now drops an event that the visit taking it would drop for its
age, so an old event never replaces a pending one, and events dropped for
their age are counted (register 0x011). Only control state keeps its reset:
the valid flags, the scan pointer and parity, the pending-flag words, the
counters and the register handshake. The scan frames, the held tick frame,
the register request payload, the read selects and `reg_rdata` lost theirs.

Both runs used `make ooc PNR_SEEDS="1 2"` from `tb/unit/loop_engine`, seeds
1 and 2 side by side, run 13 on 38b2283 and run 14 on aa62a59 (the unit
files committed in each). The reference row is the RTL of ceef9e7 put
through the same Yosys line by hand (synthesis only).

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D | Total LUT4s at pack | loop_clk, MHz | core_clk, MHz |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- | --- |
| ceef9e7, synthesis only | 1170 | 193 | 125 | 3016 | 5 | 4 | n/a | n/a | n/a |
| 13, age taken in the write cycle | 1308 | 229 | 125 | 3056 | 5 | 4 | 2516 | 96.26, 95.15 | 188.04, 169.75 |
| 14, age taken a cycle early | 1280 | 221 | 125 | 3058 | 5 | 4 | 2472 | 127.16, 138.06 | 144.74, 184.37 |

Run 13 missed loop_clk on both seeds. The critical path ran from
`scan_index` through the compare with the drained index, the choice of the
visit frame, the 16-bit subtraction of the event's frame and the age test
into the write enable of the event memory (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q_5.Q
Info:      setup  0.20  10.51 Source ev_mem.0.0.ADA2
Info: 3.33 ns logic, 7.18 ns routing
Warning: Max frequency for clock 'loop_clk': 95.15 MHz (FAIL at 107.01 MHz)
```

For run 14 the age of the held event is taken one cycle early against the
frame of the scan in force in the write cycle, for both the running scan and
the next one, and the write cycle only picks one of the two registered
results. Both seeds pass, and the worst path is the drain's own test again
(seed 1):

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.86 Source held_zero_LUT4_C_Z_LUT4_Z_2_C_TRELLIS_FF_Q.M
Info: 2.65 ns logic, 5.22 ns routing
Info: Max frequency for clock 'loop_clk': 127.16 MHz (PASS at 107.01 MHz)
```

The count of 32 bits and its flags add about 40 flip-flops, and run 14 is
110 LUT4 above the reference. Not checked: seeds 3 to 5 and the full design.

## Integral held at the clamp, run 15

The filter now holds I while the F in force is at a clamp edge and `Ki * e`
points further out. `loop_filter` takes that F from the engine's q4 stage,
forms F_nom plus and minus `F_nom >> 9` (33 bits) and the sign of `Ki * e`
from the operands in its first stage, compares in the second, and zeroes
`ik` in the third. The stage count and the visit latency are unchanged.

Both runs used `make ooc PNR_SEEDS="1 2"` from `tb/unit/loop_engine`, seeds 1
and 2 side by side. The reference is 3d3e2e1 in a worktree
of its own, and run 15 is on the working tree of 3d3e2e1 plus this change.
The reference gives exactly the figures of run 14.

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D | Total LUT4s at pack | loop_clk, MHz | core_clk, MHz |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | --- | --- |
| 3d3e2e1 | 1280 | 221 | 125 | 3058 | 5 | 4 | 2472 | 127.16, 138.06 | 144.74, 184.37 |
| 15, integral held at the clamp | 1309 | 286 | 125 | 3127 | 5 | 4 | 2631 | 127.18, 132.31 | 160.95, 169.18 |

Both seeds pass both clocks. The hold costs 159 LUT4 at pack, mostly the
two 33-bit bound adders and compares (65 CCU2C), and 69 flip-flops. The
loop_clk path of both seeds is the event drain, as before, now from
`snap_addressed` into the FIFO read side (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source snap_addressed_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.86 Source u_event_fifo.rd_ready_LUT4_Z_B_TRELLIS_FF_Q.M
Info: 2.63 ns logic, 5.23 ns routing
Info: Max frequency for clock 'loop_clk': 127.18 MHz (PASS at 107.01 MHz)
```

The unit testbench's reference filter takes the F in force, and the
arithmetic corners phase now also requires the hold to be reached both ways.
With the change `make seeds` passes 15 of 15 on seeds 1 to 8 (seed 1: I held at
the clamp high 12,973 and low 15,606 times). `make fault_windup` plants the
removal of the hold in a copy of `loop_filter.sv`, and the testbench fails
on it with 4 passed and 11 failed:

```
ERROR 99209350 ps [arithmetic corners] service 4 frame 16: F 41be4438 B 4 active 1 add 0, expected 419d757d 4 1 0
```

`make fault` and `make fault_age` are still caught (3 passed, 12 failed and
12 passed, 3 failed). Row M048 of `tests/mutants/table.csv` turns the OR of
the two hold conditions into an AND, so the hold never acts, and
`python3 scripts/mutants.py run M048 --workers 1` reports it caught by
`unit/loop_engine` (15.2 s, the clean baseline passing in 12.8 s).

Not checked: seeds 3 to 5, the `-nowidelut` wrapper count and the full
design. The die already misses its LUT budget, and four engines add about
640 LUT4 to it.
