# Place and route after the unit cuts

The unit cuts of this release (`runs/area-rx.md`, `runs/area-back.md`,
`runs/area-fetch.md`, `runs/area-pack.md`, `runs/area-loop.md`,
`runs/area-ts.md`) took the die from 73,151 to 66,602 LUT positions (87.5%
to 79.6%) at 183 DP16KD. At this fill both placers finish, and the first
netlist since fc69a34 routes: the static placer's seed 2 of 634a4bf. Four
clocks meet on it (tx_sclk, loop_clk, ctrl_clk, ref_clk) and two miss
(rx_sclk and core_clk). The two worst paths were read from its log, fixed in
a3a9917, and that commit was placed and routed again (second part). On
a3a9917 every clock but core_clk meets on static seed 1 and on the
floorplan's seed 3, and core_clk misses by 1.06 to 1.49 ns on the three
routed seeds. The fixes that followed those runs (d9fc4bf) were not placed
and routed.

## Runs on 634a4bf

`make BUILD=build/f634 synth pack`, then side by side:

```
make BUILD=build/f634 seeds                                  # HeAP, seeds 3, 1, 2, 4
make BUILD=build/f634S PLACER="--placer static" seeds         # static, seeds 3, 1, 2, 4
```

which run, for each seed, `nextpnr-ecp5 --85k --package CABGA381 --speed 8
<placer> --json <netlist> --lpf constraints/converter.lpf --seed <n>
--write routed.json --textcfg converter.config --report report.json`
with router1 and no allow-fail option. Runs that had not routed were
stopped by hand (the table gives where) to free cores for the runs of
a3a9917 and for the checks of this release.

| Placer | Seed | Placement estimate, MHz (core / loop / rx / tx) | Router1 | Result |
|---|---|---|---|---|
| static | 2 | 62.5 / 95.5 / 73.3 / 137.8 | 2,082 s | routed, two clocks miss |
| static | 1 | 67.5 / 91.3 / 81.1 / 155.1 | 250,193 arcs left at 1,437 s | stopped |
| static | 3 | 54.1 / 70.7 / 88.2 / 108.1 | 229,175 arcs left at 1,407 s | stopped |
| static | 4 | 57.8 / 87.2 / 79.9 / 136.7 | 245,400 arcs left at 1,376 s | stopped |
| HeAP | 3 | 59.9 / 76.9 / 149.5 / 80.3 | 1,956 arcs left at 7,063 s | stopped |
| HeAP | 1 | 69.4 / 74.8 / 170.4 / 88.1 | 4,676 s | routed, two clocks miss |
| HeAP | 2 | 58.8 / 77.2 / 153.8 / 89.6 | 171,839 arcs left at 1,312 s | stopped |
| HeAP | 4 | 64.0 / 86.8 / 161.8 / 86.7 | 119,345 arcs left at 2,260 s | stopped |

Each placer loses one I/O side: HeAP estimates tx_sclk near 80 to 90 MHz on
every seed, the static placer rx_sclk near 73 to 88 MHz. The static placer
used less wire (about 550,000 against 650,000 to 690,000 after placement).
The static seed 2 spent 539 s in its annealing and 2,082 s in router1.

## Utilization (634a4bf)

`scripts/report.py --pack` and `scripts/area_by_unit.py --depth 2` on the
netlist of `make BUILD=build/f634 synth`:

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| LUT4 positions | 66,602 | 83,640 | 79.6% |
| TRELLIS_COMB | 69,747 | 83,640 | 83.4% |
| TRELLIS_FF | 46,807 | 83,640 | 56.0% |
| DP16KD | 183 | 208 | 88.0% |
| MULT18X18D | 16 | 156 | 10.3% |

| Unit | LUT positions | DP16KD |
|---|---:|---:|
| mappers (four) | 37,725 | 64 |
| loop engines (four) | 8,022 | 20 |
| timestampers (four) | 6,277 | 16 |
| receive aligner | 3,578 | 0 |
| command processor | 2,380 | 4 |
| counters | 1,917 | 12 |
| framer | 1,340 | 0 |
| delineation | 1,405 | 3 |
| store pool | 779 | 64 |

## Timing of static seed 2 (634a4bf)

`scripts/report.py` on its log:

