# Tx reset at a frame boundary

A write of SOFT_RESET bit 3 reached the tx request in `clock_reset`
directly, and the request set every tx leaf at once, the pin leaves of
`lvds_tx` and the framer's FIFO flush (`u_tx_down`) among them. The frame
on the lanes was cut where it stood. With the bit set about 430 ns after a
core tick, the far end saw the markers, a header with a good CRC and about
17 words of that frame, then zeros, and a receiver that checks markers and
header CRC took it as a frame with code 0 and zero payload for every
service after the cut. The specification (Reset frames) and the model's
reset record allow only frames nb to ne-1 to go missing.

## Fix

The bit now goes through the serializer of `lvds_tx`. It is synchronized
to tx_sclk (`u_soft_sync`) and taken only on `txw_start`. The frame that
starts then is replaced by the idle level, and 16 cycles later the tx_sclk
flop `soft_due` raises the request that `clock_reset` ORs into
`tx_rst_req`. The last word of the frame before leaves the gearboxes about
4 cycles after `txw_start`, so the reset lands in zeros. Frame nb is the
one whose tick was the last before the reset, nb-1 is sent whole, and ne
is the first tick after the release, so the model needs no change. Between
a release and the first frame the request passes at once. A frame that has
been blanked is always followed by a reset, also when the bit is cleared
again at once. `soft_due` is one LUT4 from four flops, and the idle select
keeps `pair_bytes` at two LUT levels, as before. The board reset and a loss
of PLL A lock still reset tx at once and cut the frame in flight, which the
reset frames table now states.

`converter_top` routes `soft_rst_tx` into `lvds_tx` and its
`tx_soft_rst` to `clock_reset`. The crossing is now ctrl to tx_sclk
through `u_lvds_tx.u_serializer.u_soft_sync`, and the routed bound of the
old ctrl_clk to tx_sclk reset assertion row names that synchronizer.

## Tests

`tb/unit/lvds/tb_egress.sv` builds the tx request, root and leaf as the
top level does and writes SOFT_RESET bit 3 at ten points of a frame (30 to
1990 ns after the core tick, 430 ns among them), as a 35 ns pulse across a
frame start, and 50 ns and 150 ns after a release. Its receiver parses
every frame strictly. The top-level case `txwhole` has eight services with
their sources off and sets the bit 1200 ns and then 430 ns after a core
tick, for 20 us each. The bench now marks the bits sent during a tx reset
from SOFT_RESET bit 3 alone, and its receiver fails and drops a frame slot
that carried anything before such a bit (class `cuts`). Before, the bench
dropped the frame in progress at every tx reset, which hid the cut.

Before the mend, on d56c357 with the new benches (for the unit bench,
`lvds_tx` was given the two new ports as a plain wire, which is the old
request):

```
receiver: frame 729 bad, crc 1, idle word 135 is 3f3f000000003f00
FAIL: soft reset 30 ns after the tick of frame 730: every frame on the lanes is whole (1 bad, 0 frame lane errors)
tb_egress: 74 passed, 42 failed
note: SOFT_RESET bit 3 set 440 ns after the tick of frame 2051, tx reset 0 ns later, last frame received 2050
FAIL cuts: egress frame slot after frame 2050 cut by a soft tx reset (markers whole, header number 2051, header CRC good)
FAIL txwhole.reset-tx: 9 checked, 2 failed
```

After:

```
pass: the writes fall on both sides of the frame start: in flight frame sent whole 7 times, not sent 3 times
tb_egress: 116 passed, 0 failed
note: SOFT_RESET bit 3 set 440 ns after the tick of frame 2052, tx reset 1870 ns later, last frame received 2052
note: frame 2052 was sent whole, frames 2053 to 2053 not sent
PASS txwhole.cuts: 4 checked, 0 failed
```

With `soft_due` taken 1 cycle after the idle start instead of 16, the unit
bench fails 45 checks on the last word of the frame before
(`frame 729 bad, crc 1, idle word 149 is 0f0f000000000f00`).

| Run | Before | After |
|---|---|---|
| `JOBS=2 bash tb/unit/lvds/run.sh` | tb_egress 74 passed, 42 failed | 4189 passed, 0 failed (tb_egress 116) |
| `tb_top --case txwhole` | 18 of 20 classes | 20 of 20 |
| `tb_top --case resets` | | 32 of 32 (with `cuts`) |
| `tb_top --case held` | | 30 of 30 (with `cuts`) |
| `tb_top --case heldhold` | | 31 of 31 (with `cuts`) |
| r6, r8, c4, clocks, short, batchreset, admit, secded | | 25, 26, 28, 28, 27, 28, 26, 25 of as many |
| `make -C tb/top fourstate` | | passed, 0 samples with X or Z |
| `make -C tb/first_cycle` (verilator -j 2) | | rx, core, loop, tx, ctrl passed |
| `make lint` | | passes |

resets and held first failed after the mend on a check of the harness:
it took the frame counters before the write and allowed one tick until
the reset, which now comes up to a frame later. It takes them at the
assertion now. coretx writes its tx reset 200 ns before the tick of the
last frame of the store clear, so that the reset still lands early in it
(cycle 30 or so instead of 40).

## Out of context

`UNITS=egress SEEDS="1 2" tb/unit/lvds/ooc/run_ooc.sh` and `SEEDS="3 4"`,
each with its own `OUT`, on d56c357 and on 4f9e750 (targets tx_sclk 200,
core 133 MHz, routed figures):

| Seed | tx_sclk base | tx_sclk fix | core base | core fix |
|---|---|---|---|---|
| 1 | 204.67 MHz | 167.03 MHz (fail) | 156.23 MHz | 150.01 MHz |
| 2 | 184.77 MHz (fail) | 183.45 MHz (fail) | 146.05 MHz | 155.16 MHz |
| 3 | 219.97 MHz | 182.45 MHz (fail) | 147.17 MHz | 145.60 MHz |
| 4 | 174.67 MHz (fail) | 213.22 MHz | 144.68 MHz | 150.56 MHz |

On all eight runs the tx_sclk critical path is the FIFO's registered read
(reset flag, next address, distributed RAM, bank select, `rd_word`), which
did not change: 1.12 ns of logic and 3.43 to 4.87 ns of routing. The means
are 196.0 MHz on base and 186.5 MHz with the fix, inside the spread of
either. The wrapper has no ODDRX2F, and the serializer's new logic is in it.

## Not run

- No full-die synthesis, place and route or `make crossings`, so the
  routed delay of `u_soft_sync` and of the request from `soft_due` to the
  pin leaves is not known.
- Top cases other than those in the table, `make -C tb/top planted`,
  coverage and the netlist smoke run. `make -C tb/top release` does not yet
  list txwhole.
- The case reaches a soft tx reset only with the lanes sending; the path
  that passes the request at once before the first frame is covered by the
  unit bench alone.
