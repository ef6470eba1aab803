# Routed crossing bounds of the reset requests, the QSPI pins and IRQ_N

Netlists: seeds 6 and 1 of the RTL of 300aad7 (`make pnr` in a clone of
d56c357, whose RTL equals that of 300aad7 and def30e8), routed netlists
SHA-256 `03236296d028276cb7b780cdeb842775af0442ed6eef88cbb94bfce6314933d3`
(seed 6, core_clk 99.94 MHz) and
`0ff4974d547511154adfbe0c486b2ace7f7c9f6a14632d4748132b628022a355`
(seed 1, misses rx_sclk and core_clk), the same figures as
`runs/release-1.0.md`. Each was copied into `build/base<seed>/` and read
back with

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \
  --lpf constraints/converter.lpf --no-pack --no-place --no-route --sdf routed.sdf
python3 scripts/crossing_check.py --sdf routed.sdf
```

## What the failing rows protected

The rx and tx reset rows held the route of each request to one period "so
that all loads enter reset in the same cycle". The leaves are set through
their set pins, so no bound on those routes can do that; one period only
kept the leaves within one edge of each other. We went through what rx and
tx loads do while another leaf of their domain is already in reset. Every
flop that traffic or a register write can change is reset by its domain,
every path out of rx and tx is guarded from the leaf of the state it guards
(`u_fifo_rst` for the ingress FIFO's pointers and core flush, `u_rx_rst`
for `rxw_valid` and `rx_locked`, `u_framer_tx_rst` for everything the
framer sends to core), and a bridge reports a reset only after its domain
end is in reset. Nothing depends on the spread of assertion. The release
does: a leaf lets go at the third edge only if its own request has fallen
before the root's release reaches it, so each route may be two periods,
13.33 ns, longer than the root's. core and loop keep one period, because
their loads feed state that their resets keep and that was not worked
through.

The failing bridge row was the request's route to the rx host leaf, which
nextpnr names after the bridge reset that it drives (6.82 ns); the route
from `clock_lost` was 2.78 ns and needs 4.32 us (it must reset the domain
end before a caught access times out). The bridge rows take the bound of
their domain's reset rows. The ingress FIFO's failing path was the write
side's flush on a core reset (7.08 ns), which only has to clear the write
pointers before the read side leaves reset: at least 80 ns of core request
plus 10 ns, less one rx period, 83.3 ns. The read pointer keeps 6.67 ns.

The QSPI row held each pin path to the 3 ns of skew that `doc/interface.rst`
assumes, so it measured the input buffer, not the skew. The sampling takes
the nibble at the edge where the first flops first take SCK high, at most
one ctrl period after SCK arrives, so at the 10 MHz limit it tolerates SCK
25 ns later than IO and IO 35 ns later than SCK. The check now holds the
spread of the six paths to the budget's 3 ns and each path to 20 ns, which
the budget's "four ctrl periods" to the new nibble needs. IRQ_N is a level
with no timing relation to our clocks; its one deadline is the release
after a clear, 6.4 us before the host gets the status, so its route is held
to 20 ns instead of the 8 ns clock to pad of the QSPI target.

No RTL was changed. `doc/crossings.rst` (Derived bounds) gives each
derivation, and `scripts/crossing_check.py` now holds a path that a
crossing row names to that row only (before, the pair row of one
destination period held it too, so no crossing row could be looser than its
pair) and has skew rows (`skew of ...`).

## Results

Seed 6, document and check of def30e8, 7 failed:

```
FAIL     ctrl_clk -> rx_sclk          6.92     6.67  u_clock_reset.u_rx_rst, u_rx_rst, u_lvds_rx.g_lane_rst[*].u_leaf, u_lvds_rx.u_fifo_rst (12 inputs, ...)
FAIL     ctrl_clk -> rx_sclk          6.82     6.67  u_host.u_rx_bridge_rst (4 inputs, worst ... -> u_host.u_rx_bridge_rst.rst_in_LUT4_Z_D_TRELLIS_FF_Q.LSR)
FAIL     core_clk -> rx_sclk          7.08     6.67  u_lvds_rx.u_align.u_fifo (7 inputs, worst u_rx_core_rst.chain_TRELLIS_FF_Q -> u_lvds_rx.u_align.u_fifo.u_rd_rst_at_wr.meta_TRELLIS_FF_Q.LSR)
FAIL     async -> ctrl_clk            3.29     3.00  u_host.u_qspi.u_pin_sync (6 inputs, worst qspi_cs_n$tr_io -> u_host.u_qspi.u_pin_sync.meta_TRELLIS_FF_Q_1.M)
1125 cross-domain flop inputs in 26 pairs, 86 crossing rows and 26 pair rows in the document, 7 failed
```

Seed 6, this branch, 0 failed:

```
PASS     ctrl_clk -> rx_sclk          6.92    13.33  u_clock_reset.u_rx_rst, rx_rst_root, ... (17 inputs, ...)
PASS     ctrl_clk -> rx_sclk          6.82    13.33  u_host.u_rx_bridge_rst (4 inputs, ...)
PASS     core_clk -> rx_sclk          1.14     6.67  u_lvds_rx.u_align.u_fifo.u_rd_gray_at_wr (5 inputs, ...)
PASS     core_clk -> rx_sclk          7.08    83.30  u_lvds_rx.u_align.u_fifo.u_rd_rst_at_wr (2 inputs, ...)
PASS     async -> ctrl_clk            0.22     3.00  skew of u_host.u_qspi.u_pin_sync (6 inputs, latest qspi_cs_n$tr_io ... 3.29, earliest qspi_sck$tr_io ... 3.06)
PASS     ctrl_clk -> async            7.82    20.00  host_irq_n (1 inputs, ...)
1125 cross-domain flop inputs in 26 pairs, 90 crossing rows and 26 pair rows in the document, 0 failed
```

| Row | Need | Old bound | New bound | Seed 6 | Seed 1 |
|---|---|---:|---:|---:|---:|
| rx requests (ref, ctrl) | release in one cycle | 6.67 | 13.33 | 6.46, 6.92 | 4.64, 7.14 |
| tx requests (ref, ctrl) | release in one cycle | 6.67 | 13.33 | 5.87, 3.19 | 7.45, 3.08 |
| rx bridge reset (with the rx host leaf) | 4.32 us, and the rx leaves | 6.67 | 13.33 | 6.82 | 7.14 |
| ingress FIFO write side flush | 83.3 | 6.67 | 83.3 | 7.08 | 6.20 |
| ingress FIFO read pointer | one rx period | 6.67 | 6.67 | 1.14 | 1.32 |
| QSPI pin skew | 3 (budget), 25 (sampling) | 3.0 per path | 3.0 spread | 0.22 | 0.30 |
| QSPI pin to synchronizer | one ctrl period | 3.0 | 20.0 | 3.29 | 2.71 |
| IRQ_N | about 6 us | 8.0 | 20.0 | 7.82 | 7.03 |

On seed 1 the previous revision fails 5 rows (tx requests 7.45 ns, rx
requests and the rx host leaf 7.05 and 7.14 ns, with their pair rows); this
branch passes it. Each check run takes about 53 s.

The check was seen to fail on its own bad inputs on seed 6 (copies in
`build/demo`): the QSPI skew bound at 0.1 ns gives
`FAIL async -> ctrl_clk 0.22 0.10 skew of u_host.u_qspi.u_pin_sync`, the
ctrl_clk to rx_sclk pair row at 1.0 ns gives
`FAIL ctrl_clk -> rx_sclk 1.80 1.00 all (74 inputs, 11 in no crossing row, worst of those ctrl_rst_TRELLIS_FF_Q -> u_host.u_monitor.g_domain[0].local_rst_TRELLIS_FF_Q.LSR)`,
and a skew row on `host_irq_n` gives
`FAIL ctrl_clk -> async 3.00 skew of host_irq_n: 1 input, a skew needs two`.

The log mode (`python3 scripts/crossing_check.py build/flow/pnr/seed6/nextpnr.log`)
still holds the worst path of each pair to its pair row and fails core_clk
to rx_sclk (7.08) and ctrl_clk to rx_sclk (6.92) on seed 6; the log does not
say which crossing a path belongs to. `make lint` passes.

## Not run or not checked

- No RTL changed, so no bench or top case was run.
- Whether a spread of assertion beyond one period is harmless in core and
  loop (counter values, loop configuration, the command acknowledges).
- With the new rule, crossing rows looser than their pair now apply as
  written (the bridge bundles at 33.34 to 45 ns, the core hold at 40 ns).
  180 paths on seed 6 are still held only by their pair rows, mostly bridge
  registers that nextpnr names after nets of other instances.
- The minimum delay of any path, so the skew is taken from maximum delays.
- The next layout run of the release RTL.
