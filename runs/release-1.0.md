# Release 1.0 build

Release 1.0 is not signed off. On the RTL of this release (the netlist of
465be93, the mends of F24 to F27 and the pacer decode of
`runs/closure-seed.md`), the committed seed 4 meets every clock with no
hold violation, its routed crossing check passes and its bitstream packs
(run 6). The sweep bar of two of three other seeds is not met: seeds 24 and
1 were stopped unrouted at 3.5 h and seed 6 misses core_clk. Every
top-level case, every plant, the four-state run, the first-cycle bench,
line coverage, the netlist smoke run and the model's full-size runs pass.
Runs 1 to 5 are kept below.

## Run 6: 66ed062, flow stages of seed 4 on 6903aca

Against run 5 the RTL has one change: the frame pacer's slot kind is
decoded from three position flags formed with the position, with the same
value in every cycle. The flow committed seed 24, the least wire after
placement of 21 placed seeds, gives a seed 3.5 h, and keeps a seed's
status, so that a failed committed seed is not placed and routed again
(`runs/closure-seed.md`). Command, from a clean clone at 18:04, with the
four seeds, the sim lane and the model lane side by side on the 15-core
machine; the routes of seeds 21 and 22 ran in another clone from 18:10,
and a CI run of 0b0edc0 from 20:16 to 20:42:

```
make release
```

The run did not end as one command. The disk filled between 19:53 and
20:09 with the build folders of earlier work and of a CI run, which were
then deleted; the netlist smoke stage failed on it at 19:51. Near 20:00 the
stage driver (`scripts/stages.py`) was stopped with the shell that had
started it, so it wrote no stage table and no record. The stage commands
run in sessions of their own and went on: the seeds stage ended at 21:45.
bit, crossings and placement never started under that driver. The stages
that ended, from their logs in `build/flow/release/logs/`:

| Stage | Lane | Result | Wall time s |
|---|---|---|---:|
| synth | flow | passed | 672 |
| seeds | flow | FAILED: committed seed 24 stopped at 3.5 h; seed 4 passes; 6 misses core_clk; 1 stopped | 12,601 |
| top-cases | sim | passed: 27 of 27 cases, 46 of 46 plants, four-state run passed | 2,986 |
| first-cycle | sim | passed, every planted late release caught | 116 |
| coverage | sim | passed, 96.6% of lines (4,323 of 4,475) | 3,257 |
| netlist-smoke | sim | FAILED: no space left on the disk for the Verilator build | 120 |
| model-full | model | passed | 837 |

`make -C tb/netlist smoke`, run again alone on the same build from 20:11,
passed in 3,885 s ("compare_pins: passed", "netlist smoke smoke: passed").

Netlist SHA-256
`63377717ec7f42d7c5338040a6dfbf96f7a51208c887c2fb9c87f90cab182c73`, the
same as that of the placement sweep of 465be93, with 69,474 LUT positions
(83.1%; 73,063 TRELLIS_COMB, 87.4%), 48,167 FF, 183 DP16KD and 16
MULT18X18D, 47 LUT positions more than run 5.

### Seeds

| Seed | Wire length after placement | Router1 | Result |
|---|---:|---|---|
| 24 (committed for run 6) | 580,673 | stopped at 3.5 h, 39,841 arcs at 8,429 s | no routed netlist |
| 6 | 600,602 | routed | core_clk 96.02 MHz, missed |
| 1 | 584,862 | stopped at 3.5 h, 41,911 arcs at 4,681 s in its log | no routed netlist |
| 4 | 596,487 | 4,067 s | every clock met, no hold violation |

Seed 24 sat between 39,300 and 39,900 arcs from 3,100 s of router1 on, in
1,000-arc steps of 933, 1,353, 2,024 and 937 s. The logs of seeds 6 and 1
end at 19:58 and 19:59, where their writes failed on the full disk; seed
6's figure is that of its `report.json`, written when it ended at 20:46.
The log of seed 4 was complete at 19:47, before the disk filled, and its
routed netlist, read again by nextpnr with `--no-pack --no-place
--no-route`, gives the same six clock rates.

