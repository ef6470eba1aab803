# Store read grant registered

On the full die core_clk reached about 90 MHz, and one path class of the
store read port crossed the die twice in one cycle. A group's request
queue count (`u_requests` in `mapper_fetch.sv`) drove `str_req` to the
round-robin pick in `store_pool.sv`, which sits near the die centre, and
the combinational `str_gnt` came back to another group's queue, popped it
and reloaded its `first` register. In the path listing of the routed run
of 3394473 (seed 2) the worst such path is

```
path to g_group[1].u_map.u_back.u_fetch.u_requests.g_pair.first_TRELLIS_FF_Q_6.DI, slack -0.455 ns
  launch  0.40   0.40  g_group[0]...u_requests.pop_LUT4_D_3_Z_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q.Q
  net     2.46   3.52  u_store.r0_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z.D
  ...              four LUTs of u_store.pick
  net     1.21   6.86  g_group[1]...u_requests.pop_LUT4_Z.D
  net     2.29   9.32  g_group[1]...u_requests.pop_LUT4_D_1.D
  net     0.12  10.46  g_group[1]...u_requests.g_pair.first_TRELLIS_FF_Q_6.DI
```

with 8.44 ns of routing and eight LUTs. In the listing of d9fc4bf (seed 1)
the same endpoints start at `u_store.store_ready` (slack -0.485 ns, 9.19 ns
of routing), because the `!clearing` term of the grant was merged into a
hold-leaf LUT of group 0.

The base is c3c46a4. The steps bd13e0a (RTL, benches, documents, planted
faults) and 2deaa8b (this record) were merged into this repository as one
commit, so their hashes are not in its history.

## Change

We register the grant in the store. The mapper pops its head in the cycle
that shows the grant, and the store takes the read address from the
granted mapper in that cycle, when its head is the granted request. Each
mapper also drives `str_more` (a second request waits), and the arbiter
counts a mapper granted in the cycle before as requesting only with
`str_more`, so no request is granted twice and a group can still be
granted in every cycle. `last_grant` names the granted mapper whenever
`str_gnt` is not zero, so it selects `r0_addr`.

The request queue in `mapper_fetch.sv` is now three registers with a 2-bit
count, in place of the two-entry `mapper_fifo`. The granted head still
holds its place in the cycle of its pop, and the push is decided from the
count alone so that the grant stays out of stage two. Three places keep one
read per cycle, where two would halve it. What each place loads is selected
by the count, and the grant only enables the load.

The read data still comes `STORE_READ_LATENCY` (5) cycles after the cycle
that shows the grant, which is one cycle later after the request than
before. A word issued in cycle i is written into its ring slot at the end
of cycle i + 8 at the earliest (i + 7 before). The margins that count
cycles from issue to arrival are restated in `doc/spec.rst` (Fetch). The
fetch deadline keeps 183 of its 197 cycles for queueing (184 before), and
the lead of the fourth ring slot and the spread of case R2 count frames
and reads per frame, not cycles. A good read is now granted at least five
cycles after the store write of its word, where one is needed.

## LUT levels

Counted on the out-of-context netlists with `scripts/lut_depth.py` (LUT4
and carry cells one level each, PFUMX and L6MUX21 none). The store figures
come from `build/ingress/ooc/store_pool.json`, the mapper figures from
`justification_mapper.json` of the mapper run, on base and on
bd13e0a.

| Segment | base | bd13e0a |
|---|---:|---:|
| mapper queue count to `str_req` / `str_more` port | 1 | 1 |
| `str_req` to grant in the store | 5 (to the `str_gnt` port) | 3 (to the `str_gnt` register) |
| `str_gnt` port to the request queue registers | 3 | 2 |
| `str_req` to `r0_addr` | 5 | no path |
| `str_addr` to `r0_addr` | 2 | 1 |
| request to queue register in one cycle, die crossings | 9 levels, two | 4 and 2 levels, one each |

```
python3 scripts/lut_depth.py build/ingress/ooc/store_pool.json --top store_pool \
  --start '^str_(req|more)$' --end 'TRELLIS_FF'
python3 scripts/lut_depth.py <OUT>/justification_mapper.json --top justification_mapper \
  --start '^str_gnt$' --end 'TRELLIS_FF'
```

The other counts used the same script with the start and end patterns of
the table row (`--end '^str_gnt$'`, `'r0_'`, `'^str_req$'` and
`'^str_addr$'`). On base the queue's count flip-flops are named after
`str_req` and `str_gnt`, so the mapper start pattern there was
`'u_requests\.|^str_req_.*TRELLIS_FF|^str_gnt_.*TRELLIS_FF'`. The script
exits with an error when no start, no end or no path matches, and did so
for `--start nomatch` and for `str_req` to `r0_` on bd13e0a, which has no
such path.

## Out of context

| Unit, seed | base | bd13e0a |
|---|---|---|
| store_pool, 1 | 154.08 MHz | 146.95 MHz |
| store_pool, 2 | 154.51 MHz | 149.70 MHz |
| justification_mapper, 1 | 142.69 MHz | 146.84 MHz |
| justification_mapper, 2 | 148.41 MHz | 142.23 MHz |

All runs pass 133 MHz. None of the critical paths involves the read port:

