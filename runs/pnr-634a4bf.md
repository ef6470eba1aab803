# Place and route after the unit cuts

The unit cuts of this release (`runs/area-rx.md`, `runs/area-back.md`,
`runs/area-fetch.md`, `runs/area-pack.md`, `runs/area-loop.md`,
`runs/area-ts.md`) took the die from 73,151 to 66,602 LUT positions (87.5%
to 79.6%) at 183 DP16KD. At this fill both placers finish, and the first
netlist since fc69a34 routes: the static placer's seed 2 of 634a4bf. Four
clocks meet on it (tx_sclk, loop_clk, ctrl_clk, ref_clk) and two miss
(rx_sclk and core_clk). The two worst paths were read from its log, fixed in
a3a9917, and that commit was placed and routed again (second part).

## Runs on 634a4bf

`make BUILD=build/f634 synth pack`, then side by side:

```
make BUILD=build/f634 seeds                                  # HeAP, seeds 3, 1, 2, 4
make BUILD=build/f634S PLACER="--placer static" seeds         # static, seeds 3, 1, 2, 4
```

which run, for each seed, `nextpnr-ecp5 --85k --package CABGA381 --speed 8
<placer> --json <netlist> --lpf constraints/converter.lpf --seed <n>
--write routed.json --textcfg converter.config --report report.json`
with router1 and no allow-fail option. Seven runs were stopped by hand (the
table gives where) to free cores for the runs of a3a9917.

| Placer | Seed | Placement estimate, MHz (core / loop / rx / tx) | Router1 | Result |
|---|---|---|---|---|
| static | 2 | 62.5 / 95.5 / 73.3 / 137.8 | 2,082 s | routed, two clocks miss |
| static | 1 | 67.5 / 91.3 / 81.1 / 155.1 | 250,193 arcs left at 1,437 s | stopped |
| static | 3 | 54.1 / 70.7 / 88.2 / 108.1 | 229,175 arcs left at 1,407 s | stopped |
| static | 4 | 57.8 / 87.2 / 79.9 / 136.7 | 245,400 arcs left at 1,376 s | stopped |
| HeAP | 3 | 59.9 / 76.9 / 149.5 / 80.3 | 43,598 arcs left at 3,276 s | see below |
| HeAP | 1 | 69.4 / 74.8 / 170.4 / 88.1 | 33,142 arcs left at 3,182 s | see below |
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

## Placement

![placement by unit, static seed 2 of 634a4bf](pnr-634a4bf.png)

`scripts/placement_png.py --units` on the routed netlist, in the colours of
`runs/pnr-routed.md`.

## Not checked

- The I/O timing of both LVDS buses and the 300 MHz edge clocks, which
  nextpnr does not analyse (`doc/io_budget.rst`).
- The crossings' bounds against this routed netlist.
- A rerun of the routed seed: the static placer may place the same seed
  differently when started at another time (known issue 8).
