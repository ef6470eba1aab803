# Area of the loop engine, due table and filter widths

We cut one loop engine from 2,060 to 1,810 LUT positions (-250, 12%)
measured alone, with the DP16KD and MULT18X18D counts unchanged at 5 and 4
and 124 flip-flops fewer. Three changes make it up. The command due table
keeps only the multiframe of n0 (-155), the filter forms `K * e` and the sums
after it in 36 and 37 bits instead of 48 (-42), and the low clamp is tested
and applied without forming `-m` (-53). The engine's ports are meant to
behave as on base for every n0 on a multiframe boundary and every filter
input. The testbenches and every top-level case pass, but beyond the filter
runs below no equivalence check against base was made. An n0 inside a
multiframe, which the command processor never sends, now takes effect at
the next boundary (see below). On the whole die the four engines
take 985 positions fewer, and the die packs at 65,812 of 83,640 LUT
positions (78.7%) instead of 66,821 (79.9%), still above the 70% target.

Base is 75d04a3. The steps below were merged into this repository as one
commit, so their hashes are not in its history:

| Commit | Change |
|---|---|
| 48f41df | due table holds op and n0[15:9], n0 inside a multiframe moved to the next boundary |
| 7c8a7b1 | products in 36 bits with a flag for larger ones, sums in 37 bits |
| 6c22e42 | low clamp tested as `d + m <= 0`, `-m` applied through the carry in of the F adder |

## Where the positions went

On base the due table took 354 positions, 40 DPR16X4 for 128 words of 19
bits (set bit, op, n0) and 114 LUT4 of 8:1 read selects. The filter took
466 (131 CCU2C and 204 LUT4), mostly carry chains: the two 48-bit sums
(24 CCU2C each), the two 32-bit partial product sums (16 each), the F adder
(17), the negation of the bound (12) and the two 23-bit clamp compares. On
6c22e42 it takes 371 (98 CCU2C and 175 LUT4), and the rest of the engine
1,439 instead of 1,594. Where those go is described in `runs/area-loop.md`.

## Changes

### n0 on multiframe boundaries

n0 reaches the engine only from the command processor, and only on a
boundary. A batch takes `{frame_now[15:9] + 2, 9'd0}`
(`rtl/command_processor.sv`, state `S_WAIT_POS`), and a cancel takes the n0
of the command it cancels or, once that has passed, `{frame_now[15:9],
9'd0}` (`repair_tag`). `cmd_l_frame` resets to zero. `doc/interface.rst`
gives the same rule for the host (every command of a batch gets the first
frame of the multiframe after next). Base would have applied an n0 inside a
multiframe at the visit of loop frame n0-3, like any other.

The due table now holds the set bit, op and n0[15:9], 10 bits in 24
DPR16X4. The age test `L - n0 + 3 >= 0` keeps its form, with L's own low 9
bits as the low bits of `L - n0`, so its carry chain is 7 bits long. The
intake rounds an n0 inside a multiframe up to the next boundary, so such a
command takes effect at or after n0, never before. `doc/spec.rst` (Service
commands) says so. Cutting n0 to the boundary before it would have saved 9
more positions (1,896), but then the command could take effect up to 511
frames before n0.

The mapper's own command table still holds n0 in full. For an n0 inside a
multiframe the two units would therefore disagree, which no input at the
pins can cause.

### Narrower products and sums

The high partial product `Kh * e` (Kh the signed upper half of the gain)
decides the size of `K * e`. When it lies outside 19 bits, `|K * e|` is
above `2^34 - 2^31`, so both `I + Ki * e` and `I + Kp * e` lie outside 32
bits with the sign of that partial product. The filter then only carries a
flag and the sign, and the integrator saturates, or the step clamps, by the
sign. Any other `K * e` fits 36 bits, and the sums after it fit 37. The
partial product sums shrink from 32 to 20 bits and the two 48-bit sums to 37.
The step test and the saturation test check the flag first. The planted
fault of `make fault` (the step shift made logical) still changes the result,
because the sign of a small step is still taken from the shifted word.

### Low clamp without -m

The filter formed `-(F_nom >> 9)` with a 24-bit negation, compared the
step's low 23 bits with it and loaded it as the clamped step. A small
negative step d is now at or below `-m` exactly when `d + m` is not
positive, which one 24-bit adder and a zero test give. The clamped step
loads `~m`, and the F adder adds `below` as its carry in, which Yosys
merges into the chain (17 CCU2C as before). The negation and its two
24-bit register stages go, and the adder takes the place of the compare.

