# Mapper fetch: the take of stage two

On the full die the worst core_clk path ran inside the fetch engine's stage
two. It started at `two_field` (or `two_held`, `two_skip`), went through the
lowest re-read slot, its offset, the held compare and the jump, into the
issue with the request queue's full flag, the end of the entry and the
take, then through the issue count bypass and the subtract into `two_held`,
`one_entry[0]` and `one_keep`. The routed full-die runs of 3394473 (seed 2)
and d9fc4bf (seed 4), listed with `scripts/sdf_paths.py`, show it with 14 LUT
levels at 10.9 to 11.0 ns against the period of 10 ns.

We moved every decision of stage two onto registered flags. The behaviour
at the ports is unchanged cycle for cycle, so the engine still takes one
entry in every cycle and issues the same words at the same time. The base
is c3c46a4 (called base below). The steps below were merged into this
repository as one commit, with the planted-fault rows renumbered M059 to
M062 beside the rows of the registered grant, so their hashes are not in
its history:

| Commit | Change |
|---|---|
| 33a0865 | four registered flags of stage two (jump, a word can be issued, the end with a full and with an open request queue), formed for each next state and selected by the take and the issue |
| 6946f8b | the issue count bypass of the count read registered beside the read, and the held count of place 0 kept in a register |
| c06d411 | the fields of an entry decoded a cycle before the take, from places 0 and 1 |
| 19fd1b6 | the held count of a take that meets a write of the same service taken from stage two, with no subtract |
| 31b4695 | decode input narrowed for lint, planted-fault rows M059 to M062, Fetch paragraph of the specification |
| 2f4f15f | note of row M062, which survives its check |

## What changed

- The take now waits for `one_valid[0]`, `one_hit`, `head_ready`,
  `two_valid`, `two_hit`, the request queue's full flag and two of the
  flags. The slot, offset and held compares are done in the cycle before,
  on the state that the take, a jump, an issue or a passed re-read slot
  will leave, and the result is selected by the take and the issue.
- 33a0865 showed a second cause. The count read of stage one had its
  bypass select in front of the register, so Yosys made the read
  transparent by registering the address of the distributed RAM. The RAM
  and its 128-word output mux then lay in front of the take (out of
  context, `issued_mem.1.0_RAD` to `two_end_room`, 7.62 ns on seed 1). The
  read is now a plain registered read, and the bypass is registered beside
  it and selected afterwards.
- A take that meets a write of the same service's count gets stage two's
  own held count after the write. This relies on the rule that a commit
  drops the entries of its service in stage one and in stage two, so the
  consumed counts of the two places are equal. The lockstep check below
  counted the cases where they differ, and there were none.

## LUT depth

The full-die netlist was not rebuilt. We synthesized `justification_mapper`
with `synth_ecp5 -nowidelut`, as the full flow does, and counted the LUT4
levels between flops, with a carry chain counted once and the distributed
RAM read not counted. The count is a scratch script under `build/` and is
not committed. It gives fewer levels than the full-die listing for the same
logic, so only the change between the two columns is meaningful.

| Flops | base | 31b4695 |
|---|---|---|
| `two_field` to `two_held` and to `one_entry[0]` | 9 | no path |
| `two_held` to `two_held` | 9 | 4 |
| `two_skip` to `two_held` | 9 | 3 |
| any flop to `two_held` | 9 | 6 |
| any flop to the stage-two flags | | 9 |
| any flop to `one_entry[0]` | 9 | 9 |

The path class above is gone. No path runs from `two_field` through the
take any more, and `two_held` is 6 levels deep. The new flags are the
deepest endpoints of stage two at 9 levels. Their cone starts at the
registered count read of place 0 (`fresh_issued`, `fresh_consumed`), goes
through the subtract and the compares with the entry's fields, and ends at
the select by the take. It holds no request queue flag and no issue
decision before the last select. `one_entry[0]` stays at 9 levels through
the queue read pointer, the distributed RAM of the queues and the pick,
which this change does not touch.

## Out-of-context timing

`SEED=<n> RESYNTH=1 OUT=build/ooc_<n> tb/unit/justification_mapper/ooc.sh`,
target 133 MHz on core_clk. The worst path is the last critical path report
of the log. The worst fetch path comes from a second nextpnr run with the
same arguments and `--sdf`, which gave the same Fmax, read with a scratch
copy of `scripts/sdf_paths.py` that treats every flop as core_clk, because
the out-of-context netlist has no clock buffers.

| Commit | Seed | core_clk | Worst core_clk path | In the fetch |
|---|---|---|---|---|
| base | 1 | 142.69 MHz | `u_pack.fill` to `u_pack.frame_overrun`, 7.01 ns | no |
| base | 2 | 148.41 MHz | `v4_turn` to `v5_cnt_valid`, 6.74 ns | no |
| 33a0865 | 1 | 131.27 MHz, fail | `issued_mem.1.0_RAD` to `two_end_room`, 7.62 ns | yes |
| 33a0865 | 2 | 133.37 MHz | `issued_mem.1.0_RAD` to `two_end_room`, 7.50 ns | yes |
| c06d411 | 1 | 144.99 MHz | `two_skip` to `two_end_full`, 6.90 ns | yes |
| c06d411 | 2 | 130.34 MHz, fail | `v4_slot_ok` through commit logic of the fetch to a back flop, 7.67 ns | no |
| 19fd1b6 | 1 | 143.84 MHz | `v2_fill` to `v3_room_off`, 6.95 ns | no |
| 19fd1b6 | 2 | 146.05 MHz | `v3_base` to `v4_slot_present`, 6.85 ns | no |
| 31b4695 | 1 | 146.20 MHz | `cq_frame` to a `count_valid` enable, 6.84 ns | no |
| 31b4695 | 2 | 145.14 MHz | request queue count to `two_end_room`, 6.89 ns | yes |

