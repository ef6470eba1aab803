# First routed runs of the whole design

The whole design now routes on the LFE5U-85F, speed grade 8, CABGA381 with
the committed LPF. The change that made it route was to take the core hold
off general routing (03884ec). All four seeds of `make seeds` on that
netlist route, two in about an hour and two in about three. core_clk and
rx_sclk miss on every seed. loop_clk meets on three seeds and tx_sclk on
two, and ctrl_clk and ref_clk on all four. No hold violation is reported.
Timing was not expected to close in the first routed run, and every miss
stays open in the README. The runs of the later netlist fc69a34 are in
`runs/pnr-fc69a34.md`.

## What changed the router's result

The earlier runs (`runs/pnr-first.md`) gave up with most arcs unrouted. In
the netlist of 41895e4 the core hold, which keeps the core units in reset
until the store is clear, drove 11,892 flop resets and the back reset of the
mappers another 2,364, all on general routing. The five domain resets added
8,250 more. With 03884ec each of these resets leaves its synchronizer
through a DCCA, and the mapper back takes the hold alone.

nextpnr gives a global line that also drives logic only lines 0 to 7, and
the six clocks took lines 0 to 5. So only the core hold (14,255 flops) and
tx_rst (591 flops) were placed on globals in these runs, and the other four
DCCA outputs were routed on general wires, as the log shows:

```
Info:     routing clock net $glbnet$core_clk using global 5
Info:     routing clock net core_hold using global 6
Info:     routing clock net tx_rst using global 7
```

Router1 before and after, arcs left of about 325,000 with the router's time:

| Netlist | Earlier | Later | End |
|---|---:|---:|---|
| 48866f7 seed 1, resets on general routing | 299,319 at 3,480 s | 299,631 at 5,589 s | stopped |
| 03884ec seed 2 | 73,808 at 1,414 s | 19,366 at 3,345 s | routed at 4,273 s |

From 6838059 on, only the core hold and the loop reset carry a DCCA, which
matches the two free lines.

## Runs

| Netlist | Command | Result |
|---|---|---|
| 03884ec | `make seeds`, seed 2 (sign-off, no allow-fail) | routed, router1 4,342 s, four clocks fail |
| 03884ec | `make seeds`, seed 3 | routed, router1 3,416 s, two clocks fail |
| 03884ec | `make seeds`, seed 4 | routed, router1 10,239 s, three clocks fail |
| 03884ec | `make seeds`, seed 1 | routed, router1 10,803 s, two clocks fail |
| 03884ec | the `pnr-diag` command with `--seed 2` (`--timing-allow-fail`), started from a script 20 minutes before the sweep | routed, router1 4,273 s, 1 h 29 min and 2.7 GB in all, the same placement picture and timing as seed 2 of the sweep |
| 03884ec | the `pnr-diag` command with `--seed 1` | stopped at 56,130 arcs left after 5,462 s (seed 1 of the sweep was at the same point then) |
| 03884ec | `pnr-diag` with `--router router2 --threads 4` | overuse fell from 107,889 wires to 35,175 at iteration 7 and rose to 42,043 at iteration 10, stopped |
| 03884ec | `pnr-diag` with the default placer (HeAP) | placement wire length 753,586 against 637,836 to 703,654 for the static placer, 188,244 arcs left at 1,612 s, stopped |

Every run uses `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static --json build/flow/synth/converter_top.json --lpf
constraints/converter.lpf`, except the HeAP run. The netlist is `make
synth` (`synth_ecp5 -nowidelut`) of 03884ec. `make seeds` ends with an
error because clocks fail, but each routed seed writes its routed netlist,
its configuration and its report, and ecppack turns the configuration of
seed 3 into a bitstream (`ecppack --compress`, 1.9 MB, not kept).

## Utilization

From the routed log of seed 3 (every seed gives the same counts):

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| LUT4 positions | 68,937 | 83,640 | 82.4% |
| TRELLIS_COMB | 72,288 | 83,640 | 86.4% |
| TRELLIS_FF | 49,956 | 83,640 | 59.7% |
| DP16KD | 207 | 208 | 99.5% |
| MULT18X18D | 16 | 156 | 10.3% |
| I/O | 29 | 365 | 7.9% |
| EHXPLLL | 2 | 4 | 50% |
| DCCA | 12 | 56 | 21% |

## Timing after routing

`scripts/report.py` on each routed log. Slack is the clock period minus
the critical path.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| core_clk | 100 | 77.74 | 73.74 | 83.01 | 71.65 |
| loop_clk | 80 | 80.89 | 75.53 | 88.61 | 80.66 |
| rx_sclk | 150 | 112.83 | 136.99 | 111.17 | 106.91 |
| tx_sclk | 150 | 177.94 | 137.85 | 153.94 | 146.16 |
| ctrl_clk | 50 | 79.58 | 79.80 | 83.99 | 80.21 |
| ref_clk | 25 | 131.08 | 110.82 | 118.65 | 147.19 |

Fmax in MHz. The best slack of the failing clocks is -2.047 ns on core_clk
(seed 3), -0.634 ns on rx_sclk (seed 2), -0.740 ns on loop_clk (seed 2) and
-0.588 ns on tx_sclk (seed 2). The worst is -3.957 ns on core_clk (seed 4).

