# Fetch stage one: own full flag and early compares

On the release candidate (RTL of 300aad7) the committed seed 6 missed
core_clk by 0.006 ns and seed 1 by 0.677 ns, both on the take of stage one
in the fetch of group 2 (`runs/release-1.0.md`, README known issue 2). We
changed `rtl/mapper_fetch.sv` in two steps, 86e2f57 and 3365085, and kept
the cycle behaviour of the fetch. The full-device figure is still to come
from the next layout run, because no place and route of the whole design
was made with this change.

## Cause

The seed 6 path started at a flop placed beside the store at (31,31) whose
net is named `u_store.r0_valid_TRELLIS_FF_Q_DI_LUT4_Z_B`. In the device
netlist of 300aad7 (`make synth`, SHA-256 `9b6f06dd...`) that net is a bit
of the request queue count `req_count`. The count drives `str_req` and
`str_more` into the store's arbiter, which all four groups share, and
through `req_full` it drives `two_done` and the take. With one flop for
both loads the placer pulled it to the arbiter, 2.20 ns from the fetch.

The seed 1 path started at `one_entry[0]`, whose index also addresses the
count and base memories through `read_index`. The keeps of stage one
waited for a live commit compare of every place, a carry-chain compare of
every place against `commit_upto` for the retire, and, through the take,
the index compare of the issue count bypass.

## Fix

- 86e2f57: `req_full` is a register of its own under `keep`, loaded with
  the full state of the next count. Stage two, the take and the queue
  places read it, and the count drives only `str_req`, `str_more`,
  `req_pop` and the place selects.
- 3365085: only the entry popped in the last cycle is compared live, from
  a copy of its index. Every other place carries `one_hit`, registered a
  cycle early and moved with its entry. The skip and the sweep compare of
  the retire are registered in the pop cycle, each queue head against
  `commit_upto` before the pick, so `commit_upto` is now counted from
  `cmr`. The index compare of the bypass (`one_same`) is registered for
  the entry under `head_ready`.

In the device netlist of 3365085 (SHA-256 `091de2da...`) there is one
flop with `keep` for the full flag in each group. Its Q reaches stage one
and stage two and no store cell. The count flops of group 2 reached 175
fetch flops before, among them the 39 of `one_entry`, `up_fields` and
every register loaded by the take. They now reach only the request queue
places, `fly_valid`, the full flag and the store's arbiter and grant.

## Before and after

Before is d56c357, whose RTL is that of 300aad7. After is 3365085. LUT
levels come from `scripts/lut_depth.py`, which counts LUT4 and CCU2C as one
level each. The device netlist is that of `make synth` (`-nowidelut`), with
`F='g_group\[2\]\.u_map\.u_back\.u_fetch\.'`:

```
python3 scripts/lut_depth.py build/flow/synth/converter_top.json --top converter_top \
  --start "$F" --end "${F}(one_entry|up_fields)"
```

The start pattern of the other rows names the start flops: `${F}one_entry`,
the count flops (`two_hit_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI` before,
`two_hit_LUT4_B_1_Z_LUT4_D_Z_TRELLIS_FF_DI` and its `_Q_TRELLIS_FF_Q_1`
after) and the kept full flag (`req_pop_LUT4_C_Z_TRELLIS_FF_DI`). The
mapper rows use `justification_mapper.json` of the out-of-context run,
`--top justification_mapper`, with `u_fetch\.` in place of `$F`.

| Measure | Before | After |
|---|---:|---:|
| device, any fetch flop to `one_entry` and `up_fields` | 13 (4 CCU2C, 9 LUT4) | 8 (8 LUT4) |
| device, request count to `one_entry` and `up_fields` | 12 | no path |
| device, full flag (own flop) to `one_entry` and `up_fields` | | 6 |
| device, `one_entry` to `one_entry` and `up_fields` | 13 | 3 |
| mapper, any fetch flop to `one_entry` and `up_fields` | 8 | 6 |
| mapper, `two_flags` and `two_took` to `one_entry` and `up_fields` | 7 | 6 |
| mapper, worst in the fetch | 9 | 9 |
| mapper out of context, core_clk, seed 1 | 141.62 MHz | 152.04 MHz |
| mapper out of context, core_clk, seed 2 | 147.23 MHz | 144.45 MHz |
| mapper out of context, loop_clk, seeds 1 and 2 | 127.49, 121.71 MHz | 125.19, 120.90 MHz |
| die, Yosys cells | 43,057 LUT4, 5,543 CCU2C, 47,951 FF | 43,116 LUT4, 5,528 CCU2C, 48,003 FF |

The seed 6 chain in the device netlist of d56c357 runs from the count
flop through nets named after `two_took_bypass`, `two_hit`, `one_take`,
`one_hit` and `one_keep` to `up_fields`, as in the routed path. The
out-of-context runs (`SEED=1 RESYNTH=1 OUT=... tb/unit/justification_mapper/ooc.sh`,
then `SEED=2`) pass 133 MHz before and after. Their worst paths lie in the
queue age counters of the fetch on both sides, not in stage one, and the
moves between the two sides are within the spread of seeds.

## Tests

A lock-step harness in the build folder ran the former and the changed
fetch side by side and compared every port and the stage-one state
(`one_valid`, `pop_place`, the valid entries, `head_ready`, `two_done`,
the take and the bypass under `head_ready`) in every cycle. Random
commits, posts, store writes, ticks and grants ran for 4 x 2,000,000
cycles, and the whole unit bench ran through it (398,828 cycles, no
mismatch, 297 passed):

```
LOCKSTEP group 0: 2000001 cycles, 841428 takes, 94441 first-cycle drops (79559 retired), 23325 hit drops, 46793 bypasses at the head, 767273 full cycles, 0 mismatches
```

It caught four faults planted in the changed fetch (a wrong case of
`one_same`, `req_full` without the pop, a wrong select of `one_hit[1]`,
`<=` in `pop_below`), for example `LOCKSTEP MISMATCH group 0 cycle 458:
one_valid`.

| Check | Command | Result |
|---|---|---|
| mapper unit bench | `make -C tb/unit/justification_mapper run` | 297 passed, 0 failed (86e2f57 and 3365085) |
| lint | `make lint`, `make -C tb/unit/justification_mapper lint` | pass |
| planted faults of `mapper_fetch.sv` | `python3 scripts/mutants.py run M055 ... M074 --workers 1` | 11 of 11 active rows caught, M074 survives as its listed miss |
| top level | `make -C tb/top short`, `admit`, `move`, `readd`, `r2`, `full` | 27, 26, 27, 25, 26 and 27 classes pass |

r2 reads fetch backlogs of 109, 149, 181 and 138 in the four groups and
full reads none, as before. Row M072 of `tests/mutants/table.csv` follows
the retire to its new line. With the old row, `mutants.py verify` failed
(`M072: match occurs on 0 lines`).

## Not run or not checked

- No place and route of the whole design. The core_clk figure of the
  device, on seed 6 and the sweep, is still to come from the next layout
  run.
- The other top-level cases, `make -C tb/top planted`, the first-cycle
  bench, the netlist smoke run and coverage were not run.
- The lock-step harness is a build product and is not committed. It is
  simulation, not a proof of equivalence.
- In both netlists `cmr_index` of the fetch is merged with `v5_index` of
  the mapper back, which also feeds the back's `cnt_service`. Both loads
  lie in one group, and it was left alone.
- The new register `pop_below` is loaded from the queue heads through a
  carry chain. It did not show as the worst path of either out-of-context
  run.
