# Area of the timestamper

We cut the LUT positions of `arrival_timestamper` from 1,987 to 1,461 per
instance (-526, -26.5%) without a change of function at its ports or pins
and without a block RAM more. The whole die packs at 71,280 LUT positions
(85.2%) instead of 73,151 (87.5%), with 183 DP16KD as before. Out of
context the unit now reaches 151.65 and 147.21 MHz against 133 MHz, where
base reached 144.05 and 141.44.

Base is 5deed58. The steps named below were merged into this repository as
one commit, so their hashes are not in its history.

## Changes

- Store the stale TS, the overflow TS, A_s and the frame of the last
  acceptance by byte-enable lanes. Bits 28 to 2 of each of the first three
  fields fill three 9-bit lanes of the table block RAM word, and bits 15 to
  7 of the frame one more. A lane is written only when a header updates its
  field, when a walk add clears A_s, when a walk add or re-rate sets the
  frame, or when the entry is fresh. Its data comes from a flip-flop that
  holds the new value in the write cycle and zero otherwise (synchronous
  reset), and the frame lane ORs the header's and the walk's. The
  next-entry, walk and write multiplexers of those 90 bits go. The other 18
  bits of the block word and the 8 bits in distributed RAM are written
  every time, as before.
- Read the entry in stage 2 instead of stage 1. The walk already waits
  for a header of its own service that is on the input or in the pipeline,
  so a header now always reads the entry after a walk step has written it.
  The forward register, the forward select and the hit compare go. The walk
  and the snapshot wait for stage 2 instead of stage 1 (read port). The
  differences with the entry move from stage 3 to stage 4, and R_s is still
  read in stage 1.
- Clear a fresh entry by the synchronous reset of the flip-flops that take
  the read (`s4_body`, `w2_body`), instead of a LUT per bit after the RAM.
  The state and the profile, which a fresh entry keeps, have flip-flops of
  their own. The two resets differ in their condition, because Yosys
  shares one clearing multiplexer between two registers and then uses the
  reset of neither. The snapshot copies `w2_entry` one cycle after the read
  (`snap_copy`), so it needs no clearing of its own.
- Keep one read copy of the written flags instead of three. It is looked
  up with the registered read address (`local_raddr`) in the data cycle.
  No write lands on an entry between its read address and its data, since
  every read that would meet a write of its entry is held off. The fresh
  flag of a table write is carried from its read (`s6_fresh`, `w3_fresh`),
  which keeps the flag lookup off the write path.
- One adder for the release frame. The no-sample case selects its frame
  count before the sum, so `s6_release_now`, its adder and both output
  selects go.
- Compares with constants as gates (`at_least`) instead of carry chains:
  the three frame limits of the release, the two of the release without a
  sample (on c - i with limits -2 and 198), f > 256, f < 120 and d > 7680.
- Lost count as a + a' + [a' + b' >= 15] with x = 16a + b and a + b =
  16a' + b', equal to `(x * 2185) >> 15` for every x of 10 bits (checked
  exhaustively). Its last sum is made in stage 6.
- The due test of a command from one 16-bit difference (frame - n0) and the
  all-ones test of its low 15 bits. The walk's index compares with stages
  2, 3 and 4 are left out, since those stages hold the walk off for every
  service.

A write that comes between the read and the write of a walk step or a
header is excluded as before (walk hold-off, header spacing of 16 beats),
so the fresh flag of the read still holds at the write.

Two cycle timings at the ports move. A walk step can now issue while a
header is in stage 1 and waits while one is in stage 2, so the cycle of a
holdover post or of a command's epoch write within its frame can differ
by a cycle or two from base. A snapshot is ready one cycle later. The
release frames, the posts and every value read are unchanged.

## Before and after

