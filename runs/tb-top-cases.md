# Top-level cases on the trimmed design

We ran every top-level case of `tb/top` after the area cuts of the mapper,
the delineation, the timestampers, the host interface and the counters, on
a copy of the tree at 82b0943 (its RTL is that of 6ef0d78):

```
make -C tb/top build
make -C tb/top r2    # and r6, r8, c4, resets, full, side by side
```

Each case drives the real top level through its pins and compares every
egress frame with the bit-exact model by the arrival-event method.

| Case | Frames simulated | Frames compared | Checks passed | Wall time |
|---|---:|---:|---|---:|
| r2 | 13,248 | 13,151 | 22 of 22 | 191 s |
| r6 | 4,164 | 4,067 | 22 of 22 | 57 s |
| r8 | 2,885 | 2,788 | 23 of 23 | 40 s |
| c4 | 3,185 | 3,088 | 25 of 25 | 38 s |
| full | 40,748 | 40,651 | 23 of 23 | 523 s |
| resets | 5,600 | 5,393 | 22 of 27 | 73 s |

The full case carried 512 services at 4.0000 Gb/s over 28,739 frames, with
17,129,463 stream checks and no failure:

```
rates: 512 services, 4.0000 Gb/s carried over 28739 frames
case full: 40748 frames in 523.1 s, 40651 egress frames compared from frame 88
PASS full.streams: 17129463 checked, 0 failed
23 passed, 0 failed
```

R2 added 480 equal-rate services in one frame at full load (480 admissions,
1,996,795 stream checks), R6 sent misaligned timestamps and R8 checked the
lane order and P/N swaps of both sides against the pin table (17 checks).

## Resets case

Five classes fail, from three faults of the RTL:

- The mapper drops the counts of frame nb-1 when the loop reset begins in
  the middle of its sweep, so services visited after that moment send code
  0 one frame early (`streams`, and from the changed R_s `acceptance` and
  `fills`).
- Events that reach the loop engine after a loop reset, more than two loop
  frames after their release, are still used instead of being dropped
  (`loopframes`, three events).
- During a core reset the framer sends a share channel of zero instead of
  the share in force and the checksum of the base counts (`shares`, ten
  frames).

```
FAIL streams: frame 2995 service 470: RTL code 0 count 1, model code 1 count 2, first byte difference at 1 (RTL 0x00, model 0xE3)
FAIL loopframes: service 5 loop visit in frame 3007 used a kind 0 event of core frame 2998 that the mapper never sent
FAIL shares: frame 3495 share channel gives 0 words for group 3, 33 in force
```

## After the mapper, loop engine and front cuts

The same commands on a copy of the tree whose RTL is that of 48866f7 (the
mapper back, loop engine and front cuts, the kept counts of frame nb-1 and
the share channel of a frame that is not valid):

| Case | Frames compared | Checks passed | Wall time |
|---|---:|---|---:|
| short | 5,851 | 24 of 24 | 79 s |
| r2 | 13,151 | 22 of 22 | 188 s |
| full | 40,651 | 23 of 23 | 541 s |
| resets | 5,393 | 23 of 27 | 83 s |

The full case again carried 512 services at 4.0000 Gb/s over 28,739 frames.
In the resets case the code 0 of frame nb-1 and the share channel during the
core reset are gone. The events used after the loop reset remain (three
events), and the loop states they change make later counts differ from the
model (`streams` 368, `acceptance` 35 and `fills` 23 failed checks):

```
FAIL loopframes: service 5 loop visit in frame 3007 used a kind 0 event of core frame 2998 that the mapper never sent
FAIL streams: frame 3100 service 5: RTL code 2 count 11, model code 1 count 10, first byte difference at 10 (RTL 0xC8, model 0x00)
```

A trial of the engine rule that drops an event older than two loop frames,
in a copy of the tree with the engine of 95f09b9, brought the case to 24 of
27: `loopframes` and `fills` passed, and 11 `streams` and 6 `acceptance`
failures were left around the core reset. Two faults of the core reset
cause them. Frame nb-1 loses the bytes of the services packed late in it,
because the reset clears the mapper while the framer still reads that
frame's region, and frame ne+82, the first valid frame after the store
clear, is sent without counts, because counts that arrive while the mapper
is held for the store clear are lost:

```
FAIL streams: frame 3494 service 133: RTL code 1 count 3, model code 1 count 3, first byte difference at 0 (RTL 0x00, model 0x6E)
FAIL streams: frame 3590 service 5: RTL code 0 count 9, model code 1 count 10, first byte difference at 9 (RTL 0x00, model 0xFF)
```

## With the event age rule of the loop engine

The loop engine now drops an event whose visit comes more than two loop
frames after its release frame. The same commands on a copy of the working
tree with that change (its RTL is that of 41895e4; r2, r6, r8 and c4 were
run on the same copy afterwards):

