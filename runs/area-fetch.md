# Area of the mapper's fetch engine

We measured the fetch engine of the mapper (`rtl/mapper_fetch.sv` with its
queues in `rtl/mapper_fifo.sv`) and cut what the function does not need.
Each mapper falls from 10,071 to 9,966 LUT positions with `-nowidelut`, so
the four mappers lose 420. The DP16KD count stays at 16 per mapper. The aim
of 800 positions per fetch is far from met. The largest item found, the
collision select that Yosys puts behind the ring's block RAMs (326 positions
per mapper), was removed, tested and then put back, because without it
core_clk out of context fell by about 5 MHz (see below). What is left is
mostly distributed RAM and its read selects.

The base is 5deed58. The steps below were merged into this repository as one
commit, so their hashes are not in its history:

| Commit | Change |
|---|---|
| 09e3fd5 | ring read undefined on a write of the same slot and service, written end compare in bits |
| 32765ed | request queue in flip-flops, stage one keeps the queue word |
| b00458f | ring collision select restored, specification rows |

## Changes kept

- Written end. The table keeps the newest written word instead of the word
  after it, which removes a 10-bit incrementer. The good test of word
  `base + k` then asks whether the newest word lies `k` to `k + 31` words
  above the base, which is the rule `1 <= end - w <= 32` of the
  specification. The eight 10-bit compares (25 CCU2C) became a zero test of
  bits 9 to 6 and a little bit logic.
- Request queue. `mapper_fifo` builds a queue of two entries from two
  registers, with the head always in the first, instead of six
  TRELLIS_DPR16X4 used to a depth of two. Deeper queues are unchanged, and
  only the fetch's request queue has a depth of two.
- Stage one keeps the 12-bit queue word with a retry flag (13 bits) and
  decodes the skip and limit code when stage two takes the entry. The pick
  select shrinks from 15 to 13 bits and one decoder replaces two.

No function at the unit's ports changes. Stage one and stage two take and
issue in the same cycles as before, and every read gets the same good mark.
Only the head of the request queue while the queue is empty differs, which
no reader uses (`str_req` is low and the flight valid bits stay low).

The good rule was compared with the former one over every end, base and
word offset (4,194,304 cases) with the script below, which passed. With
`lo < k` changed to `lo <= k` in the bit rule it reported 3,072 mismatches
and exited with 1.

```python
import sys
def new_rule(a, k, bad):
    near = (a >> 6) == 0
    low = ((a >> 2) & 7) == 0
    b5 = (a >> 5) & 1
    lo = a & 3
    if k == 0:
        return near and not b5
    hi_ok = (not b5) or (low and (lo <= k if bad else lo < k))
    return near and (((a >> 2) & 15) != 0 or lo >= k) and hi_ok
bad = len(sys.argv) > 1
misses = 0
for end in range(1024):          # word after the newest written word
    for base in range(1024):
        for k in range(4):
            old = k < (end - base) % 1024 <= k + 32
            if old != new_rule((end - 1 - base) % 1024, k, bad):
                misses += 1
print(f"{misses} mismatches in {1024 * 1024 * 4} cases")
sys.exit(1 if misses else 0)
```

We also planted three faults by hand in a scratch worktree of 32765ed and
ran the unit testbench on each:

| Plant | Result |
|---|---|
| two-entry queue pops `second` when `count[0]` is set instead of `count[1]` | caught, basic.region and 20 other classes fail |
| good rule also accepts word `base + k` when the newest written word is the one before it (`>= k - 1`) | caught, lifecycle.region fails (1 of 11,221) |
| good rule also accepts word `base + k` when it lies 32 words below the newest written word (`lo <= k`) | missed, 136 of 136 pass |

The last plant marks good a word that lies 33 words below the end. The
testbench never reads that far behind the written end, so that bound rests
on the exhaustive comparison above only.

## Ring collision select, measured and not kept

