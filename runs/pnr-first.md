# First place and route of the whole design

We placed the whole design on the LFE5U-85F, speed grade 8, CABGA381 with
the committed LPF. The design packs and places, but no run routed it: the
router meets more congestion than it resolves, so this record has
utilization, placement and the placer's timing estimates, and no routed
timing. Timing was never expected to close in this first run, and the
routing miss stays open in the README.

## Runs

| Netlist | Command | Router | Result |
|---|---|---|---|
| 48866f7 | `make seeds` (seeds 1 to 4, sign-off, no allow-fail) | router1 | stopped after 5,414 to 5,627 s of routing, 268,029 to 319,322 of 328,600 arcs left |
| 48866f7 | `make pnr-diag` (seed 1, `--timing-allow-fail`) | router1 | stopped after 5,569 s of routing, 134,322 arcs left |
| 48866f7 | the `pnr-diag` command with `--router router2` | router2 | overuse fell from 99,647 to 8,694 wires by iteration 15 and rose again to 12,707 by iteration 21; stopped |
| 41895e4 | the `pnr-diag` command with `--router router2`, seeds 1 and 2 | router2 | overuse fell to 22,478 wires by iteration 9 and rose to 32,705 by iteration 15; stopped |
| 41895e4 | the `pnr-diag` command with `--no-route`, seeds 1 and 2 | none | placed, picture and estimates below |

All runs use `--85k --package CABGA381 --speed 8 --placer static` with
`constraints/converter.lpf`. The netlists come from `make synth`
(`synth_ecp5 -nowidelut`) on copies of the tree at those commits. The
router2 and no-route runs were diagnostics outside the Makefile; they used
`--timing-allow-fail` so that the estimates of every clock are printed, and
no figure of them is a sign-off.

## Utilization

41895e4, from `make pack` and the placer's device report:

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| LUT4 positions | 68,944 | 83,640 | 82.4% |
| TRELLIS_COMB | 72,291 | 83,640 | 86.4% |
| TRELLIS_FF | 49,952 | 83,640 | 59.7% |
| DP16KD | 207 | 208 | 99.5% |
| MULT18X18D | 16 | 156 | 10.3% |
| I/O | 29 | 365 | 7.9% |
| EHXPLLL | 2 | 4 | 50% |
| IOLOGIC | 19 | 224 | 8% |

```
Info: 	              DP16KD:     207/    208    99%
Info: 	          MULT18X18D:      16/    156    10%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      19/    224     8%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	           ECLKSYNCB:       3/     10    30%
```

## Placement

![placement](pnr-first.png)

The picture (`scripts/placement_png.py` on the placed netlist of 41895e4,
seed 1, one pixel block per tile) shows logic in every logic tile, all but
one block RAM site of the four rows in use, and the 16 multipliers spread
over the three multiplier rows. The static placer took about 10 minutes and
its detailed placement 15 to 17 minutes (`SA placement time 881.81s`).

## Timing estimates after placement

The placer's estimates with `--timing-allow-fail`, 41895e4:

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Miss, seed 1 |
|---|---:|---:|---:|---:|
| core_clk | 100 | 62.25 | 47.80 | 37.8% (6.1 ns) |
| loop_clk | 80 | 67.47 | 62.75 | 15.7% (2.3 ns) |
| rx_sclk | 150 | 99.69 | 100.19 | 33.5% (3.4 ns) |
| tx_sclk | 150 | 116.65 | 114.98 | 22.2% (1.9 ns) |
| ctrl_clk | 50 | 77.51 | 86.81 | met |
| ref_clk | 25 | 89.11 | 71.68 | met |

```
Info: Max frequency for clock               '$glbnet$tx_sclk': 116.65 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$rx_sclk': 99.69 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$loop_clk': 67.47 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$ctrl_clk': 77.51 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$ref_clk$TRELLIS_IO_IN': 89.11 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 62.25 MHz (FAIL at 100.00 MHz)
```

Slack and hold are not known: nothing was routed, nextpnr prints no
critical path and no hold check after placement, and an attempt to reload
the placed netlist for a timing report stopped in the packer (exit 134).
The causes below are therefore read from the unit runs and the design, not
from paths of this run:

- core_clk: every mapper, timestamper, the store and the counters run on
  it, and out of context the mapper met 134.7 to 141.2 MHz and the store
  126 to 133 MHz. On the full die the mappers, which fill half the logic,
  sit between the four block RAM rows, and their store read port and ring
  RAMs are spread over all of them, so the paths that were short out of
  context now cross the die.
- loop_clk: the loop engines met 138 to 145 MHz alone; the front met 110 to
  118 MHz with a thin path from the segment bank into the count word.
- rx_sclk and tx_sclk: the receive side met 199 to 216 MHz and the egress
  side 176 to 214 MHz alone, limited by the write loop of the dual-clock
  FIFO; the gearboxes sit at the left and right edges while the FIFOs'
  other ends reach into the core logic.

## Routing

Router1 routed the first few percent of the 328,600 arcs in a minute and
then ripped up about half of what it routed in every batch of 1,000:

```
Info:     IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      590        409 |  590   409 |    328561|      19.22      19.22|
Info:     100000 |    33387      66612 |  488   512 |    299319|      51.77    3480.24|
Info:     110000 |    39108      70891 |  559   441 |    299631|     151.15    5588.65|
```

That is seed 1 of the sign-off sweep; over its last 2,100 s the number of
arcs left did not fall.

Router2 went from 104,675 overused wires to 22,478 in nine iterations on
41895e4 and then rose in every iteration (32,705 at iteration 15), and on
48866f7 it turned at 8,694 (iteration 15). With 86% of the combinational
cells and 207 of 208 block RAMs the routing around the RAM rows is the
scarce part. The run that follows this one needs the smaller mapper of the
README's first known issue before a seed sweep is worth its time.