| Case | Frames compared | Checks passed | Wall time |
|---|---:|---|---:|
| short | 5,851 | 24 of 24 | 88 s |
| r2 | 13,151 | 22 of 22 | 142 s |
| r6 | 4,067 | 22 of 22 | 50 s |
| r8 | 2,788 | 23 of 23 | 32 s |
| c4 | 3,088 | 25 of 25 | 36 s |
| full | 40,651 | 23 of 23 | 605 s |
| resets | 5,393 | 25 of 27 | 87 s |

`loopframes` and `fills` pass in the resets case. The 11 `streams` and 6
`acceptance` failures left come from the two faults of the core reset
described above (frames nb-1 and ne+82).

## With the count intake kept through the store clear

The count intake of each mapper back is now reset by the core reset alone,
so the counts of the first frames after the store clear are kept. The same
commands on a copy of the working tree with that change (the commit that
adds this section):

| Case | Frames compared | Checks passed | Wall time |
|---|---:|---|---:|
| short | 5,851 | 24 of 24 | about 80 s |
| c4 | 3,088 | 25 of 25 | about 40 s |
| full | 40,651 | 23 of 23 | 406 s |
| resets | 5,393 | 25 of 27 | about 90 s |

Frame ne+82 of the core reset is sent with its counts, and the acceptance
failures after it are gone. Left are frame nb-1 of the core reset and three
frames after the tx reset that the receiver did not get, with one
acceptance the testbench cannot place:

```
FAIL streams: frame 3494 service 133: RTL code 1 count 3, model code 1 count 3, first byte difference at 0 (RTL 0x00, model 0x6E)
FAIL acceptance: service 5 TS 0x7A355760 read R_s 0x7A3556EF: RTL unknown, the acceptance table gives re-center
FAIL streams: egress frame 4395 was not received
```

The tx-reset failures were there in the earlier runs as well, past the ten
lines the testbench prints of a class.

## With the frame in flight kept at a core reset

The framer now holds its read side and the mappers' region reads until the
frame in flight has left (b66b9f6), drops the cut frame at a tx reset, and
the pacer takes its frame tag from the first frame start after a tx reset.
6838059 moves the global reset lines and fc69a34 adds a register stage to
the receive side's register port. Each case ran on the simulator built from
a copy of the tree with these changes (`make -C tb/top build`, then
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`):

| Case | Frames compared | RTL of 6838059 | RTL of fc69a34 | Wall time |
|---|---:|---|---|---:|
| short | 5,851 | 24 of 24 | 24 of 24 | 87 s |
| full | 40,651 | 23 of 23 | 23 of 23 | 616 s |
| r2 | 13,151 | 22 of 22 | 22 of 22 | 209 s |
| r6 | 4,067 | 22 of 22 | 22 of 22 | 57 s |
| r8 | 2,788 | 23 of 23 | 23 of 23 | 44 s |
| c4 | 3,088 | 25 of 25 | 25 of 25 | 43 s |
| resets | 5,393 | 25 of 27 | 25 of 27 | 80 s |

Frame nb-1 of the core reset is now sent whole. Frame ne of the tx reset
(4395) leaves the pacer on time and equal to the model, which a temporary
probe that fed the pacer's words straight to the comparison showed, but the
receiver is still realigning then:

```
FAIL streams: egress frame 4395 was not received
FAIL streams: egress frame 4396 was not received
FAIL streams: egress frame 4397 was not received
FAIL acceptance: service 5 TS 0x7A355760 read R_s 0x7A3556EF: RTL unknown, the acceptance table gives re-center
```

The lanes carry zeros for about 24 us during the tx reset, and the
receiver model takes a frame only after markers in three frames in a row,
so 4398 is the first frame it can take. That stays in the README's known
issues. The acceptance failure was a container dropped by the timestamper
while the frame tick was stopped, which the acceptance table of the
specification did not list. With the row added (4f6a3f6) and the
testbench's acceptance check taught it, the resets case passes 26 of 27
on the RTL of fc69a34:

```
PASS resets.acceptance: 1688 checked, 0 failed
FAIL resets.streams: 42782 checked, 3 failed
note: 1 containers dropped while every service was held
26 passed, 1 failed
```

Short 24 of 24, c4 25 of 25, r8 23 of 23 and full 23 of 23 pass with the
new check, and `make -C tb/top planted` still catches all 32 plants. Two
temporary plants in the check (an RTL held drop presented where none
applies, and the held condition forced true) each failed the acceptance
class:

```
FAIL acceptance: service 333 TS 0x18926850 read R_s 0x189267E9: RTL held drop, the acceptance table gives accept (rx_locked high, last core tick 2 cycles old)
FAIL acceptance: service 333 TS 0x18926850 read R_s 0x189267E9: RTL accept, the acceptance table gives held drop (rx_locked high, last core tick 2 cycles old)
```