### Flow stages of the committed seed 4

Seed 4 is committed in 6903aca, as the one seed of this netlist that met
every clock. On 6903aca, in the same clone and build folder, whose
netlist and constraints are those of run 6 by their content stamps, the
flow stages after synthesis ran from the stage list of
`syn/release_stages.txt`, and the record script after them:

```
grep -E "^(seeds|bit|crossings|placement) " syn/release_stages.txt > flow_stages.txt
python3 scripts/stages.py run --stages flow_stages.txt --pending none --misses none \
  --logs build/flow/release/logs-seed4 --timeout 14400 --summary build/flow/release/stages-seed4.tsv
python3 scripts/release_record.py --build build/flow --seed 4 --seeds "4 24 6 1"
```

| Stage | Result | Wall time s |
|---|---|---:|
| seeds | FAILED: seed 4 passes, 0 of 3 others, 2 needed; no seed placed or routed again | 1 |
| bit | passed | 5 |
| crossings | passed, 0 of 1,111 inputs failed | 164 |
| placement | passed | 8 |

Seed 4 (`scripts/report.py` on its log):

```
Resource          Used  Available     %
LUT4             69474      83640  83.1
TRELLIS_COMB     73063      83640  87.4
TRELLIS_FF       48167      83640  57.6
DP16KD             183        208  88.0
MULT18X18D          16        156  10.3
I/O                 29        365   7.9
PLL                  2          4  50.0

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    199.56     1.655  pass
tx_sclk                      150.01    160.69     0.443  pass
loop_clk                      80.00     95.73     2.054  pass
ctrl_clk                      50.00     78.16     7.206  pass
ref_clk                       25.00    129.55    32.281  pass
core_clk                     100.00    107.79     0.723  pass

Hold: no violations (nextpnr prints the count only when it is not zero)
```

Hashes from the record script: routed configuration of seed 4
`1f154e6ca8867187e996d360697edc914cfb16d51609872c5539e03a281aba38`,
bitstream `a55a92fb8ab8662d2e1b62365520ddc122969dbe724b9b2053e9e9a7df43259f`.
The record script failed on the missing stage table of the driver, as it
should. `runs/pnr-465be93.png` is the placement of seed 4.

## Run 5: a24cfc2

Against run 4 the RTL has these mends, each with its tests (design review
F24 to F27):

- A re-rate to the B in force and a share for the share in force are not
  announced, so a cancel reads as if its command had not been sent
  (`mapper_back`, `mapper_front`, `egress_framer`; `runs/cancel-tests.md`,
  `runs/announce-unit.md`).
- SOFT_RESET bit 3 is kept until a frame start takes it, and after a tx reset
  the frame timer keeps ticks a frame apart (`tx_lane_serializer`,
  `frame_timer`; `runs/txreset-tests.md`).
- The traffic units and the framer's frame validity wait for the 82nd core
  tick since a core reset as well as for the store clear (`converter_top`;
  `runs/corephase.md`).

The flow, constraints and seeds are those of run 4. Command, from a fresh
clone at 11:05, with the four seeds, the sim lane and the model lane side by
side on the 15-core machine; a CI run of 1cbbe33 ran beside it from 11:06
to 11:31:

```
make release
```

| Stage | Lane | Result | Wall time s |
|---|---|---|---:|
| synth | flow | passed | 800 |
| seeds | flow | FAILED: seed 5 stopped at the 3 h limit, seed 1 misses tx_sclk, 6 and 4 stopped | 10,802 |
| bit | flow | FAILED: stopped, it restarts the committed seed's place and route | 2 |
| crossings | flow | FAILED: no routed netlist of seed 5 | 0 |
| placement | flow | FAILED: stopped, as bit | 5 |
| top-cases | sim | FAILED: 26 of 27 cases, resets at its wall-clock limit; 46 of 46 plants; four-state run passed | 4,380 |
| first-cycle | sim | passed, every planted late release caught | 119 |
| coverage | sim | passed, 96.6% of lines (4,314 of 4,466) | 3,519 |
| netlist-smoke | sim | passed | 3,040 |
| model-full | model | passed | 2,014 |