| Run | Critical path of core_clk | Logic, routing |
|---|---|---|
| store, base, 1 | `store_ram` DOB to `r2_high` | 4.44, 2.05 ns |
| store, base, 2 | `store_ram` DOB to `r2_high` | 4.44, 2.03 ns |
| store, bd13e0a, 1 | `store_ram` DOB to `r2_high` | 4.44, 2.36 ns |
| store, bd13e0a, 2 | `r3_word` to `str_data` (decode) | 1.68, 5.00 ns |
| mapper, base, 1 | `u_pack.fill` to `u_pack.frame_overrun` CE | 1.94, 5.07 ns |
| mapper, base, 2 | `v4_turn` to `v5_cnt_valid` | 1.67, 5.07 ns |
| mapper, bd13e0a, 1 | `u_pack.left` to `u_pack.drain_last` | 2.29, 4.52 ns |
| mapper, bd13e0a, 2 | `v4_slot_ok` to `counter_sum` | 2.16, 4.87 ns |

The store is placed with the static placer, as its Makefile does, and the
mapper with the default placer. The changes between base and bd13e0a are
placement noise on paths that this change does not touch. Out of context
the store's request inputs and grant outputs are ports, so the crossing
itself is measured only by the LUT levels above.

```
make -C tb/unit/ingress ooc UNITS=store_pool PNR_SEEDS="1 2"
SEED=1 RESYNTH=1 OUT=build/ooc_1 tb/unit/justification_mapper/ooc.sh
SEED=2 OUT=build/ooc_1 tb/unit/justification_mapper/ooc.sh
```

The base figures came from the same commands in an export of base.

## Tests

Run on bd13e0a. The commit of this record changes no RTL or testbench,
only this record and the wording of the new paragraphs of
`doc/spec.rst` and `doc/units.rst`.

| Check | Command | Result |
|---|---|---|
| lint | `make lint` | passes |
| ingress unit benches | `make -C tb/unit/ingress JOBS=3` | 49 passed, 0 failed (tb_store 13 of 13) |
| mapper unit bench | `make -C tb/unit/justification_mapper run JOBS=3` | 221 passed, 0 failed |
| top level, 19 cases | `make -C tb/top build JOBS=3`, then `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, three at a time | every class passes in all 19 cases |
| planted faults, top level | `make -C tb/top planted JOBS=3` | 44 of 44 plants caught |
| first cycle | `make -C tb/first_cycle` | loop, tx and ctrl pass |
| four-state run | `make -C tb/top fourstate` | passes |
| mutant table | `python3 scripts/mutants.py verify` | every row matches exactly one line |
| mutant rows of `store_pool.sv` | `JOBS=3 python3 scripts/mutants.py run M035 M057 M058 --workers 1` | 3 run, 3 caught |

The 19 cases are short, full, r2, r6, r8, resets, c4, admit, move, readd,
d1, accept, secded, clocks, epochs, held, heldhold, split and owed.

The mapper bench has 15 checks more than on base (206), one `store_grant`
check per test that grants. Its prefetch figures are unchanged or within
two reads:

| Test | base | bd13e0a |
|---|---|---|
| crossing | 0 misses, 4703 reads | 0 misses, 4705 reads |
| crossing_mixed | 0 misses, 6434 reads | 0 misses, 6433 reads |
| queue_peak | 0 prefetch misses, 0 queue drops | same |
| fetch_limit | 5987 reads, 1776 re-reads, 0 misses, 0 drops | same |
| lifecycle | 0 misses, 618 re-reads | same |

`crossing` grants this mapper only every fourth cycle, so it also covers
the fetch deadline with a quarter of the store.

## Benches

`tb_store.cpp` now models each reader as the mapper's request queue: three
places, refilled from the reader's list by the count alone, popped in the
cycle that shows the grant, with `str_more` for a second request. Every
former check is kept. A grant must answer an eligible request of the cycle
before (double grants), a cycle without a grant after a cycle with an
eligible request counts as idle, data must come after the latency, and the
rotating-priority windows are unchanged. Three checks changed:

- the first grant after the clear comes one cycle after `store_ready`
  (it came in the same cycle);
- one reader alone must be granted in 100 consecutive cycles from cycle 2;
- `str_gnt` joins the outputs that must not follow an input between edges.

A new test feeds a reader whose queue holds one request, beside a second
reader, and expects one grant per request. The mapper bench decides its
grant in one cycle and shows it in the next, counting the mapper as
requesting in a grant cycle only with `str_more`, and its `store_grant`
check fails when a grant finds the request queue empty.

Each new or changed check was seen to fail on a planted fault:

| Fault | Result |
|---|---|
| M057, `eligible` takes `str_gnt \| str_more` | tb_store: 199,857 double grants in the one-request test, 14 in the one-reader test |
| M058, grant when `pick_any \|\| !clearing` | tb_store: clear test fails (8,210 reads out of place) |
| `eligible = ~str_gnt & str_req` (no back-to-back grant), built by hand in `build/` | tb_store: 99 and 98 idle cycles, 11 passed, 2 failed |
| `str_more = !req_empty` in `mapper_fetch.sv`, built by hand in `build/` | mapper bench: `store_grant` fails in 13 of 15 tests, 208 passed, 13 failed |

## Not run

- No place and route of the whole design was made with this change, so its
  effect on the full-die Fmax and the new path listing are not measured.
- `syn/floorplan.py` maps `u_store.pick` and `u_store.last_grant` to the
  read region. The new `eligible` logic and the `str_gnt` register fall
  under `u_store.` and `u_store.str_`, which it already maps.
- The three-place queue is checked through the store bench's model of it
  and through the mapper and top-level benches. No bench drives the RTL
  queue alone at one push per cycle with a grant in every cycle.