Yosys maps each ring slot to a pseudo dual port DP16KD, whose read in the
cycle of a write to the same address is undefined. To keep the old word
that the RTL reads, Yosys delays each write by a cycle and adds an address
compare and a 288-bit select for the read (288 LUT4 named
`u_back.u_fetch.ring_words`). The back never uses the ring word of that
slot in that case. It sees `arr_valid` with `arr_index == v1_index`, sets
`hit_d`, and in V3 takes the check and the window word of that slot from
the arrival. With `no_rw_check` on the ring memories, as the store pool
has, the select goes away and the mapper takes 9,640 positions (09e3fd5
and 32765ed). All unit and top-level tests passed with it.

Out of context, with `ooc.sh` (no `-nowidelut`), seeds 1 to 4, one run at a
time:

| Netlist | core_clk, MHz (133) | loop_clk, MHz (107) |
|---|---|---|
| base | 136.99, 138.73, 137.95, 140.21 | 122.20, 118.61, 122.99, 116.00 |
| 32765ed, with `no_rw_check` | 134.37, 128.02, 136.22, 134.08 | 120.00, 123.56, 115.66, 127.02 |
| 32765ed without `no_rw_check` (the code of b00458f) | 137.61, 139.31, 138.50, 137.70 | 118.13, 118.82, 124.50, 123.12 |

The base figures of seeds 1 and 2 equal those of README. With
`no_rw_check` every core_clk figure is below every base figure, and seed 2
misses 133 MHz. The limiting path then always lies in the back, from
`u_back.v1_done` or `u_back.cmd_before_q` through `v1_clear` and a carry
chain to `u_back.v2_fill` or `u_back.v2_move_low`. Its logic is the same in
both netlists (22 CCU2C and 98 or 100 LUT4 named `v1_clear`), and 5.2 of its
7.8 ns are routing on seed 2, so the placement moved rather than the logic.
Because the cut may not cost core_clk more than noise, b00458f keeps the
select. A shorter path through `v1_clear` in the back would let the 326
positions per mapper be taken.

## Where the positions go now

In the fetch of b00458f, from the cell names of a synthesis of
`mapper_fetch` alone (names follow nets, so the split is approximate):

| Part | TRELLIS_DPR16X4 | LUT positions |
|---|---:|---:|
| ring collision select | 0 | 288 |
| ring generations, four slots of 4 x 128, read select and write enables | 32 | about 300 |
| base word and generation, 14 x 128 | 32 | about 276 |
| normal queue, 12 x 128 | 24 | about 215 |
| written end, 10 x 128 | 24 | about 204 |
| issued counts, two copies of 3 x 128 | 16 | about 150 |
| consumed counts, two copies of 3 x 128 | 16 | about 126 |
| urgent queue, 12 x 64 | 12 | about 110 |
| retry queue, 11 x 32 | 6 | about 90 |
| posts queue, 7 x 8 | 2 | 22 |
| request queue, engine, commit and the good test | 0 | about 400 |

Distributed RAM costs six positions per cell and an 8:1 read select of
seven LUT4 per bit at a depth of 128. Every table above is read at its own
address in every cycle, and none has a spare copy. Issued and consumed are
each read by the commit and by stage one, so each has two copies. Merging
the three fields that the commit writes and stage one reads (generation,
base and consumed, 17 bits) would still need five cells per 16 services.

We did not change the depths of the queues. The commit and the posts can
push more entries than the store port serves when all four groups read, so
the depths are buffer sizes and not bounds. A shallower queue would drop
entries, which the counters show, where the present one does not.

