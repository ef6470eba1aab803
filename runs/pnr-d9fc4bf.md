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

Seed 1 of 3394473 routed later (555 s of placement, 3,195 s of router1):
rx_sclk 193.12, tx_sclk 158.03, loop_clk 101.09, ctrl_clk 81.20, ref_clk
141.26 and core_clk **89.02** MHz (-1.234 ns), no hold violation. Its worst
core paths are again the fetch's stage two (-1.234 ns) and the store grant
(-0.448 ns), followed by the timestamper's far test of d (-0.293 ns), a
29-bit subtraction whose upper bits were tested for zero by a row of eight
LUTs.

## Round 3: c3c46a4

c3c46a4 holds round 2, the tx counter flop, the fixes of the last line of
the round 1 table, and two changes that are not timing fixes: the fetch
that takes a queue entry in every cycle (`runs/mapper-peak.md`, review row
M22) and the loop engine cut (`runs/area-due.md`). `make synth`, then
`make -k -j6 pnr-seed-1 ... pnr-seed-6` in a clone of it: 66,411 LUT
positions (79.4%), 183 DP16KD. All six seeds routed.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | 364 s | 1,440 s | 158.05 | 182.75 | **76.88** (-3.007) | 102.35 | 82.08 | 126.84 | none |
| 2 | 505 s | 1,945 s | **133.10** (-0.847) | **146.58** (-0.156) | **78.80** (-2.690) | 97.52 | 78.33 | 129.37 | none |
| 3 | 626 s | 1,584 s | 165.78 | 174.76 | **87.64** (-1.410) | 103.38 | 80.67 | 119.20 | none |
| 4 | 381 s | 1,323 s | 192.20 | 157.11 | **81.08** (-2.333) | 100.32 | 81.62 | 137.87 | none |
| 5 | 501 s | 1,747 s | 181.72 | 188.04 | **81.00** (-2.346) | 98.95 | 82.15 | 133.87 | none |
| 6 | 529 s | 1,241 s | 169.58 | 196.23 | **82.98** (-2.051) | 99.33 | 85.57 | 186.64 | none |

The timing fixes of round 1 worked: no core path of these seeds runs
through the CRCs, the announce test, the due test or the mapper's V3. But
core_clk fell on every seed. The fetch now holds three entries in stage one
and takes one in every cycle, and its take decides in the same cycle from
stage two's state. On every seed its worst path runs from `two_field` or
`two_skip` through `two_done` and `one_take` into the load enable of
`one_entry[0]`, 13.0 ns on seed 1 (16 LUTs, 9.9 ns of routing):

| Path class | Worst slack, ns (seeds 1 to 6) |
|---|---|
| fetch stage two into stage one (`one_entry[0]`, `two_hit`, `two_held`) | -3.007, -1.608, -1.410, -2.334, -2.345, -2.051 |
| store grant into the request queues | -0.321, -1.124, -0.662, +0.066, -0.512, -0.893 |
| V4 byte select to the counter event and the counter sums (seed 2) | -2.691 |

Seed 2 also missed rx_sclk (-0.847 ns), from the reset synchronizer of the
receive FIFO's write side into its write address enables, 6.40 ns of
routing, and tx_sclk (-0.156 ns), from the pins' tx reset leaf to the
output registers of lanes 6 and 7, 6.33 ns of routing. Both met on the
other five seeds.

Fixes:

| Commit | Fix |
|---|---|
| 87cadd2 | the timestamper's far test of d is a compare on a carry chain |
| 270ffb9 | the store registers its read grant; a group pops on the registered grant, and `str_more` lets the arbiter grant a group again in the next cycle (`runs/ooc-grant.md`) |
| 6055d37 | the counter event's replaced-byte test is made on V5's registers, and the steps of the two window counters take a register |

## Round 4: 3227dde