The whole run took 11,609 s (194 min). Netlist SHA-256
`04929a04f941ccee779313287f6acea0ba6968a2f4759409f2281b093b502373`, with
69,427 LUT positions (43,577 LUT4, 5,539 CCU2C, 2,462 DPR16X4), 48,164 FF,
183 DP16KD and 16 MULT18X18D, 258 LUT positions more than run 4.

When the seeds stage stopped seed 5, `make bit` and `make placement`
started its place and route again (README known issue 2). Their make
processes were stopped by hand, so both stages failed within 5 s, but the
two nextpnr runs below them went on until 14:44 and were stopped then. The
restart wrote over the seed-5 log of the seeds stage. The seed-5 figures below were read from that
log during the run.

### Sweep

From the router1 progress lines (arcs still overused, router time):

| Seed | Wire length after placement | Router1 | Last progress line |
|---|---:|---|---|
| 5 (committed) | 628,301 | stopped | 21,417 arcs at 8,554 s |
| 6 | 584,513 | stopped | 187,329 arcs at 7,899 s |
| 1 | 573,420 | 5,878 s | routed |
| 4 | 609,215 | stopped | 246,426 arcs at 6,256 s |

Seed 5 sat between 190,000 and 193,000 arcs from 884 s to 2,048 s of
router1, with one 1,000-arc step of 622 s, and came down to 21,417 by the
limit. Seeds 6 and 4 stalled near 187,000 and 246,000 arcs from about
2,000 s on, with steps of up to 1,718 s. In run 4 seed 5 placed to a wire
length of 555,666 and routed in 3,295 s.

Seed 1 (`scripts/report.py` on its log):

```
Resource          Used  Available     %
LUT4             69427      83640  83.0
TRELLIS_COMB     73008      83640  87.3
TRELLIS_FF       48164      83640  57.6
DP16KD             183        208  88.0

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    177.27     1.025  pass
tx_sclk                      150.01    145.73    -0.196  FAIL
loop_clk                      80.00    102.99     2.790  pass
ctrl_clk                      50.00     81.04     7.660  pass
ref_clk                       25.00    138.27    32.768  pass
core_clk                     100.00    105.09     0.484  pass

Hold: no violations
```

The tx_sclk path of seed 1 runs from the pacer's position counter to the
reset input of `u_framer.u_pacer.pos_kind`, 1.40 ns of logic and 5.46 ns of
routing, 3.06 ns of it in one net from (124,38) to (75,62). It is not logic
of this release's mends. `make crossings SEED=1`, run after the release on
the same build folder, passes:

```
1111 cross-domain flop inputs in 26 pairs, 91 crossing rows and 26 pair rows in the document, 0 failed
```

`runs/pnr-a24cfc2.png` is the placement of seed 1, the one routed
placement of this netlist.

### Case resets

resets stopped at its wall-clock limit of 470 s at frame 4,279 of 5,973,
in the middle of its tx reset, so its tx checks failed as well (`FAIL
time: case resets stopped at its wall-clock limit of 470 s, frame 4279`).
Cases run in the same period took 2 to 5 times their time of run 4 (r2
1,371 s against 271 s, admit 341 s against 72 s), while the CI run beside
the release and the placement of four seeds loaded the machine. The six
runs of resets for its plants in the same stage passed their clean checks
in 143 to 171 s, and `make -C tb/top resets` on the same build after the
seeds had finished passed 32 of 32 in 116 s. The stage result stands as
failed.

## Run 4: 508603b

The RTL of 508603b is that of 16907a7 (run 3), and its netlist has the same
SHA-256. Against run 3 the committed seed is 5, seed 6 joins the sweep, and a
nextpnr run may take 3 h instead of 2 h (see the Makefile, SEEDS). The
testbench fixes of 44dbb04 (held) and a848b40 (netlist wrapper) are in.
Command, from a fresh clone, with the four seeds, the sim lane and the model
lane side by side on the 15-core machine, and a CI run of the next commits
beside it from 03:05 to 03:24:

```
env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/local/sbin:/usr/sbin:/sbin HOME=/nonexistent make release
```

