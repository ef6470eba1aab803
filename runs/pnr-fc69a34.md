# Routed runs of fc69a34

fc69a34 carries the design as it stands after the first routed runs
(`runs/pnr-routed.md`): the core hold and the loop reset on the two global
lines that nextpnr leaves for logic, the framer's read reset that keeps the
frame in flight at a core reset, and a register stage on the counter clear
and read value of the receive side's register port. The RTL of every later
commit up to the one that adds this record is the same. Two of four seeds
route, and four clocks miss on both.

## Runs

`make synth pack`, then `make seeds`, in a copy of the tree at fc69a34
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static` with
`constraints/converter.lpf`, sign-off, no allow-fail):

| Seed | Result |
|---|---|
| 2 | routed, router1 5,462 s |
| 3 | routed, router1 5,473 s |
| 1 | 205,542 arcs of 327,345 left after 5,840 s, stopped |
| 4 | 201,535 arcs of 327,351 left after 5,594 s, stopped |

Seeds 1 and 4 spent up to several minutes on one batch of 1,000 arcs for over
an hour, as the seeds of 41895e4 did, and were stopped to close this record.
`ecppack --compress` turns the configuration of seed 3 into a bitstream
(1.9 MB, not kept).

## Utilization

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| LUT4 positions | 68,979 | 83,640 | 82.5% |
| TRELLIS_COMB | 72,334 | 83,640 | 86.5% |
| TRELLIS_FF | 50,004 | 83,640 | 59.8% |
| DP16KD | 207 | 208 | 99.5% |
| MULT18X18D | 16 | 156 | 10.3% |
| I/O | 29 | 365 | 7.9% |
| EHXPLLL | 2 | 4 | 50% |
| DCCA | 8 | 56 | 14% |

## Timing after routing

`scripts/report.py` on each routed log. Slack is the clock period minus the
critical path.

| Clock | Target (MHz) | Seed 2 | Slack (ns) | Seed 3 | Slack (ns) |
|---|---:|---:|---:|---:|---:|
| core_clk | 100 | 79.83, FAIL | -2.527 | 80.91, FAIL | -2.359 |
| loop_clk | 80 | 79.62, FAIL | -0.060 | 75.83, FAIL | -0.687 |
| rx_sclk | 150 | 133.80, FAIL | -0.808 | 139.43, FAIL | -0.506 |
| tx_sclk | 150 | 107.56, FAIL | -2.631 | 122.56, FAIL | -1.493 |
| ctrl_clk | 50 | 84.53, pass | 8.170 | 80.93, pass | 7.644 |
| ref_clk | 25 | 103.17, pass | 30.307 | 122.77, pass | 31.855 |

```
Info:     routing clock net core_hold using global 6
Info:     routing clock net loop_rst using global 7
```

Neither log has a hold or min-delay violation line, which nextpnr prints
only when the count is not zero. On seed 3 fewer than 820 endpoints of all
clocks have a slack below -0.28 ns.

## Critical paths

- core_clk: seed 3 fails in the issue engine of the mapper's prefetch, as
  on every seed of 03884ec (12.36 ns, 9.26 ns routing). On seed 2 the worst
  path is the core register read: a timestamper's timeout table, the
  counter read of two mappers and the core bridge's read multiplexer, across
  the die (12.53 ns, 9.52 ns routing). The fetch path of seed 2 is shorter
  than that.
- loop_clk: the loop tick from the frame timer to a loop engine at the other
  side of the die (6.26 to 6.27 ns of routing alone), then the event FIFO pop,
  as on 03884ec. Seed 2 misses by 0.06 ns.
- rx_sclk: the register port again, now from the bridge's held address
  through the read multiplexer into the new `read_q` register (7.17 and
  7.47 ns). The counter clear path of 03884ec is gone. A register stage on
  the address, or a read multiplexer built per lane, is the next fix.
- tx_sclk: the tx reset, which is no longer on a global line, crosses the
  die from its synchronizer to the reset of a synchronizer in the framer's
  FIFO at the right edge (6.55 and 8.15 ns of routing). On 03884ec tx_rst
  happened to get global 7. A local synchronizer of tx_rst near the framer,
  or the global line, removes the path.

## Placement

![placement by unit](pnr-fc69a34.png)

`scripts/placement_png.py --units` (as `make placement` runs it) on the
routed netlist of seed 3, in the colours of `runs/pnr-routed.md`.

## Not checked

- A rerun of seeds 2 and 3: the static placer may place the same seed
  differently when started at another time.
- The I/O timing of both LVDS buses and the edge-clock side of the
  gearboxes, which nextpnr does not analyse.