3227dde holds round 3, the fixes above and the fetch's stage two on
registered flags (`runs/ooc-fetch-stage2.md`): the take no longer waits on
the slot, offset and held compares. `make synth`, then
`make -k -j6 pnr-seed-1 ... pnr-seed-6` in a clone: 66,861 LUT positions
(79.9%), 183 DP16KD. A clone of 6055d37 (without the stage two change) was
started beside it and stopped during routing, to free cores.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 2 | 602 s | 1,578 s | 167.76 | 182.78 | **96.91** (-0.319) | 97.99 | 79.45 | 128.52 | none |
| 4 | 521 s | 2,581 s | 192.94 | 151.77 | **92.74** (-0.783) | 100.12 | 83.49 | 128.87 | none |
| 5 | 451 s | 1,452 s | 165.10 | 182.18 | **92.20** (-0.846) | 96.14 | 78.49 | 179.73 | none |
| 6 | 496 s | 2,123 s | 190.48 | 155.76 | **99.37** (-0.063) | 102.31 | 86.86 | 125.63 | none |
| 1 | 531 s | 3,599 s | 184.30 | 169.32 | 102.85 | 100.32 | 82.41 | 133.92 | none |
| 3 | | stopped | | | | | | | |

Seed 3 was stopped after 2,075 s of router1 with 78,718 arcs left, to free
a core. Seed 1, the committed seed, routed last (531 s of placement, 3,599 s
of router1) and meets every clock with no hold violation:

```
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    184.30     1.240  pass
tx_sclk                      150.01    169.32     0.760  pass
loop_clk                      80.00    100.32     2.532  pass
ctrl_clk                      50.00     82.41     7.866  pass
ref_clk                       25.00    133.92    32.533  pass
core_clk                     100.00    102.85     0.277  pass

Hold: no violations (nextpnr prints the count only when it is not zero)
```

Its worst core paths (`sdf_paths.py`) are a group's read reset leaf to the
mapper's count intake (+0.242 ns), a group's hold to the reset
synchronizer of its loop engine's event FIFO (+0.318 ns) and the fetch's
flags (+0.400 ns). `ecppack --compress` packed its configuration into a
bitstream of 1,855,432 bytes (the recipe of `make bit`, run in the clone).
No other seed of 3227dde meets core_clk, so this commit does not meet the
closure rule of the committed seed and one other.

The take path is gone from the worst paths, and core_clk rose by 10 to 20
MHz on every seed against round 3. Seed 6 has one failing endpoint class,
seed 2 two:

| Path class | Seed 2 | Seed 4 | Seed 5 | Seed 6 |
|---|---:|---:|---:|---:|
| the group's tick copy through the timestamper's release adders (`s5_late`) | +0.835 | | | -0.063 |
| the timestamper's far test of d (`s5_far`) | -0.319 | | +0.067 | +0.632 |
| the fetch's new flags (`two_ready` to `two_end_room`, `one_entry[0]`) | -0.267 | -0.783 | +0.725 | +0.472 |
| a group's hold or event queue pointer to the reset synchronizer of its loop engine's event FIFO | +0.389 | | -0.881 | +0.329 |

The keep-free compare of 87cadd2 had not changed the far test: synthesis
again made a row of LUTs behind the subtraction.

Fixes:

| Commit | Fix |
|---|---|
| ca96ba3 | the far test as kept partial ORs, three LUT levels behind the subtraction |
| 3053f46 | the late-frame and now counts formed for the cycle count and for a tick in this cycle, the tick selecting between them |

The fetch's flag cone and the event FIFO's reset synchronizer were not
changed.

## Round 5: 3053f46

3053f46 holds round 4 and the two timestamper fixes. `make synth`, then
`make -k -j6 pnr-seed-1 ... pnr-seed-6` in a clone: 66,852 LUT positions
(79.9%), 183 DP16KD. The machine was loaded by the local CI run beside it,
so placement took 770 to 820 s.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 3 | 769 s | 1,898 s | 166.00 | 161.13 | 100.36 | 100.08 | 77.60 | 133.87 | none |
| 1 | 819 s | 1,810 s | 202.68 | **141.72** (-0.390) | **90.69** (-1.027) | 101.41 | 79.31 | 115.96 | none |
| 6 | 687 s | 2,484 s | 165.86 | 162.15 | **88.92** (-1.246) | 97.49 | 79.39 | 136.33 | none |
| 4 | | stopped | | | | | | | |
| 5 | | stopped | | | | | | | |
| 2 | | stopped | | | | | | | |