| Stage | Lane | Result | Wall time s |
|---|---|---|---:|
| synth | flow | passed | 508 |
| seeds | flow | FAILED: seed 5 met every clock; 6, 1 and 4 stopped at the 3 h limit | 10,801 |
| bit | flow | passed | 4 |
| crossings | flow | passed, 0 of 1,111 inputs failed | 111 |
| placement | flow | passed | 7 |
| top-cases | sim | passed: 24 of 24 cases, 44 of 44 plants, four-state run | 2,613 |
| first-cycle | sim | passed, every planted late release caught | 133 |
| coverage | sim | passed, 96.6% of lines (4,298 of 4,450) | 3,551 |
| netlist-smoke | sim | passed | 2,620 |
| model-full | model | passed | 691 |

The whole run took 11,432 s (190 min). Hashes: netlist
`2d7462f5f8c55e866acababf4e8c1eddff4965cd39bb086ca0de769f7d4eb4da`,
configuration of seed 5
`ab3afae719ce6be7655bc5bed1b26d4f8035ad85929eee7b033c8c1d579304d3` and
bitstream `bbcad59b75b17a0719a5dc2b1f55e20605ca92d6cce91b9c59e0ac586ba72154`,
each the same as in run 3, so the placement picture of run 3
(`runs/pnr-16907a7.png`) is that of this run.

### Committed seed 5

Placement 790 s, router1 3,295 s (2,236 s in run 3 on a machine less
loaded):

```
Resource          Used  Available     %
LUT4             69169      83640  82.7
TRELLIS_COMB     72746      83640  87.0
TRELLIS_FF       48147      83640  57.6
DP16KD             183        208  88.0
MULT18X18D          16        156  10.3

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    197.12     1.593  pass
tx_sclk                      150.01    178.64     1.068  pass
loop_clk                      80.00     94.10     1.873  pass
ctrl_clk                      50.00     80.30     7.547  pass
ref_clk                       25.00    129.22    32.261  pass
core_clk                     100.00    111.25     1.011  pass

Hold: no violations
```

`make crossings`:

```
1111 cross-domain flop inputs in 26 pairs, 91 crossing rows and 26 pair rows in the document, 0 failed
```

### Sweep

From the router1 progress lines of each log (arcs still overused, router
time):

| Seed | Placement | Wire length after placement | Router1 | Last progress line |
|---|---:|---:|---|---|
| 5 (committed) | 790 s | 555,666 | 3,295 s | routed |
| 6 | 737 s | 620,272 | stopped | 9,362 arcs at 9,536 s |
| 1 | 766 s | 579,466 | stopped | 61,201 arcs at 9,202 s |
| 4 | 894 s | 665,379 | stopped | 54,931 arcs at 8,866 s |

Seed 6 came down from 80,608 arcs at 5,051 s to 9,362 at 9,536 s and may
have finished within a few hundred seconds more; seed 5 took its last
11,058 arcs in 174 s. Seeds 1 and 4 had stalled: seed 1 stayed near 61,000
arcs from 4,617 s on (the 61,364 at which run 3 stopped it), and one
1,000-arc step of seed 4 took 2,147 s. Such steps, of 100 to 2,147 s against
2 to 10 s for most, appear on every seed and take most of the router time
of 1 and 4. The sweep summary (`scripts/seeds.py`):

```
seeds: 0 of 3 other seeds meet timing, 2 needed
```

### Record script

