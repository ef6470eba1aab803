# Core reset release phase

The store clear starts at the core reset release and lasts 16,384 core
cycles, while 82 frames are 16,400. A release r cycles after a core tick
therefore ends the clear r + 16,384 cycles after that tick, which is still
before the tick 82 frames later when r is below 16. Up to e50e738 (a987bd5^)
the clear alone ended the hold of the traffic units and the framer's
frame validity, so after such a release the first valid frame was ne+81
instead of ne+82, with ne-1 the core frame of the first tick after the
release. a987bd5 also holds them until the 82nd core tick since the release.

We added case `corephase` to measure this across the frame. The case was
committed as 5f8ee28.

## What the case drives

- Four services (12, 150, 300 and 460, 8 to 30 Mb/s) with ingress traffic,
  in force from frame 2048. The resets start at frame 2200. A first draft
  that started them at frame 1100 put a core reset across the announcement
  of the adds, which known issue 25 of the README describes, and failed
  on it.
- 35 core resets through SOFT_RESET bit 1. Each is set about 40 ns after a
  core tick, held three frames and cleared so that the release falls a
  chosen number of core cycles before the next tick: 32 down to 2, then 200
  down to 170 (0 to 30 cycles after a tick), then 60, 100 and 150. Each
  write is timed by the measured latency of the write before it.
- For every reset the case prints where the release fell, waits until
  frame ne+84 has been received and compared with the model, and checks
  that frames nb to ne+81 carry the not-valid flag, that none of nb to
  ne+82 is missing and that ne+82 is the first valid frame. The tracker's
  own comparison of every frame's validity with the model stays on.
- The case fails when fewer releases than planned fall in the last 16
  cycles before a tick or in the first 16 after one. The planted fault
  `phase` moves every release 60 cycles later. On 5f8ee28 it failed both
  counts and nothing else (`build/tb-top/obj/tb_top +verilator+rand+reset+2
  --case corephase --plant phase`, as `make -C tb/top planted` runs it):
  "0 releases fell in the last 16 cycles before a tick, 8 planned" and "1
  releases fell in the first 16 cycles after a tick, 9 planned".

## Results

Before is the RTL of e50e738 with the testbench of 5f8ee28 copied in, and
after is 5f8ee28 (the RTL of a987bd5). Both runs were
`make -C tb/top corephase JOBS=2`.

| Run | Before | After |
|---|---|---|
| classes | 21 of 26 passed | 26 of 26 passed |
| resets with the frames of the rule | 27 of 35 | 35 of 35 |
| release 0 to 14 cycles after a tick | first valid ne+81 (8 resets) | ne+82 |
| release 16 to 30 after, 2 to 32 before, 60, 100, 150 before | ne+82 | ne+82 |
| releases in the last 16 cycles before a tick | 8 of 8 planned | 8 of 8 planned |
| releases in the first 16 cycles after a tick | 9 of 9 planned | 9 of 9 planned |
| corephase class | 8 of 107 failed | 107 checked, 0 failed |
| streams class | 40 of 25,037 failed | 24,973 checked, 0 failed |

Every release fell on its planned cycle except the first, which has no
latency to be timed by (34 cycles for 32). Before the mend the frame sent
valid one frame early also failed 2 share checks, 11 acceptance checks and
the replaced-byte counters of all four services.

```
note: core reset 16 asserted at cycle 3 of frame 3800 (nb 3801), released 200 cycles before a tick (200 wanted, 0 after the tick before), ne 3810, first valid frame 3891 (ne+81)
FAIL streams: egress frame 3891 is valid, the model has it not valid
FAIL corephase: reset 16: released 200 cycles before the tick of core frame 3809, frames 3801 (nb) to 3891 (ne+81) not all flagged, 3891 valid, first valid frame 3891, ne+82 = 3892 expected, 0 frames missing
note: core reset 23 asserted at cycle 5 of frame 4507 (nb 4508), released 186 cycles before a tick (186 wanted, 14 after the tick before), ne 4517, first valid frame 4598 (ne+81)
note: core reset 24 asserted at cycle 3 of frame 4608 (nb 4609), released 184 cycles before a tick (184 wanted, 16 after the tick before), ne 4618, first valid frame 4700 (ne+82)
note: 35 core resets, 8 released in the last 16 cycles before a tick (8 planned), 9 in the first 16 after a tick (9 planned), 27 with the frames of the rule
```

After the mend:

```
note: core reset 16 asserted at cycle 3 of frame 3800 (nb 3801), released 200 cycles before a tick (200 wanted, 0 after the tick before), ne 3810, first valid frame 3892 (ne+82)
note: core reset 23 asserted at cycle 5 of frame 4507 (nb 4508), released 186 cycles before a tick (186 wanted, 14 after the tick before), ne 4517, first valid frame 4599 (ne+82)
note: 35 core resets, 8 released in the last 16 cycles before a tick (8 planned), 9 in the first 16 after a tick (9 planned), 35 with the frames of the rule
case corephase: 6558 frames in 126.9 s, 3294 egress frames compared from frame 88
```

On 5f8ee28 `make -C tb/top resets` passed 32 of 32 classes, `batchreset`
28 of 28, `short` 27 of 27, and `make lint` passed.

## Not run or not checked

- Only even cycle counts were planned, and every release landed on an
  even count. Whether an odd count can be reached was not tried.
- The release sweep covers one hold length (three frames) and one set
  point of the core reset, about 40 ns after a tick.
- The other top-level cases, `make -C tb/top planted` as a whole, the
  release build and the netlist run were not run. The plant `phase` was run
  on its own with the same command line that `planted` uses.