loop_clk passes on every run (119.12 and 122.68 MHz on 31b4695, 122.20 and
121.67 MHz on base).

The worst paths of the fetch alone, from the SDF runs:

| Commit, seed | Worst fetch path | Worst to `two_held` | Worst to the flags |
|---|---|---|---|
| base, 1 | urgent queue read pointer to `one_entry[0]`, 6.80 ns | `issued_mem` read address to `two_held`, 6.11 ns | |
| base, 2 | normal queue read pointer to `one_entry[0]`, 6.46 ns | `issued_mem` read address to `two_held`, 6.41 ns | |
| 31b4695, 1 | normal queue read pointer to `one_entry[0]`, 6.65 ns | request queue count to `two_held`, 5.43 ns | urgent queue write pointer to `two_end_full`, 6.33 ns |
| 31b4695, 2 | request queue count to `two_end_room`, 6.89 ns | request queue count to `two_held`, 6.26 ns | the same as the worst fetch path |

Yosys names the request queue's count flop after `str_gnt`
(`str_gnt_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q`), and its output drives
the queue's take.

On seed 2 the final commit is 3.3 MHz below base, and its worst path is now
in the fetch, from the request queue's count through the take into the
flags (8 cells, 1.85 ns logic and 5.04 ns routing). Base seed 2 had its
worst path in the back, so the seed moved the placement as much as the
logic. One more variant selected the next flags by the full flag last. It
gave 143.97 and 141.32 MHz and was dropped, not committed.

## Checks

All on 31b4695 unless noted. 2f4f15f changes only the note of a table row,
and `mutants.py verify` and this record were checked on it.

| Check | Command | Result |
|---|---|---|
| unit testbench | `make -C tb/unit/justification_mapper run JOBS=3` | 206 passed, 0 failed (queue_peak 0 queue drops, fetch_limit 0 prefetch misses) |
| top-level build | `make -C tb/top build JOBS=3` | built |
| top-level cases | `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, all 19 cases | every class passes in every case, for example short 27 passed, full 26, resets 29, owed 24, 0 failed |
| lint | `make lint` | passes |
| planted-fault rows | `python3 scripts/mutants.py verify` | every row matches exactly one line |
| planted-fault runs | `python3 scripts/mutants.py run M055 M056 M059 M060 M061 M062 --workers 1` | M055, M056 and M059 to M061 caught, M062 survived (below) |
| top-level plants | `make -C tb/top planted JOBS=3` | all 44 plants caught |

M062 turns `!two_valid || two_hit` in the end of the entry into
`!two_valid && two_hit`. An entry of stage two whose service is committed
is then not ended. It waits while the hit lasts and afterwards issues the
rest of its words. The lockstep check below sees different store requests
from cycle 39 of seed 1, but all 206 unit tests pass (fetch_limit counts
1,762 re-reads instead of 1,776). The row stays in the table as a miss of
the unit testbench. It was not run against the top-level testbench.

The 19 top-level cases also passed on 19fd1b6, which differs from 31b4695
only in the arguments of the decode function.

A lockstep check, not committed, ran the base `mapper_fetch` (renamed) and
the new one side by side in Verilator with random commits, posts, store
writes, grants and errors, on 4, 16 or 128 services in turn, and compared
every output in every cycle. On every step commit it ran 2,000,000 cycles
on at least seeds 1 to 3 (seeds 1 to 8 on 33a0865, 1 to 4 on 31b4695) with
no mismatch. A run has about
370,000 takes, 98,000 of them meeting a write of the same service, 19,000
jumps and 275,000 reads, and the request queue is full in about 350,000
cycles with stage two busy. On copies of 33a0865 it failed on three planted
faults (the issue step without its +1, the bypass select of the take flags
left out, the bypass without the write), with the first mismatch in cycle
54 or 90 of seed 1.

## Not run

- No full-die synthesis, placement or routing, so the full-die LUT depth
  and slack after the change are not known.
- No formal equivalence between base and the new unit.
- Seeds other than 1 and 2 out of context.

## Test for M062

M062 is now caught by the unit testbench. The check `read_window` was
added at f3e713b (base plus one commit, testbench and table note only, no
RTL change). It takes every granted store read and requires its word to lie
in the four ring words from the base that the latest commit of its service
wrote, or in the four words of the commit before while reads issued up to
that commit may still leave the request queue. With M062 planted, six
tests fail on it (deferral, crossing, crossing_mixed, commands, resets,
fetch_limit), and the other 230 checks still pass. The derivation, the
commands and the figures are in `runs/m062.md`.