## Before and after

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top justification_mapper --depth 3
```

The fetch rows sum every cell under `u_back.u_fetch`, its queues and ring
slots included.

| Instance | Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| u_back.u_fetch with queues and ring | base | 2,204 | 1,080 | 52 | 170 | 472 | 8 |
| u_back.u_fetch with queues and ring | 09e3fd5 | 1,879 | 795 | 32 | 170 | 450 | 8 |
| u_back.u_fetch with queues and ring | 32765ed | 1,857 | 809 | 32 | 164 | 493 | 8 |
| u_back.u_fetch with queues and ring | b00458f | 2,131 | 1,083 | 32 | 164 | 515 | 8 |
| justification_mapper | base | 10,071 | 6,167 | 680 | 424 | 4,958 | 16 |
| justification_mapper | 09e3fd5 | 9,673 | 5,819 | 655 | 424 | 4,935 | 16 |
| justification_mapper | 32765ed | 9,640 | 5,822 | 655 | 418 | 4,973 | 16 |
| justification_mapper | b00458f | 9,966 | 6,148 | 655 | 418 | 4,996 | 16 |

By instance on base and on b00458f:

| Instance | base | b00458f |
|---|---:|---:|
| u_back.u_fetch | 1,436 | 1,309 |
| u_back.u_fetch.g_slot[*] | 296 | 293 |
| u_back.u_fetch.u_normal | 224 | 261 |
| u_back.u_fetch.u_urgent | 110 | 101 |
| u_back.u_fetch.u_retry | 66 | 142 |
| u_back.u_fetch.u_requests | 41 | 3 |
| u_back.u_fetch.u_posts | 31 | 22 |
| u_back (without its sub-units) | 4,243 | 4,185 |

The queue rows move because their cells are named after the nets they
drive. The mapper loses 32 positions more than the fetch subtree, mostly in
cells of the back and of the top of the mapper that are named after the
fetch's ports.

## Timing out of context

```
SEED=1 OUT=$PWD/build/jm_ooc tb/unit/justification_mapper/ooc.sh
SEED=2 OUT=$PWD/build/jm_ooc tb/unit/justification_mapper/ooc.sh
```

On b00458f:

| Seed | loop_clk, MHz (107) | core_clk, MHz (133) |
|---|---:|---:|
| 1 | 118.13 | 137.61 |
| 2 | 118.82 | 139.31 |

README gives 122.2 and 118.6 MHz for loop_clk and 137.0 and 138.7 MHz for
core_clk, and the base gave the same here. Both clocks of b00458f lie
within the spread of the base over seeds 1 to 4 in the table of the
previous section. Seeds 1 and 2 give exactly the figures of the scratch
netlist without `no_rw_check`, whose code differs only in comments.

## Tests

On b00458f:

```
make -C tb/unit/justification_mapper run      # 136 passed, 0 failed
make -C tb/unit/justification_mapper lint     # passed
make lint                                     # passed
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
python3 scripts/mutants.py verify             # every row matches exactly one line
```

The unit testbench was built with the Makefile's Verilator command at
`-j 3` instead of its `-j 8` and then run with `make run`. It also passed
136 of 136 on 09e3fd5 and on 32765ed, and every top-level case below
passed on 32765ed as well.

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

full took 429 s, three cases ran side by side.

`make -C tb/top planted JOBS=3` on b00458f caught all 44 plants (818 s).
No row of `tests/mutants/table.csv` is in `mapper_fetch.sv` or
`mapper_fifo.sv`, so no planted fault of the table covers this change, and
the table was not run.

## Not run

- The netlist testbench (`make -C tb/netlist`).
- The planted faults of `tests/mutants/table.csv` (`scripts/mutants.py run`).
- Synthesis and packing of the whole die. The die figure follows from the
  four mappers only by estimate (420 positions fewer).
- Place and route of the die.

## Ring bypass after the merge of the back

The back's change of 9abce3e (in `runs/area-back.md`) took the add select
out of the path from `v1_clear` to `v2_fill`, which had limited core_clk
with the attribute. We tried `no_rw_check` on the ring memories again on
1ab5e41, which holds the back's and this record's changes, with
`SEED=<n> OUT=<dir> tb/unit/justification_mapper/ooc.sh` on seeds 1 to 4:

| Netlist | core_clk seed 1 | seed 2 | seed 3 | seed 4 | loop_clk, lowest |
|---|---:|---:|---:|---:|---:|
| 1ab5e41 | 134.30 | 136.04 | 139.26 | 123.55 | 115.47 |
| 1ab5e41 with `no_rw_check` on the ring | 132.54 | 126.94 | 123.95 | 122.53 | 121.20 |

The attribute still costs core_clk on three of four seeds, so the bypass
stays. Seed 4 of 1ab5e41 misses 133 MHz in the fetch's issue engine
(`two_index` to `two_done`, `one_take` and `two_held`).