## Before and after, out of context

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top loop_engine; synth_ecp5 -top loop_engine -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top loop_engine --depth 1
```

Each row is synthesized from the committed unit files of its commit. The
last column repeats it with `hierarchy -top loop_engine; delete -port
loop_engine/w:trc_*` before `synth_ecp5`, because `converter_top` leaves
the trace ports open.

| Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | Without trace |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| base | 2060 | 1096 | 215 | 89 | 3045 | 5 | 4 | 2043 |
| 48f41df | 1905 | 1037 | 215 | 73 | 3027 | 5 | 4 | 1910 |
| 48f41df, n0 cut down instead of rounded up (not committed) | 1896 | 1036 | 211 | 73 | 3027 | 5 | 4 | |
| 7c8a7b1 | 1863 | 1039 | 193 | 73 | 2969 | 5 | 4 | 1860 |
| 6c22e42 | 1810 | 1008 | 182 | 73 | 2921 | 5 | 4 | 1810 |

## Whole die

`make BUILD=build/die-base synth pack` in a worktree of base and
`make BUILD=build/die-final synth pack` on 6c22e42, then
`python3 scripts/area_by_unit.py <netlist> --depth 2` for the engines:

| | Base | 6c22e42 | Device |
|---|---:|---:|---:|
| LUT4 positions at pack | 66,821 (79.9%) | 65,812 (78.7%) | 83,640 |
| TRELLIS_COMB | 70,018 (83.7%) | 68,997 (82.5%) | 83,640 |
| TRELLIS_FF | 47,061 | 46,565 | 83,640 |
| DP16KD | 183 | 183 | 208 |
| `g_group[*].u_loop`, LUT positions | 8,023 | 7,038 | |
| `g_group[*].u_loop`, LUT4, CCU2C, DPR16X4 | 4,119, 884, 356 | 3,812, 737, 292 | |

The four engines take 985 positions fewer, 246 each, and the die 1,009
fewer. Other instances move by up to 569 positions either way (the framer
loses 569 and the host interface gains 198) without a change of their RTL,
because the flattened netlist names LUTs after the nets they drive. Neither
netlist was placed.

## Timing out of context

`make -C tb/unit/loop_engine ooc PNR_SEEDS="1 2" BUILD=<folder>`, final
figures of nextpnr, MHz:

| RTL | loop_clk (107), seeds 1 and 2 | core_clk (133), seeds 1 and 2 |
|---|---|---|
| base | 135.45, 136.50 | 181.03, 185.01 |
| 48f41df | 129.75, 136.59 | 169.72, 181.49 |
| 6c22e42 | 136.59, 131.39 | 185.53, 175.78 |

Both seeds pass both clocks on every commit, and base gives exactly the
figures of `runs/area-loop.md` again. 7c8a7b1 was not placed. On
6c22e42 the loop_clk path of both seeds runs from `scan_index` through the
scan start and the event age at the drain into `old_next`, which none of
the changes touched (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source scan_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.61 Source old_next_TRELLIS_FF_Q.M
Info: 2.77 ns logic, 4.84 ns routing
Info: Max frequency for clock 'loop_clk': 131.39 MHz (PASS at 107.01 MHz)
```

On 48f41df the path of seed 1 ran from `q2_frame` through the event age
test at the visit into the aged-event counter's carry chain, which the
change did not touch either. The figures move by up to 5 MHz with the
placement.

## Tests

### Unit testbench

The command phases of `tb_loop_engine.sv` now send n0 on boundaries. A
phase waits for the tick of the frame that lies a given lead before a
boundary and takes that boundary as n0, and the reference moves an n0
inside a multiframe to the next boundary, as the engine does.

- Commands at their frames. One add in four names the boundary and three
  name one, two or three frames before it, which the engine moves to the
  boundary. A new check requires at least 96 such commands. The re-rates
  and deletes share one boundary (the deletes were one frame later on
  base), and the re-adds take the next one.
- Command during its visit. Ten multiframes with four services each give
  the 40 pairs of base. The second command of a pair has the n0 of the
  first, so it is due at once and, written after the read, is applied one
  frame after the first, as on base.
- Random traffic. Six commands in eight name the next boundary at least
  four frames ahead, one the start of the running multiframe (due at once,
  as a cancel sent after its n0 is) and one a frame four to nine ahead, as
  on base.
- Loop reset in mid-frame. Each round waits for the frame five before a
  boundary, so the command's visit of n0-3 still falls in the reset.