```
seed 3
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    166.00     0.642  pass
tx_sclk                      150.01    161.13     0.460  pass
loop_clk                      80.00    100.08     2.508  pass
ctrl_clk                      50.00     77.60     7.113  pass
ref_clk                       25.00    133.87    32.530  pass
core_clk                     100.00    100.36     0.036  pass

Hold: no violations (nextpnr prints the count only when it is not zero)
```

Seed 3 meets every clock. Its least core slack is +0.001 and +0.010 ns, on
a group's hold to the reset synchronizer of its loop engine's event FIFO.
`ecppack --compress` packed its configuration into 1,851,533 bytes, and the
Makefile now commits seed 3, with seeds 1, 4 and 6 as the sweep. Seed 1
misses core_clk through the fetch's stage-two flags into `one_entry[0]`
(-1.026 ns, 8.65 ns of routing) and tx_sclk through the tx register
bridge's address to the read data of the tx serializer (-0.389 ns), which
sits at the tx pins while the bridge sits at the host.

Seed 6 misses core_clk on a path class new to the listings: the
delineation's container valid at the receive side to the release delay of
group 2's timestamper, 9.59 ns of routing (-1.246 ns); its other failing
endpoints are the fetch's flags and the event FIFO's reset synchronizers
(-0.131 to -0.098 ns). Seeds 4 and 5 were stopped after about 2,200 and
2,560 s of router1 with 9,174 and 21,889 arcs left, and seed 2 after
1,290 s with 190,868 left, so that the release could be closed in time.

So on 3053f46 the committed seed meets every clock and none of the other
routed seeds does: the closure rule of the committed seed and one other is
not met. The paths that remain are the fetch's stage-two flags into
`one_entry[0]`, the event FIFO's reset synchronizers, the delineation to
timestamper route and the tx register read, none of which was changed.

## Round 6: 6433e4b

6433e4b took a fix for each path class that round 5 left:

- timestamper: stage 0 loads in every cycle, so the container valid is out
  of the delay table's cone (seed 6 of 3053f46, -1.246 ns);
- dual-clock FIFO (`async_fifo`): the pointer after a push and both values
  of full and empty are formed from registers, and the push or pop only
  selects;
- fetch: stage one's places written one by one, so the take meets place 0's
  hold and two selects (seed 1, -1.026 ns);
- mapper: counter read index as arithmetic instead of a case (see below);
- tx: the register request registered beside the serializer (seed 1,
  tx_sclk -0.389 ns).

The paths that round 5 called the event FIFO's reset synchronizer were
read again from the netlist. Their end flop is the FIFO's full flag, which
nextpnr names after a neighbouring net of `u_rd_rst_at_wr`; the path is the
mapper's event valid, then the push, the pointer adder and the Gray compare.

The merged counter read of round 5 (a flop of group 2 driving the read data
of every group) came from Yosys: the counter index was a case of constants,
which Yosys makes a ROM; it moved the group's address register behind the
ROM, and the four groups' equal ROM registers were then merged into one. A
small test design showed the same with `keep` on the address register and
on the ROM output. On the netlist of 6433e4b no flop of `counter_read`
drives more than one group.

