# Area of the loop engine

Each loop engine took about 2,600 LUT positions, and the four of them 10,324
on base, the largest block of the die after the mappers. We cut one engine from 2,624 to 2,060 LUT positions
(-564, 21%) measured alone, with the DP16KD and MULT18X18D counts unchanged
at 5 and 4. The largest single cut keeps e at the 16 bits that the filter
uses, which lets the release frame m move into the event block RAM and
removes the tag table of 32 DPR16X4. That change alters what the trace port
gives for an e outside -32768 to 32767, which the mapper never sends (see
below). The aim of 700 positions per engine is not met.

Base is 5deed58. The steps below were merged into this repository as one
commit, so their hashes are not in its history:

| Commit | Change |
|---|---|
| f95096e | clamp edge flags in the state word instead of the bound adders of the hold test |
| 0ac3db9 | F after a reset from the filter, command lag on one chain, first-scan flag, one adder for the aged count |
| bafdc96 | frames of the visit and trace from the scan's own frame register, hold test from the multiplier operands |
| 165a26e | clamp compares on the low 23 bits against the bound of the step's own side |
| d886a22 | e kept saturated to 16 bits, m moved into the event block RAM, tag table removed |
| 7f64c37 | event age tested from the q2 registers (the timing fix of d886a22) |
| f978e80 | hold test written as an OR of the two edge conditions, row M048 moved to it |

The RTL of the final commit is that of f978e80. Later commits change only
this record, `doc/spec.rst` and the unit Makefile.

## Where the positions went

On base, out of context, the engine took 2,624 positions: 1,304 LUT4, 285
CCU2C and 125 DPR16X4. We named the cells after the nets they drive. The
command due table (40 DPR16X4) and the tag table (32) took 354 and 288
positions with their 8-to-1 read selects, the hold test of the filter about
200 (two 33-bit bound adders, two 33-bit compares and the zero tests of Ki
and e), the snapshot select 101, the gain tables 144 and the pending flag
words about 175. The two 32-bit register counters take 32 CCU2C and wrap by
the register map, so they stay.

The five DP16KD hold the state word (3), the command's F_nom and profile (1)
and the event (1). Every one of them is read by the scan in every cycle, so
a table can join a block RAM only if it has the same write port and fits in
the spare width. That is why the due table stays in distributed RAM: the
command's block RAM has one spare bit and the due word needs 19.

## Changes

- Hold test. The filter held I by comparing the F in force with
  `F_nom +- (F_nom >> 9)` in 33 bits. Since F is F_nom plus a clamped step,
  F sits at F_lo exactly when the step is the lower bound, and at F_hi
  exactly when it is the upper bound and `F_nom + (F_nom >> 9)` stays below
  2^32. The clamp compares now include equality, so their result marks the
  edge, and the two flags are stored in the state word (101 to 103 bits, in
  the same three block RAMs). A reset or command sets both flags only for
  `F_nom < 512`. The test itself uses the saturated e and the halves of Ki
  that the multipliers already register (-131 at f95096e, -52 with the
  frames at bafdc96).
- F after a reset. With I = 0 and no run the filter's F is F_nom, so the
  visit takes the filter's F after an add, a re-rate or a fresh visit, and
  the 32-bit select of F_nom in the q2 stage goes.
- Command lag. `L - n0 + 3 >= 0` is tested on `L - n0` with a LUT test of
  its top bits, one carry chain instead of two.
- Fresh visits. Every visit of the first scan after a loop reset comes
  before its service's first write-back, so a flag set at the first scan
  start replaces the compare of the scan index with the write-back count.
  The count stays for the snapshot.
- Aged count. The two increments are added as one 2-bit operand.
- Frames. The scan keeps its own frame in a register, and the visit and the
  trace carry it, instead of selecting by parity three times. The write-back
  still selects by parity for `vis_frame`.
- Event width. e is saturated on entry to the event FIFO. The FIFO narrows
  from 57 to 41 bits (15 to 11 DPR16X4), and the event block RAM holds
  `{m, kind, e}` in 34 bits, so the tag table goes (-321 at d886a22). The
  filter's own saturation of e goes with it, and the saturation moves to the
  core side of the FIFO.

