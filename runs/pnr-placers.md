# Placer and router at 85 to 91% of the LUT positions

The static placer with the floorplan hung in strict legalisation on three of
four seeds of 294c2c3 (`runs/pnr-reset-leaves.md`, run C), and the fourth
seed's router1 stalled at 314,629 arcs. We ran the whole die again to find
out whether the placer, the floorplan or the router stops the flow, and
whether router2, which negotiates congestion over the whole die, routes what
router1 cannot. No run of this record finished routing, so it gives no
routed Fmax, slack or hold figure.

| Run | Netlist | Placer, router, floorplan | Seeds |
|---|---|---|---|
| D | a0cdf57 | static, router2, none | 3, 1, 2, 4 |
| E | 54e84d6 | HeAP, router2, none | 3, 1, 2 |
| E | 54e84d6 | HeAP, router1, none | 3 |
| E | 54e84d6 | HeAP, router2, `syn/floorplan.py` | 3 |
| F | 3d3e2e1 | HeAP, placement only | 3 |

Every run used the options of `make pnr` with the placer, router and
pre-place script of the table:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer <static|heap> [--router router2] \
  --json build/flow/synth/converter_top.json --lpf constraints/converter.lpf \
  [--pre-place syn/floorplan.py] --seed <n> --write routed.json --report report.json -q -l nextpnr.log
```

Run F added `--no-route --timing-allow-fail` and wrote the placed netlist
for the picture below. The RTL of 54e84d6 is that of a0cdf57 with the rx
aligner change, and 3d3e2e1 adds the mapper memories (16 DP16KD) and the
unit area cuts.

## Utilization

At placement, from the nextpnr log:

| Netlist | LUT4 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| 54e84d6 | 71,567 (85%) | 75,214 (89%) | | 195 (93%) |
| 3d3e2e1 | 72,516 (86%) | 76,207 (91%) | 49,810 (59%) | 183 (87%) |

## Results

- D: all four seeds reached "Strict legalising 79157 cells" about five
  minutes after the start and made no progress for 36 minutes, when they
  were stopped. Without the floorplan the static placer hangs as it did with
  it, so the floorplan is not the cause of the hang at this fill.
- E, HeAP with router2: every seed placed in about 17 minutes. Router2's
  overused wires fell to a minimum near iteration 6 and then rose again.

  | Iteration | 1 | 4 | 6 | 8 | 11 |
  |---|---|---|---|---|---|
  | seed 3, overused wires | 112,921 | 48,449 | 43,017 | 45,991 | 58,205 |
  | seed 1, overused wires | 114,039 | 50,924 | 47,357 | 50,865 | |
  | seed 2, overused wires | | | 46,889 | | |

  Each iteration took about five minutes. The three runs were stopped after
  iteration 11 (seed 3), 8 (seed 1) and 7 (seed 2).
- E, HeAP with router1, seed 3 (the same placement as router2's seed 3):
  256,562 arcs left at 1,004 s of router1, 208,909 at 2,410 s, 213,689 at
  2,803 s and 214,894 at 5,350 s, when it was stopped.
- E, HeAP with the floorplan: the placer stopped after its first iteration
  with `ERROR: Unable to find legal placement for cell
  'g_group[0].u_loop.addr_q_TRELLIS_FF_Q_8' of type 'TRELLIS_FF' after 10001
  attempts`. The script had moved the mapper block RAMs to their halves of
  the die (183 of 195 fitted the quadrants).
- F: HeAP placed 3d3e2e1 in 22 minutes.

Placer estimates after placement, MHz:

| Run, seed | core_clk (100) | loop_clk (80) | rx_sclk (150) | tx_sclk (150) | ctrl_clk (50) | ref_clk (25) |
|---|---:|---:|---:|---:|---:|---:|
| E 3 | 65.4 | 77.6 | 169.8 | 82.7 | 78.9 | 76.1 |
| E 1 | 65.0 | 59.6 | 146.4 | 81.9 | 89.9 | 74.7 |
| E 2 | 64.6 | 71.1 | 120.4 | 84.0 | 83.8 | 72.3 |
| F 3 | 56.8 | 68.5 | 155.2 | 83.6 | 75.9 | 79.1 |

The log of a placement-only run names no critical path, and reading the
placed netlist back into nextpnr for a timing report aborted, so the paths
behind these estimates were not read. tx_sclk is estimated near 83 MHz on
every seed, against 104 to 124 MHz for the static placer on the netlists of
`runs/pnr-reset-leaves.md`.

## Placement

![placement by unit, F seed 3](pnr-placers.png)

`scripts/placement_png.py --units` on the placed netlist of F, in the
colours of `runs/pnr-routed.md`.

## Cause and what follows

Routing congestion stops every run. With 89 to 91% of the logic cells used,
router1 leaves about 210,000 arcs from 40 to 90 minutes and router2 does not converge,
while the placer estimates of core_clk (57 to 65 MHz) are as far from
100 MHz as on the earlier netlists. Neither router nor placer is the fix.
The die needs the LUT positions that the area target asks for.

We changed `make pnr` and `make seeds` to HeAP, because it is the only
placer that finishes at this fill, and made the pre-place script an option
(`make FLOORPLAN="--pre-place syn/floorplan.py" pnr`), because both placers
fail with it. Router1 stays the router of the flow, as router2 diverged.

## Not checked

- The critical paths behind the placer estimates.
- Whether router1 on HeAP's placement would finish given more time. Its
  count of arcs left was flat from 2,400 s to 5,350 s.
- HeAP with the floorplan on other seeds, and with the regions widened.