`scripts/release_record.py` read the case list of `tb/top/Makefile`'s
release target only up to its first line break, so the record of this run
listed 18 cases and a case `\` with no result, which failed the record. The
fix after 508603b joins the continued lines; run again on this run's build
folder, the record lists all 24 cases with no failed class and fails only on
the seeds stage and the sweep.

## Run 3: 16907a7

16907a7 carries the mends of design review rows F16 to F22, the derived
crossing bounds, the fetch's stage-one path from its own queue-full flag and
the rx counter enables from registers (09f6890). Command, from a fresh
clone, with four seeds side by side and the sim and model lanes on the same
15-core machine:

```
env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/local/sbin:/usr/sbin:/sbin HOME=/nonexistent make release
```

| Stage | Lane | Result | Wall time s |
|---|---|---|---:|
| synth | flow | passed | 601 |
| seeds | flow | FAILED: seed 5 routed and met every clock; 6, 1 and 4 stopped at the 2 h limit | 7,201 |
| bit, crossings, placement | flow | FAILED: `make bit` and `make placement` started seed 6 again and were stopped; run by hand on seed 5, see below | |
| top-cases | sim | FAILED: held, 1 of 49,915 acceptance checks; every other case and 44 of 44 plants passed (recorded at first as 45 of 45; the release target lists 44), four-state run passed | 3,381 |
| first-cycle | sim | passed | 129 |
| coverage | sim | passed, 96.6% of lines (4,298 of 4,450) | 3,122 |
| netlist-smoke | sim | FAILED to build: `tb/netlist/tb_top.sv` lacks the output `soft_rst` that the shared harness now reads | 308 |
| model-full | model | passed | 992 |

Netlist SHA-256
`2d7462f5f8c55e866acababf4e8c1eddff4965cd39bb086ca0de769f7d4eb4da`.

### Seed 5

Placement 838 s, router1 2,236 s, configuration SHA-256
`ab3afae719ce6be7655bc5bed1b26d4f8035ad85929eee7b033c8c1d579304d3`
(placement picture `runs/pnr-16907a7.png`):

```
Resource          Used  Available     %
LUT4             69169      83640  82.7
TRELLIS_COMB     72746      83640  87.0
TRELLIS_FF       48147      83640  57.6
DP16KD             183        208  88.0
MULT18X18D          16        156  10.3

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    197.12     1.593  pass
tx_sclk                      150.01    178.64     1.068  pass
loop_clk                      80.00     94.10     1.873  pass
ctrl_clk                      50.00     80.30     7.547  pass
ref_clk                       25.00    129.22    32.261  pass
core_clk                     100.00    111.25     1.011  pass

Hold: no violations
```

`ecppack --compress` packed its configuration (1,865,633 bytes, SHA-256
`bbcad59b75b17a0719a5dc2b1f55e20605ca92d6cce91b9c59e0ac586ba72154`,
not committed). The routed crossing check, with the recipe of `make
crossings` on this seed's SDF:

```
1111 cross-domain flop inputs in 26 pairs, 91 crossing rows and 26 pair rows in the document, 0 failed
```

The largest figures against the bounds derived in `doc/crossings.rst`
(Derived bounds): the tx reset request from ref 8.11 ns against 13.33, and
from ctrl to rx 6.33 ns against 13.33. Both would have failed the former
bound of one period.

### Committed seed and sweep

| Seed | Placement | Router1 | Result |
|---|---:|---:|---|
| 6 (committed) | 790 s | stopped; 74,906 arcs of overuse left at 4,140 s | miss |
| 1 | 791 s | stopped; 61,364 left at 4,299 s, after router steps of 799 and 662 s | miss |
| 4 | 947 s | stopped; 79,178 left at 4,843 s | miss |
| 5 | 838 s | 2,236 s | every clock met |

The run was shared with the sim lane and the CI run, so the router times
are longer than on a quiet machine, but seeds 6, 1 and 4 had more overuse
left at 3,000 s than seed 6 of 300aad7 had at 1,400 s. The die grew by 302
LUT4 (F16 to F22 and the fetch flags), to 82.7%. After the seeds stage
failed, `make bit` and `make placement` each started place and route of
seed 6 again, because its timing report was missing; both were stopped.
The record of `make release` (`build/flow/release/record.md`) lists 4
stages passed and 6 failed.

### Held acceptance check

held failed one acceptance check: a container decided 254 cycles after the
last tick, which the RTL dropped as held and the testbench expected to be
accepted. Once the timestamper's cycle count stops at 255, consecutive core
edges trace the same frame and cycle, and the testbench placed the decision
one edge early. 44dbb04 takes the RTL's decision where the two candidate
edges disagree; held then passes 30 of 30 and the plant held is still
caught (`make -C tb/top held`, and the case plant with `--plant held`).

### Netlist smoke

The harness that tb/top and tb/netlist share reads the new output
`soft_rst` of the top-level wrapper, which the netlist wrapper did not have.
The commit after 44dbb04 adds it, held at zero. With that wrapper, `make -C
tb/netlist smoke` on the netlist of this run (same SHA-256) passed:

```
egress: the two runs agree on every edge from 6.2 frames on
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