Every check of base is kept. Lost coverage: commands no longer take effect
in four consecutive frames, and the second command of a pair is applied as
a late command instead of at its own n0-3. The waits for boundaries make the
run longer (1,591,598 visits on seed 1 against 449,966) and lower the number
of applied commands (627 against 736), while late applications rise from 6 to
99. The branch of the due test in which `L - n0` lies in 32765 to 32767
(a command pending for half the range of the frame number) was reached
neither on base nor now.

`make fault_n0` plants the n0 cut down to the boundary before it, and the
testbench fails on it:

```
ERROR 51246850 ps [commands at their frames] service 1 frame 65528: F db3977d5 B 14 active 1 add 1, expected 00000000 0 0 0
11 passed, 4 failed
```

### Filter testbench

`tb_loop_filter.sv` (target `filter`, part of `all`) drives `loop_filter`
alone with 5,000,000 random inputs and compares every output with the
64-bit arithmetic of `doc/spec.rst` (Loop filter), including the edge
flags, the side band and the marks. Three gains in eight put `Kh * e`
within a few units of `+-2^18`, and one input in four puts the step at a
bound or next to it. On 6c22e42 it passes with 4,375,533 checks (I held
1,322,596 times, saturated 1,024,389, step clamped 3,274,589 and at a bound
365,088). The same bench passes on the filter of base (1,750,279 checks of
2,000,000 inputs, run by hand). `make fault_filter` plants a large-product
flag that acts only above 21 bits, so `K * e` wraps in 36 bits, and the
bench fails with 2,962 errors in 437,562 checks. By hand, a low clamp
without its zero test (`d + m == 0` left out) failed with 17,782 errors in
437,562 checks, on the edge flags. Before the steps were committed, the
filter of 7c8a7b1 was also run in lock-step against the base filter in a
harness of the build folder, 20,000,000 random inputs without a mismatch,
and a flag threshold of 21 bits planted there gave 18,344 mismatches in
2,000,000. That harness is not in the repository.

### Runs

All on 6c22e42:

```
make -C tb/unit/loop_engine all JOBS=1            # lint, 15 passed, 0 failed, filter 4,375,533 checks, 0 errors
make -C tb/unit/loop_engine seeds JOBS=1          # seeds 1 to 8: 15 passed, 0 failed each
make -C tb/unit/loop_engine fault JOBS=1          # caught, 3 passed, 12 failed
make -C tb/unit/loop_engine fault_windup JOBS=1   # caught, 4 passed, 11 failed
make -C tb/unit/loop_engine fault_age JOBS=1      # caught, 12 passed, 3 failed
make -C tb/unit/loop_engine fault_trace JOBS=1    # caught, 3 passed, 12 failed
make -C tb/unit/loop_engine fault_n0 JOBS=1       # caught, 11 passed, 4 failed
make -C tb/unit/loop_engine fault_filter JOBS=1   # caught, 2,962 errors
python3 scripts/mutants.py verify                 # every row matches exactly one line
python3 scripts/mutants.py run --workers 1 M012 M013 M048   # 3 run, 3 caught
make lint                                         # passed
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>   # three side by side
make -C tb/top planted JOBS=2                     # 44 of 44 plants caught
```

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

full took 525 s. Every case also passed on 7c8a7b1. The rows of
`tests/mutants/table.csv` for the two files (M012, M013, M048) match lines
that the change did not rewrite, so they are unchanged.

## What failed, and what was not done

- The filter testbench first ran its bound stimulus with a target that was
  computed only once, because a variable declared with an initializer in
  the stimulus loop is static. The low count of steps at a bound showed it,
  and the committed bench assigns the target in every iteration.
- Not run: place and route of the whole die, `make seeds`, the four-state,
  first-cycle, coverage and netlist benches, and out-of-context seeds 3 to 5.
  `make -C tb/top planted` ran with two jobs instead of three.
- No row of `tests/mutants/table.csv` plants a fault in the new logic (the
  multiframe of n0, the large-product flags, the low clamp). The unit
  targets `fault_n0` and `fault_filter` cover the first two, and the third
  was planted by hand only.
- Left alone, measured by naming the cells after the nets they drive. The
  marks that keep a command pending when it is written while
  its service's visit is in flight take 105 positions (tied to zero in a
  trial on 48f41df, 1,905 to 1,800). A cheaper scheme that toggles the set bit at each
  command would lose a command when two for one service arrive within one
  visit, which the unit's port allows. The snapshot select of the state
  word takes 101 LUT4, and only a second scan pause, which moves the visits
  by a cycle, removes it (see `runs/area-loop.md`). The gain tables take 24
  DPR16X4 because three reads of 32 bits are made in every cycle.