`make synth`, then `make -k -j6 pnr-seed-3 ... pnr-seed-5` in a clone:
66,640 LUT4 (79.7%), 183 DP16KD.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 3 | 476 s | 1,602 s | 183.96 | 169.18 | **81.12** (-2.327) | 106.35 | 77.73 | 145.35 | none |
| 1 | 436 s | 1,453 s | 192.23 | **147.41** (-0.118) | **86.60** (-1.547) | 96.26 | 78.92 | 118.55 | none |
| 2 | 450 s | 1,136 s | 186.74 | 174.55 | **87.80** (-1.390) | 104.05 | 80.45 | 116.67 | none |
| 4 | 425 s | 1,552 s | 183.18 | **147.15** (-0.130) | **84.93** (-1.774) | 97.04 | 75.90 | 133.82 | none |
| 5 | 387 s | 1,254 s | 176.49 | 169.84 | **85.80** (-1.655) | 96.70 | 83.15 | 141.46 | none |
| 6 | 468 s | 1,303 s | 195.58 | 179.69 | **90.23** (-1.083) | 89.53 | 80.91 | 178.16 | none |

Slacks in brackets are nextpnr's worst slack of the clock in ns.

Every seed missed core_clk, by more than in round 5. `make paths` on seeds
3, 6 and 1 gave the cause: the arithmetic counter index put a compare and a
subtract in front of the counter RAM's read, so each group's address
register reached its mapper's read data through the RAM read and the
32-bit add (-0.17 to -2.33 ns, 32 endpoints per group). The ROM register
that Yosys had built was in effect a free pipeline stage. The other
failing core endpoints were a group's core hold to its event FIFO's full
flag (seed 6, -0.917 ns: 6.31 ns of route from `core_hold`, which gated the
mapper's event valid) and a timestamper's table read (seed 1, -0.266 ns).
The tx register path now has +0.78 ns; tx_sclk missed on seeds 1 and 4 on
a new path from the framer's FIFO read to the pacer's head flags (-0.117
and -0.129 ns).

Fixes (f3125b1):

- The counter RAM is addressed by bits 3 to 0 of the register address,
  which differ for the ten counters, so no decode sits in front of the read.
- The mapper queues' empty flag (`mapper_fifo`) is a register, so the event
  valid and the fetch's queue pops start from a flop.
- The event valid loses its gate by the core hold; the queue's empty flag
  is reset with the hold, so the valid is low throughout it.

## Round 7: f3125b1

`make synth`, then `make -k -j6 pnr-seed-3 ... pnr-seed-5` in a clone:
66,690 LUT4 (79.7%), 183 DP16KD.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 6 | 458 s | 700 s | 157.16 | 186.22 | 101.61 | 101.60 | 80.11 | 153.82 | none |
| 1 | 465 s | 1,843 s | 160.18 | 154.01 | 100.04 | 94.38 | 80.65 | 117.79 | none |
| 5 | 385 s | 1,868 s | 165.78 | 164.18 | 106.30 | 97.87 | 83.19 | 192.09 | none |
| 2 | 383 s | 2,182 s | 161.84 | 184.77 | 102.82 | 82.07 | 81.63 | 146.71 | none |
| 3 | 401 s | 1,434 s | **139.35** (-0.510) | 164.80 | 104.45 | 104.64 | 78.81 | 116.93 | none |
| 4 | 398 s | 1,514 s | 200.08 | 162.84 | **97.45** (-0.262) | 102.80 | 79.69 | 140.90 | none |

```
seed 6
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    157.16     0.303  pass
tx_sclk                      150.01    186.22     1.296  pass
loop_clk                      80.00    101.60     2.657  pass
ctrl_clk                      50.00     80.11     7.517  pass
ref_clk                       25.00    153.82    33.499  pass
core_clk                     100.00    101.61     0.158  pass

Hold: no violations (nextpnr prints the count only when it is not zero)
```

Seeds 6, 1, 5 and 2 meet every clock with no hold violation. Seed 1's
core_clk margin is +0.004 ns. `make bit SEED=6` packed seed 6's
configuration into 1,836,412 bytes (not committed).

Seed 3 misses rx_sclk on the route of `rx_rst` from its leaf to the reset
pins of the rx core crossing's FIFO (-0.510 ns, 6.31 ns of route). Seed 4
misses core_clk on group 1's fetch, from the stage-two commit hit to the
end flag `two_end_full` (-0.262 ns, 7.89 ns of route). The least core_clk
margins of seed 6 are the container valid into group 1's timestamper walk
(`lock_lost`, `walk_index`: +0.158 and +0.423 ns).

## Round 8: a9fa66a

a9fa66a took two fixes from round 7: the timestamper decides a header on
the first flag alone (a first beat comes only with its valid, asserted in
simulation, `runs/timing-fixes-6433e4b.md`), which takes the container
valid out of the walk's hold-off; and the rx core crossing's FIFO takes a
reset leaf of its own beside it. `make synth`, then
`make -k -j6 pnr-seed-6 pnr-seed-1 pnr-seed-5 pnr-seed-3 pnr-seed-4
pnr-seed-2` in a clone: 66,681 LUT4 (79.7%), 183 DP16KD.

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk | Hold |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 6 | 420 s | 1,302 s | 168.07 | 170.44 | 105.83 | 92.15 | 84.25 | 170.44 | none |
| 1 | 397 s | 1,552 s | 185.01 | 166.72 | 104.72 | 103.25 | 82.54 | 162.50 | none |
| 4 | 396 s | 2,531 s | 177.40 | 165.92 | 104.05 | 98.91 | 77.83 | 158.96 | none |
| 5 | 504 s | 1,549 s | 193.46 | **141.78** (-0.387) | 101.68 | 92.30 | 81.02 | 139.74 | none |
| 2 | 403 s | 1,168 s | 177.09 | 168.80 | **95.99** (-0.418) | 98.45 | 81.25 | 125.28 | none |
| 3 | | stopped | | | | | | | |

```
seed 6
Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    168.07     0.716  pass
tx_sclk                      150.01    170.44     0.799  pass
loop_clk                      80.00     92.15     1.648  pass
ctrl_clk                      50.00     84.25     8.131  pass
ref_clk                       25.00    170.44    34.133  pass
core_clk                     100.00    105.83     0.551  pass

Hold: no violations (nextpnr prints the count only when it is not zero)
```

Seeds 6, 1 and 4 meet every clock with no hold violation. The Makefile
commits seed 6, with seeds 1, 4 and 5 as the sweep. `make bit` packed seed
6's configuration into 1,845,732 bytes (not committed). Seed 5 misses
tx_sclk on the route of `u_pins_tx_rst` to the reset pins of the output
registers of `tx_data[7]` and `tx_data[6]` (-0.387 ns, 6.56 ns of route):
one leaf serves every tx pin along the edge, where the rx side has a leaf
per pair. Seed 2 misses core_clk on group 2's fetch, from the stage-two
flag `two_ready` through the issue select to `two_end_room` (-0.418 ns,
8.40 ns of route), the class that seed 4 of f3125b1 showed. Seed 3 was
stopped after 3,780 s of router1 with about 53,000 arcs left and its last
thousand iterations taking 368 s, so that the release could be closed in
time.

So on a9fa66a the committed seed and two of the three sweep seeds meet
every clock, and on f3125b1 four of six seeds did. The paths that remain
on the missing seeds are the tx pins' reset leaf and the fetch's
stage-two flag loop.

## Placement

![placement by unit, static seed 6 of a9fa66a](pnr-a9fa66a.png)

![placement by unit, static seed 6 of f3125b1](pnr-f3125b1.png)

![placement by unit, static seed 1 of 3227dde](pnr-3227dde.png)

![placement by unit, static seed 3 of 3053f46](pnr-3053f46.png)

![placement by unit, static seed 3 of c3c46a4](pnr-c3c46a4.png)

`scripts/placement_png.py --units` on each routed netlist, in the colours of
`runs/pnr-routed.md`.

## Not checked

- The I/O timing of both LVDS buses and the 300 MHz edge clocks, which
  nextpnr does not analyse (`doc/io_budget.rst`).
- The crossings' bounds against these routed netlists.
- A rerun of any routed seed; the static placer may place a seed
  differently when started at another time (known issue 8).
- The bitstreams of seed 1 of 3227dde, seed 3 of 3053f46, and seed 6 of
  f3125b1 and of a9fa66a were packed but not loaded on a board.
