# Short tx soft resets

SOFT_RESET bit 3 was taken only by a `txw_start` that fell inside the
level. Two QSPI writes that end after their last data nibble set the bit
for 1620 ns, less than a frame, so a level that fell between two frame
starts reset nothing and the frame numbers ran on. A level that was taken
held tx in reset for about 1.6 us, and `frame_timer` restarted its cycle
16 cycles after the release whatever the time since the last tick. The
next tick then came early, the core and loop domains saw a short frame,
and frame ne and those after it carried JC codes that differ from the
loop's counts.

The mend of 5b5d871 keeps the request in `stop_held` until a `txw_start`
takes it, and holds the frame cycle at its restart value until a frame has
passed since the last advance. These tests were merged with it and
2401130 as 6901a33.

## What the checks drive

- The top-level QSPI host can end a write 60 ns after the rise of its last
  data nibble (edge 13), with SCK left high until the gap ends.
- Case `txshort` has 28 services, six to eight per group at 8 to 24 Mb/s
  (2 to 6 bytes per frame), in force from frame 2048, with no ingress
  traffic. From frame 2100 it makes twenty requests, the first write
  started 95 ns to 1995 ns after the end of a frame at the pins in steps of
  100 ns, with 8 frames to settle before each and 16 after it.
- For each request the case checks that bit 3 was set for 1000 to 1900 ns,
  that exactly one frame number is not received (nb), that nb is the first
  frame to start after the bit rose, that the frame lane markers at the
  pins are 2000 ns apart except one gap of at least 3995 ns, and that the
  tracker compared frames up to ne + 8 with the model. At the end
  SOFT_RESET must read 0 and frames after at least one reset must have been
  compared.
- `tb_frame_timer` asserts a tx reset 16 and 100 cycles into a frame and
  holds it 1 to 900 cycles. A release early enough must give the next
  start 300 cycles after the last one, a late release a start 16 cycles
  after it, and core ticks stay at least 199 core cycles apart.
- `tb_egress` sets a 1600 ns level 100 ns after a `txw_start`. It must
  end before the next `txw_start`, that start must still take it and blank
  its frame, and `tx_soft_rst` must rise as many cycles after that start
  as for the 35 ns pulse (18 in the bench's count).

## Results

Before is the RTL of 0a36b6c with the tests of 08800b1 (the unit benches
as committed in e74ee48, with `RTL_DIR` set to the RTL of 0a36b6c). After
is 6901a33 with e74ee48.

| Run | Before | After |
|---|---|---|
| `make -C tb/top txshort` | 18 of 20 classes, txshort 40 of 122 and streams 121 of 58,552 failed | 20 of 20 classes, txshort 130 and streams 59,749 checked, 0 failed |
| requests that reset tx | 16 of 20 | 20 of 20 |
| frame numbers lost per reset | 3 | 1 |
| frame lane gap around the reset | 2480 to 3940 ns | 4000 ns |
| `make -C tb/unit/cdc frame` | 9 passed, 3 failed | 12 passed, 0 failed |
| `tb_egress` in `make -C tb/unit/lvds` | 119 passed, 4 failed | 123 passed, 0 failed |

The requests started 595, 695, 795 and 895 ns after the end of a frame
reset nothing before the mend. After each of the other sixteen, with ne
off the frame grid, the receiver of the bench lost two more frame numbers
after nb, and 121 stream comparisons failed in all.

```
note: request 5, 595 ns after frame 2231 ended: bit 3 set for 1620 ns, tx reset not seen, frames not sent none, frame starts at the pins 0 gaps above 2000 ns (longest 0 ns) and 0 below
FAIL txshort: request 0: frame starts at the pins leave 3527 ns around the reset, one gap of at least 4000 ns and 2000 ns otherwise expected
FAIL streams: frame 2343 service 0: RTL code 0 count 1, model code 1 count 2, first byte difference at 1 (RTL 0x00, model 0xFF)
FAIL starts at least 300 tx cycles apart across short resets (9 closer)
FAIL a start after an early release keeps the frame grid (9 off it)
FAIL core ticks at least 199 core cycles apart across short resets (9 closer)
FAIL: a 1600 ns level of SOFT_RESET bit 3 cleared before the next frame start resets tx
FAIL: tx_soft_rst rises -1 cycles after the txw_start that takes the 1600 ns level, 18 for the pulse
```

After the mend:

```
note: request 5, 595 ns after frame 2231 ended: bit 3 set for 1620 ns, tx reset seen, frames not sent 2234 to 2234, frame starts at the pins 1 gaps above 2000 ns (longest 4000 ns) and 0 below
note: 20 short requests, 20 tx resets seen, 20 compared with the model after the reset
PASS txshort.txshort: 130 checked, 0 failed
reset 100 cycles into a frame, held 150 cycles: next start 300 cycles after the last, 300 expected
pass: tx_soft_rst rises 18 cycles after the txw_start that takes the 1600 ns level, 18 for the pulse
```

On 6901a33 with e74ee48, `txwhole` (20 of 20), `resets` (32 of 32),
`clocks` (28 of 28) and `short` (27 of 27) pass, and so do `make lint`,
`make -C tb/unit/cdc` and `make -C tb/unit/lvds` (4,583 passed). The top
cases ran as the binary of `make -C tb/top build` with the arguments of
their make targets.

Each new check was also seen to fail on a bad input, in runs not kept in
the repository. With the case's requests at frame 1900, before the
services are in force, the case gave "service 0 has B 0 before the first
request". On 6901a33, a first write that ran to its end gave "bit 3 set
for 8260 ns", the time of the bit moved back one frame gave "started on
the lanes 2382 ns after the bit rose", a suspended tracker gave "egress
frames from 2130 on were not compared with the model", and bit 3 set again
before the final read gave "SOFT_RESET reads 0x8". `START_DELAY` of 15 gave
"a start after a late release comes 16 cycles after it (7 not)", and a
2100 ns level in `tb_egress` gave "a 1600 ns level of SOFT_RESET bit 3 ends
before the next txw_start" as a failure.

## Not run or not checked

- At the top level the point at which the reset asserts in frame nb is
  printed, not checked. It was 94 ns before the receiver saw frame nb
  start, for all twenty requests before and after the mend. The 16 cycles
  are checked in `tb_egress` only.
- `txshort` has no traffic, so no service is active and the holdover of a
  stopped tick is not reached. Levels between 1620 ns and a frame, and
  requests during a core or loop reset, are not driven.
- The bench now counts a tx reset that rises within 2.2 us after bit 3 was
  cleared as a soft one, so the receiver judges its slots for cuts. No
  planted fault covers the new check class, and `make -C tb/top release`,
  `planted` and coverage were not run.
- Whether a far-end receiver also loses the frames after an off-grid ne
  was not checked. The receiver of the bench relocks over three frames.