As in `runs/netlist-smoke.md`, `descriptors` (2 of 4,809), `commands` (4
of 14) and `arrivals` (4 of 4) fail on the netlist for want of the internal
traces and are not taken.

### Unit timing of this run's RTL

rx_frame_align with the frame lane's window and registered counter enables
(09f6890), out of context at 200 MHz (`tb/unit/lvds/ooc/run_ooc.sh`,
`UNITS=rx SEEDS="1 2"`): 230.89 and 226.14 MHz. Seed 1 of 300aad7 had
missed rx_sclk by 0.278 ns on the bad-frame enable of the lvds_rx counters,
a route of 6.01 ns from a lane's marker flag to 192 counter flops.

## Run 1: a4ed8f3

Command, from a fresh clone:

```
env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/local/sbin:/usr/sbin:/sbin HOME=/nonexistent make release
```

The stages of `syn/release_stages.txt`, in three lanes side by side:

| Stage | Lane | Result | Wall time s |
|---|---|---|---:|
| synth | flow | passed | 380 |
| seeds | flow | stopped, see below | 2,048 |
| bit, crossings, placement | flow | not run (no routed committed seed) | |
| top-cases | sim | FAILED: latecancel 20 of 25, plant bound missed | 2,107 |
| first-cycle | sim | passed | 103 |
| coverage | sim | stopped after its top-c4 run, to free the machine | |
| netlist-smoke | sim | not run (stopped with the run) | |
| model-full | model | passed | 569 |

The machine was shared with the CI run and the seeds of the counter fix,
so the wall times are longer than on an idle machine. The run was stopped
at 19:06 once its committed seed was known to miss (below), so it wrote no
record of its own; this file gives what its stages produced.

### Netlist and its repeat

The synthesized netlist of a4ed8f3 has SHA-256
`60bb7463f73bba6da42fa7c305e45025f979fa52a791fe9aeb9c2286eac45932`. Two
other clones of the same RTL (59a189f, whose RTL equals a4ed8f3's, and the
CI clone of 290f553) synthesized it to the same bytes.

### Committed seed

Seed 6 of this netlist was routed in another clone (59a189f, `make
seeds`). With the repeatability shown in `runs/repro-seed6.md`, the release
run's own seed 6 would have given the same result, so its four seeds were
stopped after 2,048 s to free the machine for the fix.

```
Resource          Used  Available     %
LUT4             68788      83640  82.2
TRELLIS_COMB     72365      83640  86.5
TRELLIS_FF       47935      83640  57.3
DP16KD             183        208  88.0
MULT18X18D          16        156  10.3

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    199.80     1.661  pass
tx_sclk                      150.01    168.78     0.741  pass
loop_clk                      80.00     93.84     1.844  pass
ctrl_clk                      50.00     81.44     7.721  pass
ref_clk                       25.00    122.01    31.804  pass
core_clk                     100.00     97.14    -0.294  FAIL
```

Router1 took 2,466 s; no hold violation. The SDF listing (`make paths`)
has three failing endpoints:

| Slack ns | Path |
|---:|---|
| -0.329 | `u_counters.g_input[1].rd_ptr` to the counter RAM address, through the pointer subtract, the full compare, the read issue and a 4.41 ns route to the block RAM |
| -0.183 | the same path to another address bit |
| -0.099 | `u_fetch.req_pop` through the take and keep of stage one to `up_fields`, nine LUT levels |

The first two are cut in 300aad7: the queue's full and empty flags are
registers, so the read issue is one LUT from flops. The third is not
changed yet (README known issue 2).

### Routed crossing check

`python3 scripts/crossing_check.py --sdf` on that seed, with the tx pin
leaves added to the document's tx reset rows:

```
FAIL     ref_clk -> tx_sclk           7.61     6.67  u_clock_reset.u_tx_rst, u_tx_rst, u_framer_tx_rst, u_pins_tx_rst, u_lvds_tx.g_pin_rst[*].u_leaf (13 inputs)
FAIL     ref_clk -> tx_sclk           7.61     6.67  all (16 inputs, 2 in no crossing row)
1125 cross-domain flop inputs in 26 pairs, 86 crossing rows and 26 pair rows in the document, 2 failed
```

The rx reset assertions and IRQ_N, which failed on a9fa66a, pass on this
netlist; the tx reset assertion from the ref domain to `u_pins_tx_rst`
fails by 0.94 ns.

### Utilization by unit

`python3 scripts/area_by_unit.py build/flow/synth/converter_top.json --top
converter_top --depth 2`, the largest units against a9fa66a:

| Unit | a9fa66a | a4ed8f3 |
|---|---:|---:|
| mappers (4) | 38,729 | 40,696 |
| loop engines (4) | 7,017 | 7,005 |
| timestampers (4) | 5,522 | 5,487 |
| receive aligner | 3,553 | 3,562 |
| command processor | 2,383 | 2,625 |
| counters (8 inputs) | 1,908 | 1,910 |
| framer | 1,917 | 1,396 |
| store pool | 810 | 1,272 |
| die | 66,681 | 68,788 |

The mappers grow by the fetch's retire and backlog counters (design review
F1, F2). Block RAMs stay at 183 DP16KD.

### Top-level cases

| Case | Classes | Case | Classes |
|---|---|---|---|
| full | 27 of 27 | secded | 25 of 25 |
| r2 | 26 of 26 | clocks | 28 of 28 |
| r6 | 25 of 25 | epochs | 25 of 25 |
| r8 | 26 of 26 | held | 29 of 29 |
| resets | 31 of 31 | heldhold | 30 of 30 |
| c4 | 28 of 28 | split | 24 of 24 |
| admit | 26 of 26 | owed | 24 of 24 |
| move | 27 of 27 | batchreset | 28 of 28 |
| readd | 25 of 25 | latecancel | 20 of 25 |
| d1 | 25 of 25 | clockoff | 27 of 27 |
| accept | 28 of 28 | | |

latecancel failed in the model and the command follower, not in the RTL
(`runs/ctrl-reset-batch.md`, last section); 0b776eb fixes both. Of the 44
plants of `make -C tb/top planted`, 43 were caught; the bound plant was
missed because the pause check ends a stopped-clock access at once, and
73ef89f moves its limit. The four-state run passed.

### First-cycle bench

Every domain passed and every planted late release was caught
(`make -C tb/first_cycle all planted`).

### Model statistics at full size

`make -C model release` on a4ed8f3, all ten runs passing (86 checks):

| Run | Worst \|fill - S\| | Largest wait | Checks |
|---|---|---|---|
| full, ingress +100 ppm | 8 bytes | 35 slots | 8 of 8 |
| full, ingress -100 ppm | 8 bytes | 39 slots | 8 of 8 |
| aligned, aligned-grid, holdover, admission, recenter, faults, late-waits, changes | | | 70 of 70 |

The model of 0b776eb adds a core-side B and state for commands that one
side holds alone; the statistics driver does not split commands, and the
runs were not repeated on it.

## Run 2: seeds of 300aad7

The RTL of 300aad7 is that of 0b776eb, the commit of this record's
README, which adds only testbench, model and document changes. `make synth`
and `make seeds` in a fresh clone (netlist SHA-256
`9b6f06dd06ff9f76949bf13b493ff7ea90a559c7939570c4afa68b646fd6d26b`).

Committed seed 6, placement 738 s, router1 1,829 s, configuration
`a993c625d13e7895f30f2ba667ba4242015bbee6ae3ee0ff88ae588b31809d25`
(placement picture `runs/pnr-300aad7.png`):