One instance, `-nowidelut`, trace ports kept:

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top arrival_timestamper; synth_ecp5 -top arrival_timestamper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top arrival_timestamper --depth 3
```

| Commit | Step | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| base | | 1987 | 1305 | 197 | 48 | 2664 | 4 |
| 17b915d | release adder, gate compares, lost count, due test | 1835 | 1215 | 166 | 48 | 2648 | 4 |
| 7a07b55 | byte-enable lanes | 1694 | 1074 | 166 | 48 | 2488 | 4 |
| 1e0ed0d | one read copy of the written flags | 1633 | 1037 | 166 | 44 | 2486 | 4 |
| df0452d | fresh flag of a write carried from its read | 1624 | 1028 | 166 | 44 | 2492 | 4 |
| 57c9480 | read in stage 2, no forwarding, fresh clear by reset | 1480 | 884 | 166 | 44 | 2260 | 4 |
| 9d4a072 | last sum of the lost count in stage 6 | 1478 | 886 | 164 | 44 | 2264 | 4 |
| 0d21798 | lane for bits 15 to 7 of the last frame | 1461 | 869 | 164 | 44 | 2247 | 4 |

Trace-only logic takes 12 positions on base (the same synthesis after
`delete -port arrival_timestamper/w:trc_*`), so the saving is not one of
the trace ports, which are open on the die.

## Whole die

`make BUILD=build/area/top-final synth pack` on 66421b1 and the same with
`build/area/top-base` on a `git archive` of base, then
`python3 scripts/area_by_unit.py <netlist> --depth 1` (and `--depth 3` for
the timestampers):

| Instance | LUT positions, base | LUT positions, after | FF, base | FF, after |
|---|---:|---:|---:|---:|
| g_group[*] (mappers, timestampers, loop engines) | 57,568 | 56,331 | 39,026 | 37,725 |
| of which g_group[*].u_ts | 8,199 | 6,848 | 8,309 | 6,950 |
| u_delineation | 1,432 | 932 | 1,337 | 1,060 |
| total | 73,151 | 71,280 | 50,146 | 48,525 |

| Resource (nextpnr `--pack-only`) | Base | After | Device |
|---|---:|---:|---:|
| LUT4 positions | 73,151 (87.5%) | 71,280 (85.2%) | 83,640 |
| TRELLIS_COMB | 76,878 (91.9%) | 74,955 (89.6%) | 83,640 |
| TRELLIS_FF | 50,146 | 48,525 | 83,640 |
| DP16KD | 183 | 183 | 208 |

The die saves 1,871 positions, less than four times the unit's 526. The
timestampers' own rows fall by 1,351 and the delineation's by 500, because
the header and beat pipelines of the four groups register the same stream
and merge with it on the flattened netlist, and the LUTs are named after
the nets they drive. The total is the figure to use. The rows of the
unchanged units move by up to about 200 positions each way (for example
the mapper back +185 and its count table -217), which is the same
attribution between instances.

## Timing out of context

`make -C tb/unit/ingress ooc UNITS=arrival_timestamper PNR_SEEDS="1 2"`
with `RTL_DIR` on a copy of the commit's `rtl/` and `OOC` in the build
tree, core_clk at 133 MHz, final frequency of each log:

| Commit | Seed 1, MHz | Seed 2, MHz |
|---|---:|---:|
| base | 144.05 | 141.44 |
| 1e0ed0d | 141.20 | 129.74 (missed) |
| df0452d | 135.72 | 137.61 |
| 57c9480 | 132.12 (missed) | 140.75 |
| 9d4a072 | 152.70 | 148.17 |
| 0d21798 | 151.65 | 147.21 |

Base has the timeout restart at a re-rate, so its two figures are the
timing after that change that `README.md` lists as not run. They lie above
the 141.1 and 137.5 MHz of the record before the restart.

At 1e0ed0d the lane enables looked the written flags up behind the write
address multiplexer, and seed 2 missed on that path into the byte enables
of the table RAM (7.71 ns):

```
Info:    routing  1.20  6.53 Net w2_valid_TRELLIS_FF_DI_Q[4] (19,13) -> (26,21)
Info:    routing  0.78  7.51 Net table_ram.0.2_ADA0 (26,21) -> (28,22)
Info:      setup  0.20  7.71 Source table_ram.0.2.ADA2
```

Carrying the flag from the read (df0452d) removed that path. At 57c9480
the three chained sums of the lost count in stage 5 missed at seed 1
(7.57 ns from `s5_ahead_words`), and moving the last sum to stage 6
(9d4a072) fixed it. Both failures are kept in the table above.

## Tests

On 0d21798. The final commit differs from it only in two comments of the
RTL and in this record, and its ingress benches and `make lint` were run
again and pass.

```
make -C tb/unit/ingress test JOBS=3
make -C tb/unit/ingress fault JOBS=1
make lint
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>    # three side by side
python3 scripts/mutants.py verify
python3 scripts/mutants.py run --workers 1 M028
```

| Check | Result |
|---|---|
| `make -C tb/unit/ingress test` | 48 passed, 0 failed (timestamper 22 of 22 with the new case, delineation 9, store 12, secded 5) |
| `make -C tb/unit/ingress fault` | all three caught (47, 47 and 46 of 48 passed) |
| `make lint` | passes |
| `scripts/mutants.py verify` | every row matches exactly one line |
| `scripts/mutants.py run M028` | caught |
| `make -C tb/top planted JOBS=3` | 44 of 44 plants caught |
| `make -C tb/top fourstate` (on 66421b1) | passed, 833,077 samples with no X or Z |
| `make -C tb/first_cycle -j3 all` (on 66421b1) | rx, core, loop, tx and ctrl passed |

Every top-level case was run, each bit-exact against the model:

| Case | Classes | Case | Classes |
|---|---|---|---|
| short | 27 of 27 | c4 | 28 of 28 |
| admit | 26 of 26 | r2 | 25 of 25 |
| move | 27 of 27 | r6 | 25 of 25 |
| readd | 25 of 25 | r8 | 26 of 26 |
| d1 | 25 of 25 | held | 29 of 29 |
| accept | 28 of 28 | heldhold | 30 of 30 |
| secded | 25 of 25 | split | 24 of 24 |
| clocks | 28 of 28 | owed | 24 of 24 |
| epochs | 25 of 25 | full | 26 of 26 |
| resets | 29 of 29 | | |

9d4a072 passed the same checks: all 19 cases with the same counts, the
ingress benches (48 of 48), the fault target, `make lint`, M028 and the
planted faults (44 of 44 caught). The other steps were checked only with
the timestamper's unit testbench and its lint, each passing.

The unit testbench has a new case, "first write after a core reset clears
the stale TS, overflow TS, A_s and last frame". It fills the four fields of
two services, resets the core and checks that the first write after the
reset clears them, from a header for one service and from the walk for the
other. With the fresh term taken out of the stale lanes' enable (on
df0452d) it fails with 21 passed, 1 failed, the stale TS 003451c0 kept for
both services. With the fresh term taken out of the frame lane's enable
(on 0d21798) it fails with 21 passed, 1 failed, the walk leaving last
frame 768 for service 12. It also passes on base. It sends the header at a
frame tick, because the bench
counts the cycle from the reset until the first tick after it, while the
unit's count has no reset, and the release frame of a header sent before
that tick differs by one (seen on base and on this change alike).

The fault target of `tb/unit/ingress` plants the moved overflow limit on
the rewritten compare, `at_least(13'(s4_fill[8:0]), 13'd257)` to `13'd256`.

## What was not run, and what is left

- The die was synthesized and packed only. It was not placed or routed.
- Not run: line coverage (`make -C tb/coverage`), the netlist smoke run
  (`make -C tb/netlist`) and the mutant rows of other files. No mutant row
  was added for the lane enables, and their plants above were made by hand.
- `doc/interface.rst` (memory collisions) still says that a read of the
  service table against a walk write-back is forwarded. After this change
  that read cannot occur.
- The pending-command flags still have four read copies each (96
  positions). Reading the walk's and the snapshot's flags one cycle later
  would save two copies, but would let a command taken in the cycle before
  the walk's read be applied one pass earlier, so we left it.
- The eight local bits in distributed RAM (96 positions and their read
  select) remain, because the three block RAMs hold 108 bits and no field
  can be dropped.
