# Mapper core_clk out of context

On base, one mapper placed and routed alone reached core_clk of 132.5 to
138.6 MHz over seeds 1 to 4 against the goal of 140 MHz, and seed 1 failed
the 133 MHz constraint. We read the critical path of every seed and fixed
each cause without a change at the mapper's ports. After the changes every
seed reaches 145.4 MHz or more. loop_clk does not move beyond seed noise,
because the front is unchanged. The mapper grows by 31 LUT positions.

The base is f1bdb2e. The commits below were merged into this repository as one
commit, so their hashes are not in its history:

| Commit | Change |
|---|---|
| 650de1b | fetch commit hits, counter read ahead, count intake register, V3 room flags, region zero test |
| 5550d17 | region zero test without the wrap term, dropped-event counter, area trimmed |
| fdd939c | comment of the count intake, fetch paragraph of the specification |

The figures of the tried and dropped variants below come from working trees
between base and 650de1b that were not committed, with the same timing
command.

## Paths and fixes

Names are those of the nextpnr critical path report. The yosys names of
the LUTs are generated, so each path was traced through the registers at
its ends and the nets that keep an RTL name.

| Seed, run | Path | Fix |
|---|---|---|
| 3, 4 on base | `cmr_index` -> cancel and drop compares -> `two_done` -> `one_take` -> `two_held`, `two_skip` | commit hits registered a cycle early |
| 2 on base | `counter_turn` -> counter RAM read -> 32-bit `counter_sum` -> counter RAM write | next turn's word and zero flag registered a cycle early |
| 1 on base | count FIFO `rd_bin` -> FIFO RAM -> frame compare -> arrived flags | count and loop-down level registered before the arrived flags |
| 1, 3, 4 after the fetch fix | `v3_room_c`, `v3_count` -> `v3_dry` -> valid bytes -> `v4_valid_mask` | compare formed in V2, valid mask as the AND of two masks |
| 1 after the V3 fix | packer `fill` -> `region_end` adder -> zero test -> `drained` | zero test formed beside the adder |
| 2 after the intake fix | event queue pointers -> `ev_full` -> dropped-event step -> pending count adder | the counter selects an increment formed ahead |

The fixes in detail:

- Fetch. A commit in `cm` or `cmr` in one cycle is in `cmr` or `cmy` in the
  next, so the hit of the entry in place 0 (`one_hit`) and of stage two
  (`two_hit`) are registered from `cm` and `cmr` a cycle early. The take
  uses `one_hit`, which is exact because the take needs `head_ready`, and
  `head_ready` is set only for an entry that stayed in place 0. An entry
  new in its place is still compared live, but that compare only reaches
  `one_keep`. A first try that also registered the hit of the entry popped
  from the queues put the queue RAM read in front of the compare and was
  no better than base (132.5 to 136.5 MHz on the four seeds), so it was dropped.
- Statistics counters. The counter RAM word of the next turn is read into a
  register a cycle early, with its zero flag. The word was last written ten
  cycles before its turn, and a clear in between sets the registered flag.
- Count intake. The count's frame, arrival bit and valid bit, and the
  loop-down level, are registered before the arrived flags use them, while
  the count table is still written in the cycle the count leaves the FIFO.
  The count generation only moves in a cycle after which the delayed level
  is high, so the arrived flags take exactly the values of base one cycle
  later. Comparing both parities before the select instead did not help
  (129.8 MHz on seed 2). The margin of the added cycle is derived in
  `doc/spec.rst` (Mapper structure).
- Stage V3. Whether the room modulo 32 lies below the count is compared in
  V2 for each source of the room before its select (`v2_short`), with the
  small-room flag. The valid-byte mask is the count mask ANDed with the
  room mask, which is the mask of the lesser of both.
- Packer. The finish's zero test of the region's words is formed beside
  the adder. While there is room the words lie below the share, so the sum
  does not wrap. Forming the last word beside the adder as well cost 40
  LUT positions and was taken out again.
- Dropped-event counter. Its pending count selects between the count and
  the count plus one, formed ahead, instead of adding the late step.

## Timing

```
SEED=<n> RESYNTH=1 OUT=build/<run> tb/unit/justification_mapper/ooc.sh
```

Seeds 1 to 3 ran side by side on one netlist, then seed 4.