```
Resource          Used  Available     %
LUT4             68867      83640  82.3
TRELLIS_COMB     72452      83640  86.6
DP16KD             183        208  88.0

Clock                    Target MHz  Fmax MHz  Slack ns  Result
rx_sclk                      150.01    172.35     0.864  pass
tx_sclk                      150.01    168.35     0.726  pass
loop_clk                      80.00     96.08     2.092  pass
ctrl_clk                      50.00     82.93     7.942  pass
ref_clk                       25.00    139.26    32.819  pass
core_clk                     100.00     99.94    -0.006  FAIL

Hold: no violations
```

The counter read path is gone from the listing. The one failing path is
the fetch's stage-one take of group 2, from a flop that synthesis shares
with the store's read grant and placed beside the store (31,31), with a
2.20 ns route to the fetch (63,20), then nine LUT levels through
`two_hit`, `one_take`, `one_hit` and `one_keep` to `up_fields`. The next
fix is a copy of that flop in each fetch, kept apart, and the take and keep
chain split over a register (README known issue 2).

Slack kept on the committed seed by the clocks that meet: rx_sclk 0.864 ns,
tx_sclk 0.726 ns, loop_clk 2.092 ns, ctrl_clk 7.942 ns.

Routed crossing check of this seed (`python3 scripts/crossing_check.py
--sdf` on its SDF), which fails:

```
FAIL     ctrl_clk -> rx_sclk          6.92     6.67  u_clock_reset.u_rx_rst, u_rx_rst, u_lvds_rx.g_lane_rst[*].u_leaf, u_lvds_rx.u_fifo_rst (12 inputs)
FAIL     ctrl_clk -> rx_sclk          6.82     6.67  u_host.u_rx_bridge_rst (4 inputs)
FAIL     core_clk -> rx_sclk          7.08     6.67  u_lvds_rx.u_align.u_fifo (7 inputs, worst u_rx_core_rst.chain -> u_lvds_rx.u_align.u_fifo.u_rd_rst_at_wr.meta)
FAIL     async -> ctrl_clk            3.29     3.00  u_host.u_qspi.u_pin_sync (6 inputs, worst qspi_cs_n -> u_host.u_qspi.u_pin_sync.meta)
1125 cross-domain flop inputs in 26 pairs, 86 crossing rows and 26 pair rows in the document, 7 failed
```

(the other three failures are the pair rows of the same paths). On seed 6
of a4ed8f3 these passed and the tx reset assertion failed, so the reset
assertion paths and the QSPI pin skew move with the placement; nextpnr
does not constrain them.

Sweep of the same netlist (`make seeds`, four seeds side by side on a
machine shared with the CI run):

| Seed | Placement | Router1 | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | Result |
|---|---:|---:|---:|---:|---:|---:|---:|---|
| 6 (committed) | 738 s | 1,829 s | 172.35 | 168.35 | **99.94** (-0.006) | 96.08 | 82.93 | FAIL |
| 1 | 801 s | 2,429 s | **143.99** (-0.279) | 158.03 | **93.66** (-0.677) | 100.92 | 83.62 | FAIL |
| 4 | 732 s | not finished | | | | | | miss |
| 5 | 724 s | not finished | | | | | | miss |

Seeds 4 and 5 had run router1 for more than 2,700 s, with 26,446 and
85,021 arcs left, when this record was written; they were then stopped
and count as misses. Seed
1's core_clk path is the same fetch stage-one chain (from `one_entry[0]`
through the read index); its rx_sclk path ends in a cell that synthesis
named after the loop engine's `scan_start` net, which was not examined.

The counters with registered queue flags, out of context at 133 MHz
(`yosys ... synth_ecp5 -top service_counters`, then `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 133 --placer static
--seed N`, as in `runs/counter-read-bound.md`): 184.50 MHz (seed 1) and
185.43 MHz (seed 2), against 157.41 and 153.37 before.

## Not done

- Routing of sweep seeds 6, 1 and 4 of the release netlist within the 3 h
  limit (run 4), so the sign-off bar (the committed seed and two of the
  three others) is not met. Of this netlist only seed 5 has routed, in runs
  3 and 4.
- Seed 6 past 3 h, to see whether it finishes and meets every clock.