```
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    109.73    -2.447  FAIL
tx_sclk                      150.01    172.32     0.863  pass
loop_clk                      80.00     96.25     2.110  pass
ctrl_clk                      50.00     80.17     7.527  pass
ref_clk                       25.00    139.43    32.828  pass
core_clk                     100.00     80.74    -2.385  FAIL

Hold: no violations (nextpnr prints the count only when it is not zero)
```

The worst cross-domain delay is 8.41 ns (ctrl_clk to the asynchronous
pins); each crossing has its own bound in `doc/crossings.rst`, which was
not checked against this run.

## Critical paths and fixes

- rx_sclk misses by 2.45 ns. The whole path is the rx reset leaf
  `u_rx_rst` at tile (109,7), near the root synchronizer at the top of the
  die, to the asynchronous reset of a flop of the aligner of pair 1 at
  (2,93): 0.40 ns clock to output and 8.43 ns of routing.

  ```
  Source u_rx_rst.chain_TRELLIS_FF_Q.Q
  routing  8.43  8.83 Net rx_rst (109,7) -> (2,93)
  Sink u_lvds_rx.u_align.g_lane[1].u_align.byte_valid_..._TRELLIS_FF_Q.LSR
  ```

  Fix (a3a9917): each of the nine pairs takes a reset leaf of its own in
  `lvds_rx`, from the domain's asynchronous request and synchronized root,
  for its gearbox and lane aligner. The leaves release in the same cycle as
  `rx_rst`, so no behaviour changes.
- core_clk misses by 2.39 ns. The frame number leaves the frame timer at
  (101,33) and reaches the timestampers of group 2 at (43,45) after 3.37 ns,
  where it is compared with the command frame (a 16-bit subtraction, the
  due test) and drives the synchronous clear of the last-frame lane:
  12.39 ns, 2.77 ns logic and 9.61 ns routing.

  ```
  Source u_frame_timer.core_frame_TRELLIS_FF_Q_15.Q
  routing  3.37  3.77 Net core_frame[0] (101,33) -> (43,45)
  ...
  Sink g_group[2].u_ts.w3_last_lane_TRELLIS_FF_Q.LSR   (12.39 ns)
  ```

  Fix (a3a9917): the frame timer gives each group its own copy of the core
  tick and frame, as it already did for the loop domain. The copies are
  loaded from the same step and change in the same cycle as `core_frame`,
  so the timestampers and mappers see the same values.
- loop_clk passes with 2.11 ns of slack. Its worst path runs from the scan
  index of group 3's loop engine through the event FIFO's reset crossing.
- ctrl_clk passes with 7.53 ns. Its worst path is the command processor's
  cancel entry (12.47 ns against 20).

HeAP seed 1 of 634a4bf routed later: rx_sclk 199.48 MHz, tx_sclk 135.03
(-0.74 ns), loop_clk 87.14, ctrl_clk 76.05, ref_clk 122.53, core_clk 81.43
(-2.28 ns), no hold violation. Its tx_sclk path is the same kind as the
rx one: the tx reset leaf at (49,4) to the reset of an output register at
(126,86), 6.91 ns of routing. Its core_clk path starts at the commit index
of group 1's mapper and runs through the fetch's take (`one_take`) to
`two_held`, 12.27 ns with 9.36 ns routing, which `runs/ooc-mapper-core.md`
had already cut in ba1d1e5 by registering the commit compares.

## Runs on a3a9917

a3a9917 holds 634a4bf, the mapper's core paths of `runs/ooc-mapper-core.md`
and the two fixes above. `make BUILD=build/fa3 synth pack` gives 66,822
LUT positions (79.9%), 70,023 TRELLIS_COMB, 47,056 flip-flops and 183
DP16KD. Then, side by side:

```
make BUILD=build/fa3 seeds                                   # HeAP, seeds 3, 1, 2, 4
make BUILD=build/fa3S PLACER="--placer static" seeds          # static, seeds 3, 1, 2, 4
make BUILD=build/fa3F PLACER="--placer static" FLOORPLAN="--pre-place syn/floorplan.py" pnr-seed-2 pnr-seed-3
```