The aged count, the overrun count, the visits and the filter results are
meant to stay as on base for every input. The unit testbench compares them
with its own reference and passes, and so do the top-level cases, but no
equivalence check against base was made. The trace differs for an input e
outside -32768 to 32767: `trc_error` gives e saturated, where base gave it
as received. `doc/units.rst` defines `ev_error` as already saturated, and
the mapper sends `{{16{s}}, e[15:0]}`, so at the top level nothing changes,
and the trace ports are left open there anyway. The unit testbench sends
such errors, so its trace check now expects the saturated value
(`traced_error` in `tb_loop_engine.sv`). Its filter reference is unchanged.

## Before and after, out of context

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top loop_engine; synth_ecp5 -top loop_engine -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top loop_engine --depth 1
```

The last column repeats the synthesis with `hierarchy -top loop_engine;
delete -port loop_engine/w:trc_*` before `synth_ecp5`, because
`converter_top` leaves the trace ports open. Each step was synthesized from
its committed unit files.

| Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | Without trace |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| base | 2624 | 1304 | 285 | 125 | 3127 | 5 | 4 | 2612 |
| f95096e | 2493 | 1301 | 221 | 125 | 3092 | 5 | 4 | 2468 |
| 0ac3db9 | 2421 | 1237 | 217 | 125 | 3094 | 5 | 4 | 2402 |
| bafdc96 | 2369 | 1185 | 217 | 125 | 3156 | 5 | 4 | 2374 |
| 165a26e | 2373 | 1193 | 215 | 125 | 3158 | 5 | 4 | 2371 |
| d886a22 | 2052 | 1088 | 215 | 89 | 3046 | 5 | 4 | 2043 |
| 7f64c37 | 2056 | 1092 | 215 | 89 | 3045 | 5 | 4 | 2050 |
| f978e80 | 2060 | 1096 | 215 | 89 | 3045 | 5 | 4 | 2043 |

Equivalent rewrites move the LUT4 count by a few through ABC (f978e80 only
rewrites the hold test of 7f64c37), so the 165a26e and f978e80 rows are
within noise of the row before.

## Whole die

`make BUILD=build/area/top-base synth pack` in a worktree of base and
`make BUILD=build/area/top-final synth pack` on f978e80, then
`python3 scripts/area_by_unit.py <netlist> --depth 2` for the engines:

| | Base | f978e80 | Device |
|---|---:|---:|---:|
| LUT4 positions | 73,151 (87.5%) | 70,764 (84.6%) | 83,640 |
| TRELLIS_COMB | 76,878 (91.9%) | 74,415 (89.0%) | 83,640 |
| TRELLIS_FF | 50,146 | 49,882 | 83,640 |
| DP16KD | 183 | 183 | 208 |
| `g_group[*].u_loop`, LUT positions | 10,324 | 8,007 | |
| `g_group[*].u_loop`, LUT4, CCU2C, DPR16X4 | 5,000, 1,162, 500 | 4,109, 881, 356 | |

The four engines take 2,317 positions fewer, 579 each, and the die 2,387
fewer. Other instances move by up to 510 positions either way (the store
gains 510 and the rest of the groups lose 477) without a change of their
RTL, because the flattened netlist names LUTs after the nets they drive.
The die stays above the 70% target. Neither netlist was placed.

## Timing out of context

`make -C tb/unit/loop_engine ooc PNR_SEEDS="1 2"`, final figures of
nextpnr, MHz:

| RTL | loop_clk (107), seeds 1 and 2 | core_clk (133), seeds 1 and 2 |
|---|---|---|
| base (`runs/ooc-loop_engine.md`, run 15, not rerun) | 127.18, 132.31 | 160.95, 169.18 |
| d886a22 | 108.94, 104.37 (seed 2 missed) | 170.30, 195.12 |
| 7f64c37 | 139.14, 130.89 | 188.82, 188.18 |
| f978e80 | 135.45, 136.50 | 181.03, 185.01 |

At d886a22 the age test of the event took m from the block RAM output,
through the 16-bit lag and the test, into `q2_ev` (seed 2):

```
Info:   clk-to-q  4.26  4.26 Source ev_mem.0.0.DOB4
Info:    routing  1.41  5.68 Net ev_rd[22] (33,22) -> (33,9)
Info:      setup  0.00  9.58 Source q1_ev_LUT4_C_Z_TRELLIS_FF_DI.DI
Info: 5.87 ns logic, 3.71 ns routing
```

A test without a carry chain (compares of m's upper 14 bits with L's and
L's minus one), tried on the working tree and not committed, still reached
only 112.56 and 113.37 MHz, with five LUT levels behind the block RAM. At 7f64c37 the q2 stage registers the pending flag and
takes the test from its own registers. The aged count adds the visit's drop
combinationally from those registers, so it counts at the same edge as
before. On f978e80 the loop_clk path is the event drain again, as on base
(seed 1):

```
Info:   clk-to-q  0.40  0.40 Source snap_addressed_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.38 Source u_event_fifo.rd_ready_LUT4_Z_B_TRELLIS_FF_Q.M
Info: 2.52 ns logic, 4.86 ns routing
Info: Max frequency for clock 'loop_clk': 135.45 MHz (PASS at 107.01 MHz)
```

## Tests

Run on f978e80, the cases from one build of it:

```
make -C tb/unit/loop_engine all                      # lint, then 15 passed, 0 failed
make -C tb/unit/loop_engine seeds JOBS=3             # seeds 1 to 8: 15 passed, 0 failed each
make -C tb/unit/loop_engine fault JOBS=1             # caught, 3 passed, 12 failed
make -C tb/unit/loop_engine fault_windup JOBS=1      # caught, 4 passed, 11 failed
make -C tb/unit/loop_engine fault_age JOBS=1         # caught, 12 passed, 3 failed
make -C tb/unit/loop_engine fault_trace JOBS=1       # caught, 3 passed, 12 failed
python3 scripts/mutants.py run --workers 1 M012 M013 M048   # 3 run, 3 caught
python3 scripts/mutants.py verify                    # every row matches exactly one line
make lint                                            # passed
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>   # three side by side
make -C tb/top planted JOBS=3                        # 44 of 44 plants caught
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

