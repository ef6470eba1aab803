# Frame lane errors with ingress in board order

With ingress as specified, in the board's lane order and without skew,
lvds_rx register 0x0B counted every delivered frame, 0x00 showed the frame
lane out of window and 0x03 gave it a skew that takes its 0xFF byte at the
wrong word. We ran everything below on 2531c41 (the tests alone) and on
716c8ef (the fix), with at most two cores.

## Cause

The frame lane's 16-bit match cannot tell its polarity. A straight frame
lane ends word 0 with 0x00FF and word 1 with 0xFF00, which is the inverted
pattern. After an rx reset, the ones of `history_ones` followed by the
lane's idle zeros also give 0xFF00. The first match after a reset is then a
false inverted one, the confirmation fails a frame later, and the lane
locks about two frames after the pairs. A restart in the eight bit times
after word 0 locks the lane inverted on word 1.

`rx_frame_align` applied the skews once the pairs had settled, and
`rx_skew_calc` set the frame window only if the frame lane was aligned at
that moment, never again, with its delay taken from an unaligned snapshot.
Every delivered frame then failed `word_frame_ok`. The same happens without
any false match when the frame lane is skewed ahead of the pairs and a
restart falls between its marker and theirs.

## Fix

- `rx_lane_align`: the frame lane's search takes a hit only when the two
  bytes after it are at the level of the rest of the frame. The hits are
  delayed four gearbox words for that test and the search starts its word
  count four further on, so tracking, byte index and marker flags are
  unchanged. Data pairs are unchanged.
- `rx_frame_align`: the frame lane has its own settle count. The snapshot
  records whether the frame lane was settled, and the frame window uses that
  flag. While the pairs are deskewed, a settled frame lane whose window was
  not taken with it settled starts one more run of the skew calculation from
  a fresh snapshot, and only its delay and window are applied. The window
  clears while the frame lane is not aligned. Frame lock, `rx_locked` and
  the realign path are unchanged.

## Tests

`tb_lvds_rx` variants 2 and 3 use the board's order and swaps with a
straight frame lane. Variant 2 has no skew, and variant 3 puts every pair 20
bytes behind the frame lane. Each powers up, releases rx resets in words 70,
148, 10 and 0, and realigns at bits 0 to 28 of the frame in steps of four
and at bit 80. After each, 0x0B must read 0 with frames delivered, 0x00
must show the frame lane found, straight and in window, and 0x03 must give
the pairs' bit offset and their lag as the frame lane's skew. The top-level
counter read now also reads 0x00, 0x08 and 0x0B.

```
2531c41: FAIL: rx reset released in word 148: frame lane aligned 2000 ns after the last pair
2531c41: FAIL: rx reset released in word 148: frame lane errors 17 after 17 frames delivered, 16 of them in the last 16 frames
2531c41: FAIL: realign at bit 8: frame lane skew 31 at offset 4, pairs at offsets 0x44444444, skew 0 expected
2531c41: FAIL counters: lvds_rx frame lane errors read 2547 status 0 after 2543 frames delivered, 0 expected   (tb/top r8)
716c8ef: pass: rx reset released in word 148: frame lane errors 0 after 17 frames delivered, 16 of them in the last 16 frames
716c8ef: PASS r8.counters: 33 checked, 0 failed
```

Each half of the fix was also run alone on the new tests. With the lane
search alone, variant 2 passes and variant 3 fails on every reset or realign
between the two markers. With the window measurement alone, variant 2 still
fails, with the frame lane a frame late or inverted on word 1.

## Results

| Run | 2531c41 | 716c8ef |
|---|---|---|
| `JOBS=2 bash tb/unit/lvds/run.sh` | 4403 passed, 110 failed | 4513 passed, 0 failed |
| tb_lvds_rx variant 2 at -100, 0, +100 ppm | 63 of 83 each | 83 of 83 each |
| tb_lvds_rx variant 3 at -100, +100 ppm | 44 of 69 each | 69 of 69 each |
| tb_lvds_rx variants 0 and 1 | 35 of 35 each | 35 of 35 each |
| tb_skew_calc, tb_egress | 4000 of 4000, 53 of 53 | 4000 of 4000, 53 of 53 |
| tb/top r8 | 25 of 26 classes, counters fail | 26 of 26 |
| tb/top resets | 30 of 31, counters fail | 31 of 31 |
| tb/top clocks | 27 of 28, counters fail | 28 of 28 |
| tb/top clockoff | 26 of 27, counters fail | 27 of 27 |
| tb/top r6 | 24 of 25, counters fail | 25 of 25 |
| tb/top short | 27 of 27 | 27 of 27 |
| tb/top held | 29 of 29 | 29 of 29 |
| `make -C tb/first_cycle rx` | not run | pass, every lane aligned in frame 2.019, rx_locked in frame 5.053 |
| `make lint` | not run | passes |
| `make -C tb/top fourstate` | not run | passed |
| `JOBS=2 python3 scripts/mutants.py run M015 M016 M085 --workers 1` | not run | 3 of 3 caught by unit/lvds |
| rx_clk out of context, seeds 1 / 2 (MHz) | 231.21 / 224.97 | 216.68 / 217.39 |
| rx_frame_align LUT4 / TRELLIS_FF (nextpnr, seed 1) | 3600 / 2627 | 3668 / 2675 |

The top-level cases ran as `build/tb-top/obj/tb_top +verilator+rand+reset+2
--case <name>`. On 2531c41 every failing case reads 0x0B a few counts
above the frame count read just before it (2547 after 2543 in r8, 3023
after 3006 in resets), and 0x00 as 0x0024FF07, the frame lane found but out
of window. short and held pass the new check on both commits.

The out-of-context figures come from `UNITS=rx SEEDS=<n>
tb/unit/lvds/ooc/run_ooc.sh`, one seed at a time, against 200 MHz (rx_sclk
150 MHz x 1.33). The worst rx_clk paths after the fix are the FIFO's write
push (seed 1) and a data pair's word count (seed 2), not the new logic.
`tb/unit/lvds/Makefile` still has no `ooc` target, so `make ooc` reports
that folder as failed.

## Not covered

- Data pairs can still take a false first match after an rx reset, because
  the reset history stands for the idle byte of either polarity. A straight
  pair with exactly four idle bits before its marker matches as an inverted
  lane 0, which is bit for bit what an inverted lane 0 whose marker comes
  with the first data shows, and random payload after the release needs
  only five bits to match. The three-frame confirmation rejects such a
  match, which costs the pair one frame. It no longer affects 0x0B.
- A measurement of the frame lane during LOCKED moves its ring read, so the
  frame in which it lands can count one frame lane error. No test reaches
  it, because every case here aligns the frame lane during CHECK.
- The whole-design flow, coverage, the other planted faults and the other
  top-level cases were not run.