| Placer | Seed | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---|---|---:|---:|---:|---:|---:|---:|---|
| static | 1 | 2,425 s | 161.73 | 158.23 | **88.79** (-1.263) | 93.63 | 80.93 | 156.47 | none |
| static | 2 | 2,929 s | 188.89 | **141.28** (-0.412) | **90.41** (-1.061) | 87.83 | 84.43 | 118.37 | none |
| static | 3 | stopped, 231,635 arcs left at 850 s | | | | | | | |
| static | 4 | stopped, 16,179 arcs left at 3,299 s | | | | | | | |
| static, floorplan | 3 | 3,152 s | 180.60 | 160.88 | **87.00** (-1.494) | 90.56 | 85.19 | 129.87 | none |
| static, floorplan | 2 | stopped, 70,827 arcs left at 3,266 s | | | | | | | |
| HeAP | 1 | stopped, 72,957 arcs left at 3,157 s | | | | | | | |
| HeAP | 2 | stopped, 119,620 arcs left at 3,131 s | | | | | | | |
| HeAP | 3 | stopped, 123,859 arcs left at 3,297 s | | | | | | | |
| HeAP | 4 | stopped, 56,030 arcs left at 3,250 s | | | | | | | |

Fmax in MHz with the slack in ns of each miss, from `scripts/report.py`.
The two fixes worked: rx_sclk went from 109.73 to 161.73 to 188.89 MHz
on the static seeds, and no worst core_clk path starts at the frame number
any more. core_clk misses on every routed seed by 1.06 to 1.49 ns.

```
static seed 1
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    161.73     0.483  pass
tx_sclk                      150.01    158.23     0.346  pass
loop_clk                      80.00     93.63     1.820  pass
ctrl_clk                      50.00     80.93     7.644  pass
ref_clk                       25.00    156.47    33.609  pass
core_clk                     100.00     88.79    -1.263  FAIL
```

- core_clk, static seed 1 (11.26 ns) and the floorplan's seed 3 (11.49 ns):
  a group's core hold leaf drives its mapper's store request
  (`str_req = !req_empty && !rst`), which goes through the store pool's
  grant selection of all four groups into every group's request queue.
  Seed 1 spends 4.55 ns of routing on the hold net alone, from (98,17) to
  (32,52).

  ```
  Source g_group[0].core_hold_TRELLIS_FF_Q.Q
  routing  4.55  4.94 Net g_group[0].core_hold (98,17) -> (32,52)
  Sink g_group[1].u_map.u_back.u_fetch.u_requests.pop_...
  ... u_store.pick ... g_group[0].u_map.u_back.u_fetch.u_requests.g_pair.first ... (11.26 ns)
  ```

  Fix (d9fc4bf): the request is `!req_empty` alone. The queue's count takes
  the same reset asynchronously, so it is empty in every cycle of the
  hold and the request is the same in every cycle. The path from the
  queues through the grant remains.
- core_clk, static seed 2 (11.06 ns, 8.27 ns routing): the mapper back's
  stage V4 arithmetic of group 3 (`v4_error`, a chain of carry chains) with
  the group's cells spread. This path is not fixed.
- tx_sclk, static seed 2 (7.08 ns): the tx reset leaf at (29,31) to the
  frame timer at (124,86), 6.40 ns of routing. The leaf fed the frame timer
  and the output registers of `lvds_tx`. Fix (d9fc4bf): `lvds_tx` takes a
  leaf of its own (`u_pins_tx_rst`), so each leaf has one group of loads.
- Every other clock passes on every routed seed. The worst loop_clk path is
  the snapshot address compare of a loop engine, ctrl_clk the command
  processor's queue mark, rx_sclk the aligner's register read or deskew
  flag, with 0.48 ns or more of slack.

d9fc4bf was not placed and routed.

## Placement

![placement by unit, static seed 2 of 634a4bf](pnr-634a4bf.png)

![placement by unit, static seed 1 of a3a9917](pnr-a3a9917.png)

`scripts/placement_png.py --units` on each routed netlist, in the colours of
`runs/pnr-routed.md`.

## Not checked

- The I/O timing of both LVDS buses and the 300 MHz edge clocks, which
  nextpnr does not analyse (`doc/io_budget.rst`).
- The crossings' bounds against this routed netlist.
- A rerun of the routed seeds: the static placer may place the same seed
  differently when started at another time (known issue 8).
- `ecppack`: no seed meets every clock, so no bitstream was packed.