| Seed | core_clk base | core_clk 5550d17 | loop_clk base | loop_clk 5550d17 |
|---|---|---|---|---|
| 1 | 132.52 (fails 133) | 149.25 | 121.15 | 122.00 |
| 2 | 137.70 | 147.43 | 118.62 | 123.37 |
| 3 | 135.26 | 145.37 | 124.29 | 120.37 |
| 4 | 138.60 | 145.60 | 129.33 | 120.22 |

The same seed moves by up to 9 MHz between netlists that differ only in
the back, so loop_clk is compared over all four seeds: 118.6 to 129.3 MHz
on base and 120.2 to 123.4 MHz after the change, against 107 MHz. The
worst loop_clk path of seed 4 starts at `u_front.fill_bank` on both
netlists, in the unchanged front.

Lines from the seed 3 log of 5550d17:

```
Info: Max frequency for clock 'loop_clk': 120.37 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'core_clk': 145.37 MHz (PASS at 133.01 MHz)
```

## Area

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top justification_mapper --depth 3
```

| Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| base | 9,581 | 5,849 | 612 | 418 | 4,663 | 16 |
| 650de1b | 9,644 | 5,892 | 622 | 418 | 4,703 | 16 |
| 5550d17 | 9,612 | 5,868 | 618 | 418 | 4,703 | 16 |

The script's split between instances moves by up to 130 positions between
netlists with unchanged units, because generated names decide the owner of
shared logic, so only the total is compared.

## Checks
Every check below ran on 5550d17 unless named otherwise. fdd939c changes
only a comment in `rtl/mapper_back.sv` and the specification, and its
netlist for the timing runs is byte-identical to that of 5550d17.

| Check | Command | Result |
|---|---|---|
| unit testbench | `make -C tb/unit/justification_mapper run JOBS=3` | 191 passed, 0 failed (also after each step) |
| top level, all 19 cases | `make -C tb/top build JOBS=3`, then `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, three at a time | every class passes, class counts as on base (below) |
| lint | `make lint`, `make -C tb/unit/justification_mapper lint` | pass, with the known Icarus notes on `$error` in `always_ff` |
| planted faults of the mapper files | `python3 scripts/mutants.py run --workers 1 M042 M043 M044 M045 M046 M047 M049 M050 M051 M052 M053 M054` | 12 run, 12 caught |
| table rows | `python3 scripts/mutants.py verify` | every row matches exactly one line |
| timing, fdd939c | `SEED=<n> RESYNTH=1 OUT=build/jm_ooc_final tb/unit/justification_mapper/ooc.sh` | as in the table above |
| top-level plants, fdd939c | `make -C tb/top planted JOBS=3` | 44 of 44 caught; the clean runs of plant, c4, r8, resets, secded, accept, d1, clocks, admit and owed pass every class |

| Case | Classes | Wall time | Case | Classes | Wall time |
|---|---|---|---|---|---|
| short | 27 of 27 | 71 s | c4 | 28 of 28 | 29 s |
| admit | 26 of 26 | 42 s | r2 | 25 of 25 | 150 s |
| move | 27 of 27 | 136 s | r6 | 25 of 25 | 42 s |
| readd | 25 of 25 | 54 s | r8 | 26 of 26 | 30 s |
| d1 | 25 of 25 | 49 s | held | 29 of 29 | 63 s |
| accept | 28 of 28 | 63 s | heldhold | 30 of 30 | 39 s |
| secded | 25 of 25 | 42 s | split | 24 of 24 | 157 s |
| clocks | 28 of 28 | 33 s | owed | 24 of 24 | 30 s |
| epochs | 25 of 25 | 40 s | full | 26 of 26 | 426 s |
| resets | 29 of 29 | 53 s | | | |

Row M049 plants its fault on the rewritten line of the packer's finish
(`drained[buffer] <= !region_empty;`), the same inverted condition as
before.

## What was not run or not shown

- The margin of the count intake's added cycle (about 12 core cycles) is
  derived from the pipeline depths, not measured. The top-level cases pass
  bit-exact against the model, but none of them moves the loop tick
  against the core tick on purpose.
- The whole die was not synthesized, placed or routed with this change, so
  its effect on the routed core_clk is not known.
- Each seed ran once per netlist, so the spread between seeds is the only
  measure of noise.