```
ERROR: Max frequency for clock               '$glbnet$rx_sclk': 111.17 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$loop_clk': 88.61 MHz (PASS at 80.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clk': 83.01 MHz (FAIL at 100.00 MHz)
```

Hold: none of the four logs has a hold or min-delay violation line. nextpnr runs its
min-delay check after routing and prints that line only when the count is
not zero, so no hold violation was found. The clock crossings go through
synchronizers and dual-clock FIFOs. nextpnr prints their longest delays as
`Max delay` lines (at most 8.11 ns, ref_clk to core_clk, on seed 2) and
applies no target to them.

The slack histogram of seed 2 has fewer than 1,031 endpoints below -1.4 ns
and between 1,031 and 2,062 from -1.4 to +0.7 ns, so the misses come from a
small share of the paths.

## Critical paths

core_clk misses on all four seeds in the same place, the issue engine of the
mapper's prefetch (`u_fetch`, the `one_take` and `two_held` registers). The
path starts in the back's sweep (`v5_push` on seed 2, `v5_index` on the
others),
crosses from the back to the fetch, then runs through 12 to 15 levels of
LUTs of the queue heads, the ring count and the issue decision:

```
  clk-to-q   0.40   0.40 g_group[2].u_map.u_back.v5_push_TRELLIS_FF_Q.Q
  routing    3.18   3.57 g_group[2].u_map.u_back.pack_finish_..._B0[0] (36,53)->(13,15)
  routing    1.57   7.59 g_group[2].u_map.u_back.u_fetch.u_requests.push_data_... (11,15)->(11,41)
  routing    1.78   9.55 g_group[2].u_map.u_back.u_fetch.u_requests.push_data_... (11,41)->(10,16)
  setup      0.00  13.56 g_group[2].u_map.u_back.u_fetch.two_held_TRELLIS_FF_Q_2.DI
   2.91 ns logic, 10.65 ns routing
```

Out of context the mapper met 135 to 141 MHz. On the full die its parts are
far apart: the placement picture shows each mapper in two or three patches,
because its 20 block RAMs take sites in every RAM row (207 of 208 are used).
The cause is the depth of the issue logic together with the spread, and the
fix is a pipeline stage between the sweep's commit and the issue engine, or
fewer RAMs per mapper so that a mapper can stay in one region.

rx_sclk misses on all four seeds in the receive side's register port. On
seeds 1 and 3 the request from the host bridge (at the top edge) reaches the
counter clear of every lane, which sit along the whole left edge:

```
  routing    3.22   5.24 u_lvds_rx.reg_req (20,3)->(20,71)
  setup      0.00   8.99 u_lvds_rx.u_align.g_lane[8].u_align.aligned_..._TRELLIS_FF...
   1.48 ns logic, 7.52 ns routing
```

On seeds 2 and 4 the path is the read multiplexer, from the lane state into
`reg_rdata` (7.30 and 9.35 ns, 5.28 and 7.34 ns of it routing). Both are
paths of the register port, which the data path does not depend on.
fc69a34 puts a register stage on the counter clear and on the read value.
Its runs no longer show the counter clear path, but the bridge's address
still crosses the read multiplexer in one cycle (`runs/pnr-fc69a34.md`).

loop_clk misses on seed 2 only, and seeds 1 and 4 meet it by 0.14 and
0.10 ns. On seed 2 the loop tick leaves the frame timer at
(104,61) and reaches the loop engine of group 1 at (34,19) in 4.84 ns, and
the engine's event FIFO pop and the gray-code read pointer follow in the same
cycle (13.24 ns in all, 10.58 ns routing). A register stage on the tick in
each group would remove the first 4.8 ns. Yosys merges identical registers
of the four groups into one (a trial with four copies in a small design kept
one flop, with or without a keep attribute), so that stage needs a structure
that keeps them apart.

tx_sclk misses on seeds 2 and 4. On seed 4 the path runs from the reset
synchronizer of the framer's FIFO to its read pop (6.84 ns). On seed 2 the
pacer's `word_start` register drives the frame tag logic across the die,
(97,15) to (106,83) in 3.82 ns, because the egress lanes sit in banks 2 and
3 at both ends of the right edge (7.25 ns in all).

## Placement

![placement by unit](pnr-routed.png)

`scripts/placement_png.py --units` on the routed netlist of seed 2 of the
sweep (the diagnostic run gives the same picture byte for byte), one
pixel block per tile, each logic tile in the colour of the unit with most
cells in it: mappers of groups 0 to 3 in blue, light blue, violet and teal,
timestampers green, loop engines pink, store yellow, delineation brown,
receive side orange, framer and egress pale, host and counters grey.
Block RAMs are the orange dots of the four RAM rows, multipliers red.

## Not checked

- The I/O timing of both LVDS buses and of the edge-clock side of the
  gearboxes, which nextpnr does not analyse.
- The repeatability of a placement. The diagnostic runs of seeds 1 and 2,
  started 20 minutes before the sweep, matched the sweep's seeds here, but
  two runs of one seed once placed differently (see the `pnr-diag` note
  in the Makefile).
- The netlist of fc69a34 (two DCCAs, the read reset of the framer, the
  register stage of the receive side) is routed in its own record,
  `runs/pnr-fc69a34.md`.
