# Place and route from d9fc4bf on

d9fc4bf took the two fixes that the routed seeds of a3a9917 called for
(`runs/pnr-634a4bf.md`). We placed and routed it, read the worst paths of
every routed seed, fixed them, and placed and routed the result again. Each
round below names its commit, its runs and the fixes that followed.

Every run is `make pnr-seed-<n>` (or `make seeds`) with the Makefile of its
commit: the static placer, router1 and no allow-fail option:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static \
  --json build/flow/synth/converter_top.json --lpf constraints/converter.lpf \
  --seed <n> --write routed.json --textcfg converter.config --report report.json
```

Timing tables come from `scripts/report.py` on each log. The worst paths
past the one that nextpnr prints come from `make paths PATH_SEED=<n>`
(`scripts/sdf_paths.py` on the SDF of the routed netlist), which lists every
core_clk endpoint below zero slack. Its worst slack agreed with nextpnr's to
0.04 ns on the three routed seeds of d9fc4bf:

| Seed of d9fc4bf | nextpnr | sdf_paths |
|---|---:|---:|
| 1 | -1.610 ns | -1.645 ns |
| 2 | -1.035 ns | -1.035 ns |
| 4 | -1.146 ns | -1.155 ns |

The machine ran helpers' simulations and out-of-context runs beside these
runs, so wall-clock times are longer than on an idle machine.

## Round 1: d9fc4bf

`make seeds` in a clone of e626a11 (RTL of d9fc4bf): 66,750 LUT positions
(79.8%), 183 DP16KD.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | 434 s | 1,674 s | 201.05 | 183.22 | **86.13** (-1.610) | 101.65 | 79.56 | 180.54 | none |
| 2 | 507 s | 1,733 s | 210.66 | 154.70 | **90.62** (-1.035) | 95.67 | 80.30 | 136.86 | none |
| 3 | | stopped | | | | | | | |
| 4 | 402 s | 2,138 s | 176.74 | 154.89 | **89.72** (-1.146) | 92.52 | 79.43 | 122.91 | none |

Fmax in MHz, slack of a miss in ns. Seed 3 had 208,769 arcs left after
2,472 s of router1, with the last 1,000 iterations taking 681 s, and was
stopped. Every clock but core_clk meets on the three routed seeds. The
d9fc4bf fixes held: no worst path runs through a group's hold or the shared
tx reset leaf any more.

Core endpoints below zero slack, grouped by their launch and capture
registers (`sdf_paths.py`, worst slack of the group in ns):

| Path class | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|
| mapper back V3: 120 - S, fill - S and the saturation of e | -1.645 | -0.601 | -0.453 |
| core register address from the bridge to every mapper's read select | -0.270 | -1.035 | -1.146 |
| mapper fetch stage two (`two_field` to `two_held`, `one_entry`) | -0.765 | -0.522 | -0.909 |
| framer announce test into the share channel | -1.058 | -0.368 | -0.191 |
| wait-word CRC of the delineation | -0.705 | -0.309 | -1.116 |
| frame copy to the timestamper's due test | -0.563 | -0.123 | -0.470 |
| store grant into every group's request queue | -0.485 | | |

- The mapper's `center` (120 - S) is the same register in all four
  mappers, and synthesis merged the four into one flop that drives the
  33-bit subtraction of every group, 3.64 ns of routing before the carry
  chain on seed 1. The subtraction and the 18-bit saturation test then
  followed in one cycle.
- The core register address and its decodes were shared by all four
  groups in the same way.
- The wait-word CRC was synthesized as 15 LUTs in a row, from the bitwise
  definition.
- The timestamper's due test was a 16-bit subtraction followed by a 15-bit
  AND.
- The framer selected the group's pending frame, then subtracted and
  compared it.

The worst tx_sclk path of seeds 2 and 4 (0.20 ns of slack) ran from
`txw_start` at the framer to the frame counter of the tx serializer, which
the register port had drawn to the host, 5.25 ns of routing.

Fixes:

| Commit | Fix |
|---|---|
| 75d04a3 | fill - S is registered in stage V2, so V3 holds only the saturation |
| 3394473 | each engine group registers the core register request once more, with keep, so each group decodes its own copy |
| a1ef4d6 | the tx frame counter takes `txw_start` through a flop of its own |
| c3c46a4 | each mapper keeps its own `center` (keep); the CRCs of the wait word and of the container header are XOR trees under constant masks; the timestamper's command table holds n0 - 1, so the due test is one sign bit; the framer forms each group's announce test before the select |

## Round 2: 3394473

3394473 holds the first two fixes. `make synth` and
`make -k -j4 pnr-seed-1 ... pnr-seed-4` in a clone of it.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 2 | 571 s | 1,440 s | 185.25 | **141.46** (-0.403) | **90.66** (-1.030) | 93.24 | 76.99 | 150.15 | none |

Seeds 3 and 4 were stopped after 1,596 and 1,868 s of router1 with 59,527
and 130,080 arcs left, to free cores for round 3. Seed 1 is in the table
below if it finished.

On seed 2, 54 core endpoints lie below zero slack, against 153 on seed 2 of
d9fc4bf. The register address is gone from the worst paths. What remains:

| Path class | Worst slack, ns |
|---|---:|
| mapper fetch stage two (`two_field` to `two_held`) | -1.030 |
| framer announce test | -0.635 |
| wait-word CRC | -0.501 |
| store grant into the request queues | -0.455 |
| a mapper's counter read to its read data | -0.096 |
| a group's hold to its loop engine's event FIFO | -0.082 |

The fetch's stage two is 14 LUTs deep on the die (10.9 ns, 8.0 ns of
routing). The store grant crosses the die twice in one cycle: a group's
request queue to the arbiter at the centre and back to the queue of the
granted group.

tx_sclk missed on this seed by 0.40 ns: the framer's tx reset leaf to the
reset synchronizers of its FIFO, 6.21 ns of routing. The same leaf met
with margin on the routed seeds of d9fc4bf.