`fault_trace` is new. It plants a trace of e extended with zeros, and the
changed trace check fails on it (`service 0 used a kind 0 event (e 32768)
of frame 12 that was never sent`). The check was also seen to fail the other
way: on d886a22 with the testbench of base, the arithmetic corners phase
failed, because base expects the raw e in the trace. `fault_age` now plants
the removal of the age test at q2, and row M048 turns the OR of the two
edge conditions into an AND, so the hold never acts, as before. The unit
testbench passed after each step, and short, resets and c4 also passed on
7f64c37.

## What failed, and what was not done

- d886a22 missed loop_clk at seed 2, as above, and was fixed by 7f64c37.
- The trace of an out-of-range e changed, as described under Changes. If
  the unit must keep the raw e in its trace, d886a22 and 7f64c37 have to be
  dropped, which costs about 320 positions per engine.
- Not met: the aim of 700 positions per engine. The due table (40 DPR16X4,
  354 positions) is the largest part left. Within the specification n0 is
  always the first frame of a multiframe, so the table could keep n0[15:9]
  and take 24 DPR16X4, about 150 positions fewer. The unit testbench sends
  commands for arbitrary frames, and its command phases would need
  rewriting, so this was not done.
- Rejected: a second scan pause when a snapshot meets the write-back of its
  service, which would remove the 101 LUT4 of the snapshot select but moves
  the visits by one cycle. Moving the choice between the new and the kept F
  into the filter's output stage saved nothing (2,047 to 2,053 against
  2,056 to 2,060) and was reverted.
- Not run: place and route of the whole die, and the four-state,
  first-cycle, coverage and netlist benches.
