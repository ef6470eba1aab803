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

## Cases for the review rows and the open checks

Ten cases were added, with the steps and checks they need in `tb/top`.
The receiver model now keeps its lane alignment through a tx reset and
takes frame ne as soon as its markers and header CRC check, as the tx row
of "Reset frames" in `doc/spec.rst` now states. Each case ran on main at
ceef9e7 plus the uncommitted testbench and case files, one at a time or
three side by side:

```
make -C tb/top build
make -C tb/top <case>
```

| Case | Content | Frames simulated | Result | Wall time |
|---|---|---:|---|---:|
| admit | R3: in group 1 at 247.5 of 264 bytes, an add at 50 Mb/s (over by 0.06 bytes), a re-rate, a share cut and a raise are refused and an add at 49 Mb/s admitted; results and CMD_COUNT read through QSPI, no service disturbed | 4,176 | 26 of 26 | 78 s |
| move | R4: 512 services at 4.0 Gb/s; group 2 gives a word to group 1, then service 255 goes from 5 to 45 Mb/s; every other stream bit-exact and undisturbed | 13,176 | 28 of 28 | 230 s |
| readd | C3: service 20 deleted and added again for another source; every payload byte against the new source | 5,545 | 25 of 25 | 96 s |
| d1 | D1: two core resets, the second across a loss of 68 containers, so the re-center lands one lap (8192 bytes) on under epoch 1 again; the 44 bytes before it checked as 0xFF | 4,500 | 25 of 25 | 87 s |
| accept | duplicate, stale run, overflow run, late container (f < 120), 64 and 65 lost containers; every rule and every per-service counter seen non-zero | 5,622 | 28 of 28 | 94 s |
| secded | single flips in a data, lap, check and parity bit, double flips, and one bit named twice, through the injection register 0x2402 | 4,159 | 25 of 25 | 83 s |
| clocks | rx stopped at the pin, core, loop and tx stopped as the monitor sees them, each clock 2% off, and the reference 2% off | 3,314 | 28 of 28 | 63 s |
| epochs | 20 overflow re-centers of one service in a row, 1024 bytes apart | 3,914 | 24 of 25, `replaces` fails | 77 s |
| held | 96 services at 3 Gb/s, an rx reset and three tx resets of 8, 30 and 60 frames, held drops and the 0x021 counters | 5,853 | 23 of 29, see below | 119 s |
| split | four batches of 60 adds, each across a loop reset of 500 frames that starts about 8 us after the commit | 15,597 | 18 of 24, see below | 257 s |

In move the share channel and descriptors announce both share changes and
the re-rate, and 2,875,256 stream checks pass with no service but 255
disturbed from frame 8300 on. Service 255 is left out of the rate check,
because its rate changes inside the measured frames, and the other 511
carried 3.9950 Gb/s over 4,768 frames (move ran once more for that change).

The cases that existed before ran on the same build and all
pass, resets now in every class:

| Case | Frames compared | Checks passed | Wall time |
|---|---:|---|---:|
| short | 5,880 | 27 of 27 | 116 s |
| r2 | 13,180 | 25 of 25 | 283 s |
| r6 | 4,125 | 25 of 25 | 82 s |
| r8 | 2,817 | 26 of 26 | 56 s |
| c4 | 3,117 | 28 of 28 | 52 s |
| resets | 5,396 | 29 of 29 | 110 s |
| full | 40,680 | 26 of 26 | 801 s |

The full case again carried 512 services at 4.0000 Gb/s over 28,768
frames, with 17,144,456 stream checks and no failure. Wall times are of
three runs side by side on a shared machine.

`make -C tb/top` (the CI target) now runs short, admit and secded one after
the other, about 4.5 minutes after the build. `make -C tb/top release` runs
every case.

New checks that run in every case:

- `oldwords`: a byte below the TS of the re-center in force, or sent before
  the first re-center after an add or a core reset, goes out as 0xFF.
- `sources`: every other byte is 0xFF or the pattern of the source in force
  at its position (a re-added service has the new source's seed from n0 on).
- `secded`: the testbench follows every store word from its write (clean,
  clear pattern, or with the injected flips) to its reads, and the corrected
  and uncorrectable counters and the last-error register must match those
  reads. A word with two injected flips must be reported not valid by the
  mapper, and a word with one must not.
- `counters`: also the held-drop counter (0x021) of every group against the
  testbench's held drops, and CMD_COUNT after every batch (class
  `admission`).

Case-level checks: `rules` (each listed acceptance rule decided at least
one container), `quiet` (from a frame on no service but the listed ones
re-centers, drops a container or enters holdover, and no segment overruns),
`clocks` (STATUS, IRQ_STATUS, IRQ_N and the count registers while a clock
is off and after the host clears it) and `tables` (host results, the
timestamper and loop engine snapshots and the descriptors agree).

### Failing cases

`held` fails after its first tx reset at 3 Gb/s. The first fault is a
release frame traced in cycle 1 of the frame whose tick then stopped, and
from ne+12 on the counts of a few services move one frame apart from the
model and back, after which positions, fills and bytes follow:

```
FAIL releaseframes: service 144 TS 0x21D48260 with wait 0 traced in core frame 3094 cycle 1: release planned for frame 3100
FAIL streams: frame 3107 service 131: RTL code 1 count 10, model code 0 count 9, first byte difference at 9 (RTL 0xFF, model 0x00)
FAIL streams: frame 3108 service 131: RTL code 0 count 9, model code 1 count 10, first byte difference at 9 (RTL 0x00, model 0xFF)
```

The specification does not say how the release frame is counted while the
tick is stopped, and the resets case, with four services, never met it.
A carry that moves by one frame and back suggests that the frequency word
of those services changed one loop frame apart in the RTL and the model
around the holdover of the tx reset, but we did not find the cause, and
whether the RTL or the testbench's account is wrong is open. The held
drops themselves and the 0x021 counters agree (674 held drops, `counters`
passes), the rule `near-tick` ran twice and `near-lock` never, so the
`rules` class fails as well.

`split` reproduces README known issue 12. In the third and fourth batch
STATUS bit 14 was set, and two services of the third and one of the fourth
are in one domain's table only:

```
note: split batch: 29 admitted, 31 refused for the reset, STATUS 0x00005BF7 (bit 14 set)
FAIL tables: service 413: the host has it idle, the timestamper state 1, the loop engine state 0, the descriptor state 1
FAIL tables: service 418: the host has it idle, the timestamper state 0, the loop engine state 3, the descriptor state 0
```

The first two batches agree in every table. A loop reset of 500 frames with
the services of the earlier batch running also moves R_s of those services
by about one byte a frame against the model (`acceptance` and `streams`
from frame 6351), which a short loop reset never showed, so the failures
of that case are not all from the split.

`epochs` fails in `replaces` only. At the 16th re-center the words before
TS carry the same epoch and lap as the service's current ones, so the
validity rule of the specification (and the model) takes them as valid, and
the RTL reports them not valid and sends 0xFF. No old word went out as
payload (`oldwords` passes, with at least 880 bytes below a re-center TS
checked), so
today's RTL does not show the aliasing of known issue 7 in this pattern,
while the specification's rule would allow it:

```
FAIL replaces: service 50 word of position 0x7A355BAC replaced in frame 3012, written by a container accepted in core frame 2382
```

## Word validity from positions

The store word no longer carries an epoch and a lap, and the mapper decides
from positions whether a word holds the service's current byte. The model
and the testbench's page mirror still used the epoch and lap test, so they
disagreed with the RTL where the epoch aliases. In `epochs` the 16th
re-center met words written 16 re-centers earlier with the same epoch
modulo 16 and the same lap, and the `replaces` check refused the RTL's
report of them:

```
FAIL replaces: service 50 word of position 0x7A355BAC replaced in frame 3012, written by a container accepted in core frame 2382
FAIL epochs.replaces: 193 checked, 9 failed
24 passed, 1 failed
```

The model now keeps the invalid range [L_s, H_s) as two distances below
W_s saturated at 511, replaces every word of a visit that discards the
ring, and takes a word only within the 32 words below the end of the newest
container written. The testbench mirrors the same range from the traced
releases and checks it against the model after every frame. A replaced word
must be not valid by that rule, or written by a container accepted in the
packing frame or the two before, or injected with two flips, or lie within
the span of a pending re-centering release, as before. A new check in the
`oldwords` class requires every byte of a service to be 0xFF while a
re-centering release is surely pending (posted in a core frame before that
of the visit, and not yet made).

Every case ran on main at c2ac8d6 plus the uncommitted files (the model
source and header, `model/README.md`, `tests/model/model_tests.cpp`,
`tb/top/tracker.cpp` and `tracker.hpp`), up to three at a time on a shared
machine:

```
make -C tb/top <case>
make -C tb/top
make -C tb/top planted JOBS=2
```

| Case | Frames compared | Checks passed | Wall time |
|---|---:|---|---:|
| epochs | 3,817 | 25 of 25 | 91 s |
| short (CI target) | 5,880 | 27 of 27 | 142 s |
| d1 | 4,213 | 25 of 25 | 89 s |
| readd | 5,448 | 25 of 25 | 118 s |
| accept | 5,525 | 28 of 28 | 92 s |
| resets | 5,396 | 29 of 29 | 98 s |
| r2 | 13,180 | 25 of 25 | 321 s |
| admit (CI target) | 4,080 | 26 of 26 | 103 s |
| secded (CI target) | 4,062 | 24 of 25, `secded` fails | 93 s |
| r6 | 4,125 | 25 of 25 | 86 s |
| r8 | 2,817 | 26 of 26 | 72 s |
| c4 | 3,117 | 28 of 28 | 78 s |
| clocks | 3,217 | 28 of 28 | 59 s |
| move | 13,080 | 28 of 28 | 263 s |

One change of the model came after these runs (`write_container()` no
longer moves the written end), which the testbench never calls. `epochs`
and its two plants below ran again on the final build with the same
results.

The last five ran on a copy of the same simulator without make
(`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`), while the
planted faults were running.

The `epochs` case before and after the change:

| | c2ac8d6 | With the position rule |
|---|---|---|
| `replaces` | 193 checked, 9 failed | 193 checked, 0 failed |
| `oldwords` | 3,803 checked, 0 failed | 3,803 checked, 0 failed |
| Classes | 24 of 25 | 25 of 25 |

The testbench counts the replaced words that the former check would have
refused. There are 9 in `epochs` and none in any other case above, so the
case does reach the aliasing of README known issue 7, and the RTL
replaces those words as the rule says:

```
note: 9 replaced words would have failed the former replaced-word check (epoch and lap)
PASS epochs.replaces: 193 checked, 0 failed
25 passed, 0 failed
```

The model's unit tests pass 25960 of 25960 (`make -C tests/model test`).
One test encoded the former rule: a container written with the next epoch
just below a re-center made the bytes from R_s to TS valid. Those bytes lie
below the floor, so the test now expects 0xFF in frames 521 and 522. The
short statistics run (`make -C model stats-short`) passes 97 of 97 with
every CSV file equal to the run of c2ac8d6, and `fgotn_model` writes the
same streams as before for the nine `tests/cases/model_*` configurations
over 6,000 frames.

`make -C tb/top planted JOBS=2` took 2,275 s and catches 42 of its 43
plants, `replace` and `oldwords` among them:

```
planted replace: caught, FAIL replaces: service 300 word of position 0x01FDFDF8 replaced in frame 2061, W_s 0x01FDFE70, invalid range 120 to 511 bytes below W_s, ...
planted oldwords: caught, FAIL oldwords: frame 2061 service 300: 6 bytes below the re-center TS 0x01FDFE00 sent as payload, the first at position 0x01FDFDF8 (0x77)
planted window: caught, FAIL oldwords: service 30: 0 bytes below a re-center TS checked since the last core reset, 44 expected
planted secded: not shown, the secded check does not pass on the clean run of secded
```

The `secded` plant cannot be shown while the clean `secded` case fails (see
below), so the target exits with an error.

Two plants were added to the testbench and run by hand on `epochs`
(`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case epochs --plant
<name>`). `alias` sends a replaced word whose page slot holds an older word
that the former test would take as that word, and `pending` presents one
payload byte while a re-centering release is pending:

```
FAIL oldwords: frame 3012 service 50: 4 bytes below the re-center TS 0x7A355BD8 sent as payload, the first at position 0x7A355BAC (0xB0)
FAIL streams: frame 3012 service 50: RTL code 1 count 13, model code 1 count 13, first byte difference at 0 (RTL 0xB0, model 0xFF)
FAIL oldwords: frame 2058 service 50: 1 bytes sent as payload while a re-centering release was pending
```

Temporary faults, removed after the run, showed the other new parts
failing. With the range test taken out of the model, `make -C tests/model
test` failed 136 checks, among them
`write_container before a re-center: frames 521 and 522 from 0xFD4
replaced: expected ffffffffffff, got ffffff4b1779`. Without the written-end
test it failed 47 checks of `model_newer`, whose events release a container
with a fill of 278, so that the page has already overwritten the oldest
words of the window. With the testbench's H_s of a re-center 8 bytes short,
`epochs` failed the `model` class (`frame 2062 page mirror of service 50
has the invalid range 112 to 511 bytes below W_s, the model 120 to 511`).

`secded` fails in the same way on c2ac8d6 without these changes. The case
injects bits 75, 78 and 80, which the 81-bit word had and the 72-bit word
has not. The injection mask of `rtl/store_pool.sv` has 72 bits, so
nothing is flipped for them, and the testbench still expects the flips:

```
FAIL secded: store word 0x17C6 (service 190) with 2 injected flips, read 1 times: the mapper did not report it not valid
FAIL secded: store corrected words read 3 status 0, the testbench's reads give 4 to 4
```

Not run: full, held and split, and the full statistics runs.

## Held case: release frame and tx holdover

`held` failed 6 of 29 after its first tx reset. We traced the RTL's events
of the failing services (`TB_DEBUG_SERVICE` and temporary prints in
`bench.cpp`) and found two faults of the testbench side and one of the RTL.

The release frame fault (service 144, frame 3100 planned) is a container
seen 257 core cycles after the last tick, just before the tick was taken as
stopped. The timestamper counts c on past 199 and plans 3094 + 6, which is
the "Release" formula with c = 253. The testbench's cycle count in
`tb_top.sv` wraps at 256, so the tracker took c as 1 and expected 3099.

The count faults from ne+12 come from the model. At the end of a tx reset
it puts every service into holdover at loop frame ne-1 (tx row of "Reset
frames"). The visit of loop frame ne-1 took place at its tick, before the
reset, with the filter's F, so the model's accumulator is off by the
proportional term and a carry moves one frame now and then (service 131),
and a sample used at ne-1 is dropped by the model but used by the RTL
(service 22). The RTL's own holdover entries reach the loop engine at ne+1
and are recorded as events, as for every other holdover.

Exercising the after-hold branch showed the RTL fault. The timestamper's
cycle count was cleared by the core hold, so a core hold ending while tx
was in reset restarted the count and containers seen more than 255 cycles
after the last tick were re-centered instead of dropped as held. The
count now has no reset and keeps the age of the last tick through the hold
(`rtl/arrival_timestamper.sv`).

Two new steps drive the branches. Six more rx resets in `held`, each 4 core
cycles earlier against the ingress slots, drop rx_locked while a container
is in the decision stages (one held drop 6 cycles after the fall). The new
case `heldhold` (step `coretx`) asserts a core reset 3 cycles after a tick
and a tx reset 41 cycles into frame ne+80, so the core hold ends with the
tick stopped.

| Run | near-lock | after-hold | held | Checks |
|---|---:|---:|---:|---|
| held, before | 0 | 0 | 674 | 23 of 29 |
| held, now | 3 | 0 | 675 | 23 of 29 |
| held, now, model and tracker changes applied | 3 | 0 | 675 | 29 of 29 |
| heldhold, now | 0 | 2 | 152 | 22 of 30 |

With the model change alone `held` (before the new steps) failed only
`releaseframes` and `rules`, and with the cycle count change alone it still
failed in streams, so each fault is separate. The changes tried are the
removal of the model's tx holdover at ne-1 (line 184 of
`model/src/converter.cpp`) and a cycle count that does not wrap in
`tb_top.sv` and `tracker.cpp`, in copies built under `build/`.

```
make -C tb/top held        # and heldhold with the binary, --case heldhold
rules: accept 18171 acquire 871 held 675 idle 10193 near-lock 3 near-tick 2
FAIL held.streams: 256958 checked, 932 failed
FAIL held.releaseframes: 38084 checked, 1 failed
```

`make lint`, `make -C tb/unit/ingress` (47 of 47), short (27 of 27),
resets (29 of 29), c4 (28 of 28), r8 (26 of 26) and accept (28 of 28) pass
on the new RTL. In `make -C tb/top`, secded fails 1 of 25 (store counters
one read short), which it does on the base commit too.

Still failing or not checked:

- `held` fails until the model and tracker changes are made.
- `heldhold` also fails on two tracker gaps. Containers of the ingress frame
  in which the hold ends get WAIT_DEFAULT because the RTL did not see that
  frame's wait word, and a pending re-center forced out by a newer one
  (released at 2951, due at 2955) is not followed by the release check.
- A core reset asserted after the mapper's first visits of its frame
  releases samples that the model drops (frame nb-1), so `coretx` times its
  core reset to the first 8 cycles of a frame.
- The last `coretx` check (egress frames after the tx reset) was changed
  after the heldhold run above and was run only with its planted fault.

## Every case on 294c2c3

```
make -C tb/top build
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>    # from the repository root, side by side
```

| Case | Classes passed | Case | Classes passed |
|---|---|---|---|
| short | 27 of 27 | epochs | 25 of 25 |
| admit | 26 of 26 | resets | 29 of 29 |
| move | 28 of 28 | c4 | 28 of 28 |
| readd | 25 of 25 | r2 | 25 of 25 |
| d1 | 25 of 25 | r6 | 25 of 25 |
| accept | 28 of 28 | r8 | 26 of 26 |
| secded | 25 of 25 | held | 23 of 29, fails |
| clocks | 28 of 28 | heldhold | 20 of 30, fails |
| | | split | 17 of 24, fails |

The full case was started and stopped after a few seconds to free cores for
the CI run, so it has no result on this commit. For held, the testbench
model holds over the tx side at frame ne-1 and does not saturate its cycle
count as the RTL does. For split, it does not take the command processor's
cancels. The failures of heldhold (replaced words, release frames, old words
while a re-centering release is pending, counters) have not been analysed.

## Held, heldhold and split passing

All three cases now pass. The RTL is unchanged. The faults were in the
model and the testbench, and the specification did not yet state the rules
they had to follow. Every figure below is from the working tree of a0cdf57 plus
this change, built once and run from the repository root, three cases side
by side:

```
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
make -C tests/model test
make -C model stats-short
```

### held

The two causes named in the held-case section above are fixed as the trial
there showed. The model no longer puts every service into holdover at loop
frame ne-1 of a tx reset. The timestamper's own holdover entries for the
stopped tick are recorded events and reach the loop engine at ne+1 (in
heldhold service 137 was posted in core frame 2949, passed on by the mapper
in core frame 2950 = ne and taken at loop frame 2951). The testbench's cycle
count in `tb_top.sv` and `tracker.cpp` now stops at 255 as the timestamper's
does, instead of wrapping at 256.

The specification now says that c counts on past 199 while the tick is late
or stopped, that the release formula takes that c as it is, that the count
stops at 255 (held drop) and that it keeps its value through a core hold. The
tx row of "Reset frames" now describes the timestamper's entries at ne+1
instead of a holdover at ne-1.

### heldhold

Five causes, all in the testbench:

- The cycle count of the tracker was cleared by the core reset, while the
  timestamper's has no reset. Because of that the tracker also allowed
  either action for 255 core cycles after a core hold. It now follows the
  timestamper's count exactly, and that allowance is gone. The `after-hold`
  rule now counts held drops decided with the tick stopped in the 255 cycles
  after the first trace that follows a core hold.
- The ingress frame in which the core hold ends may lose its wait word
  (`ingress_delineation.sv` flags its slots as a CRC failure without
  counting it). Three re-centers in core frame 2949 were planned with
  WAIT_DEFAULT, and the tracker expected wait 0. The specification now
  states the rule (Wait word, Release). The testbench cannot place the
  hold's end against word 1 to the cycle, so for that one frame it takes the
  timestamper's wait flag (now traced with each decision), which must be the
  same for all containers of the frame. For every other frame the flag must
  match the line framer's CRC. A re-centering container of such a frame is
  released with WAIT_DEFAULT and a sample. The tracker had expected DLY 0 and
  no sample for it as well.
- Service 137 took a re-center at 2949.195 (due 2955) and a newer one at
  2950.18. The newer post forced the older release out at the next visit,
  in 2951. The tracker matched releases by the planned frame only, so it
  refused that release and later took the release of 2955 for the older
  container. A release at the frame of a newer post or the one after is now
  matched to the pending container.
- The pending re-centers were dropped when the core reset rose. The replaced
  words of frames 2853 and 2854 are checked at the model step, which runs
  two frames behind, so services 9 and 18 lost the pending re-center that
  made their words not valid. The drop now happens at the model step of
  frame nb.
- The per-service counters keep their values through a core reset in the
  RTL, as `doc/interface.rst` already stated. The tracker cleared them. It
  now keeps them and clears only the group and port counters, which the RTL
  clears. The specification says so under Clock monitors and counters.

```
FAIL releaseframes: service 390 TS 0xFFF7C068 with wait 0 traced in core frame 2949 cycle 59: release planned for frame 2953
FAIL releases: service 137 released in core frame 2951 with no container posted for it
FAIL replaces: service 9 word of position 0xEB248A57 replaced in frame 2853, W_s 0xEB248A88, invalid range 511 to 511 bytes below W_s, written by a container accepted in core frame 2792
FAIL counters: service 0 accepted counter reads 47 status 0, the traces give 24 to 26
```

### split

The command processor cancels the add of service 413 (batch 3) and of 473
(batch 4) with a delete for the same n0. The tracker now takes a core-side
command that nobody requested as the cancel of the last traced command of
that service. It checks the op, F_nom and profile against the configuration
in force and n0 against the rule that the specification now states, then
posts the cancel to the model in place of the command. In the model a second
command for the same service and frame replaces the first. A command that
the port did not admit but that reached the core must now be followed by its
cancel, and an admitted command must never be cancelled.

```
note: command op 0 service 413 for frame 10240 cancelled by op 1 for frame 10240
note: command op 0 service 473 for frame 13824 cancelled by op 1 for frame 13824
```

With the cancels taken, split passed 20 of 24. The rest came from the loop
reset of 500 frames that the record above had noted. The services of batch 1
(B = 1) send code 0 with no bytes during the reset, so their fill grows. The
fourth overflow re-centers them (service 283 at 6224.93, due 6229), and the
mapper sets R_s, but the event to the loop engine is dropped by the loop
reset. The tracker posted such a release as a release without a sample,
which leaves R_s alone, so the model's R_s fell 491 bytes behind. A
re-centering release whose event a loop reset dropped now reaches the model
as a re-center in a loop frame without a visit.

### Results

| Case | Classes on a0cdf57 | Failing on a0cdf57 | Classes now | Frames compared | Wall time |
|---|---|---|---|---:|---:|
| held | 23 of 29 | streams, acceptance, releaseframes, oldwords, fills, sources | 29 of 29 | 5,643 | 51 s |
| heldhold | 20 of 30 | replaces, streams, acceptance, releaseframes, releases, oldwords, fills, loopframes, sources, counters | 30 of 30 | 3,761 | 36 s |
| split | 17 of 24 | streams, descriptors, shares, acceptance, commands, fills, sources | 24 of 24 | 15,500 | 141 s |
| short | | | 27 of 27 | 5,880 | 53 s |
| admit | | | 26 of 26 | 4,080 | 37 s |
| move | | | 28 of 28 | 13,080 | 122 s |
| readd | | | 25 of 25 | 5,448 | 50 s |
| d1 | | | 25 of 25 | 4,213 | 43 s |
| accept | | | 28 of 28 | 5,525 | 54 s |
| secded | | | 25 of 25 | 4,062 | 40 s |
| clocks | | | 28 of 28 | 3,217 | 30 s |
| epochs | | | 25 of 25 | 3,817 | 43 s |
| resets | | | 29 of 29 | 5,396 | 52 s |
| c4 | | | 28 of 28 | 3,117 | 31 s |
| r2 | | | 25 of 25 | 13,180 | 118 s |
| r6 | | | 25 of 25 | 4,125 | 39 s |
| r8 | | | 26 of 26 | 2,817 | 25 s |

After the commit the simulator was built again from the committed tree and
held (29 of 29), heldhold (30 of 30) and split (24 of 24) ran again with the
same results. The full case, which has no result on 294c2c3, ran on that
build as well, with split and heldhold beside it (391 s):

```
rates: 512 services, 4.0000 Gb/s carried over 28768 frames
case full: 40776 frames in 390.6 s, 40680 egress frames compared from frame 88
PASS full.streams: 17144456 checked, 0 failed
26 passed, 0 failed
```

The rule counts of held and heldhold are unchanged (`near-lock 3 near-tick
2` and `after-hold 2 near-tick 2`, 675 and 152 held drops). The model's unit
tests pass 25963 of 25963 and the short statistics run 98 of 98.

New checks seen failing once:

- `--plant waitflag` inverts the traced wait flag of one container outside
  the frame of a hold's end (heldhold, 29 of 30):
  `FAIL arrivals: service 142 TS 0xEF3BAC40 of ingress frame 935: the timestamper has its wait word lost, the line framer's wait word was good`
- `--plant cancel` moves the expected n0 of the first cancel by one
  multiframe (split, 23 of 24):
  `FAIL commands: cancel op 1 service 413 F_nom 0x00000000 profile 0 for frame 10240 of the command op 0 for frame 10240, which restores F_nom 0x00000000 profile 0 (share 33)`
- With the former model rules put back for a moment (the tx holdover at
  ne-1 and commands of one frame applied one after the other), the new unit
  tests failed 3 checks, for example
  `FAIL cancel: delete posted for the frame of an add: expected idle epoch 1 B 0, got idle epoch 2 B 0`,
  and the statistics check of the tx reset failed (`2/2 2/2`, holdover one
  step early).

Not run or not covered:

- The planted faults of `make -C tb/top planted` and the full statistics
  runs. The two new plants are not in the Makefile's table.
- The cancel of a delete, a re-rate or a share, and a cancel sent after n0
  has passed, occur in no case. The model cannot follow the latter, because
  the command was in force on one side for part of a multiframe. A loop side
  cancel carrying a later n0 than the core side's would fail `commands`.
- The lost wait word after a return of frame lock is stated in the
  specification from the RTL, but the testbench applies the rule only after
  a core hold, and no case showed it after an rx reset.
- The counter bound does not allow for the events still queued in the
  counter unit at a core reset. heldhold passed without it, and the other
  cases with a core reset do not read the counters (`expect nocounters`).
  The check of the wait CRC counter does not follow its clear at a core
  reset either.

## Full and move on a0cdf57

The RTL of a0cdf57 is that of 294c2c3.

```
make -C tb/top build
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case full    # and --case move
case full: 40776 frames in 407.1 s, 40680 egress frames compared from frame 88
PASS full.streams: 17144456 checked, 0 failed
26 passed, 0 failed
```

| Case | Classes passed | Run time |
|---|---|---|
| full | 26 of 26 | 407 s |
| move | 28 of 28 | 135 s |

The full case carried 512 services at 4.0000 Gb/s over 28,768 frames.

## Integral hold and timeout restart at a re-rate

The loop filter now holds the integral while F is at its clamp, and the
timestamper restarts the holdover timeout in the walk step that applies a
re-rate (`doc/spec.rst`, Loop filter and Holdover). The tracker counts the
timeout from the later of the last acceptance and n0-1 of a re-rate in
force. The cases ran on 3d3e2e1 plus this change, three side by side at most:

```
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
```

| Case | 3d3e2e1 | with the change | Run time |
|---|---|---|---|
| short | | 27 of 27 | 53 s |
| move | 28 of 28 | 27 of 27 | 125 s |
| r2 | | 25 of 25 | 124 s |
| r8 | | 26 of 26 | 25 s |
| resets | | 29 of 29 | 48 s |
| clocks | | 28 of 28 | 30 s |
| plant | | 28 of 28 | 35 s |

The 3d3e2e1 column was run only for move, from a worktree of 3d3e2e1
built the same way. Its one extra class is `holdovers`, with a single
check: on 3d3e2e1, service 255 timed out at its re-rate from 5 to 45 Mb/s,
because its last container at 5 Mb/s was older than the 124 frames of its
new profile. With the restart it stays active and no holdover occurs, so
the class has no check. The first run of move on the change failed that
class because the tracker dropped the re-rate from its pending list at a
dropped container and counted from the last acceptance again. The tracker
now keeps the frame of the restart.

The timestamper's unit testbench now re-rates a service five frames after
its last container to a profile with a timeout of 3 frames, with n0 two
frames ahead. It requires no holdover in the 3 frames after the command is
posted and one in the 5 frames after those. `make -C tb/unit/ingress
build` and `./run.sh` pass 47 of 47 (timestamper 21 of 21). Built against
the `arrival_timestamper.sv` of 3d3e2e1, the timestamper bench ends with
20 passed, 1 failed ("re-rated service timed out before its new timeout").

`--case plant --plant timeout` still fails `holdovers` (service 140, timeout
counted from frame 2309), and the clean run of plant passes it. The other
cases and plants of `make -C tb/top release` were not run.

## Cancel owed across a ctrl reset

The command processor cleared the cancel it still owed a side at a ctrl
reset. A loop reset can land after the loop engine has written a command
into its table and before the acknowledge reaches ctrl. If the loop then
stays in reset past position 500, core takes its cancel at once and the
loop is owed its own. A ctrl reset at that point clears SOFT_RESET and so
releases the loop, but the cancel was gone, and from n0 the loop engine ran
a service that core and the host had as idle.

The cancel, its n0 and the sides still owed it now take no ctrl reset
(`repair_entry`, `repair_frame` and `repair_need` are loaded in a process
without reset and set at configuration), and the cancel is pushed only once
the frame copy has been taken again after the reset, so that its n0 is
chosen against a current frame number. The acknowledge flags and the resend
timer are still reset, so every side that had not acknowledged gets the
cancel again. The host's results are in memory without reset, so the entry
still reads 4 after the ctrl reset, while STATUS bit 14 reads 0.

The new case `owed` adds service 260 at frame 1105 beside three running
services. The harness puts the loop into reset 20 ns after the loop cycle in
which it took the add, by setting the loop request net (`loop_request` in
`tb_top.sv`), and then writes SOFT_RESET bit 2 to hold it. A QSPI write
cannot be placed inside that window, which is about two ctrl cycles wide.
After the batch has ended with result 4 and STATUS bit 14, the host writes
SOFT_RESET bits 4 and 2. A multiframe after n0 the timestamper, the loop
engine and the descriptors of service 260 must all show it idle, as the host
result says, and the streams are compared with the model throughout. A first
version reset the loop 0.7 ns after the loop's trace of the add, before the
loop engine's table write one loop cycle later, so the loop did not hold the
add and 3d3e2e1 failed only `commands`.

All figures below are on the working tree of 3d3e2e1 plus this change,
built once and run from the repository root, at most three runs side by
side. The 3d3e2e1 runs used a copy of that tree with
`rtl/command_processor.sv` of 3d3e2e1.

```
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case owed --plant owed
bash tb/unit/host/run.sh verilator
make -C tb/unit/host icarus
make lint
```

On 3d3e2e1 the loop keeps the add and its cancel never comes:

```
note: loop reset 20.8 ns after the loop took the add of service 260, commit in frame 1105
note: command op 0 service 260 for frame 2048 cancelled by op 1 for frame 2048
note: batch ended in frame 1544, result 4, STATUS 0x00005BF7
note: ctrl reset in frame 1557, result 4 and STATUS 0x00000F03 after it
FAIL tables: service 260: the host has it idle, the timestamper state 0, the loop engine state 3, the descriptor state 0
FAIL commands: 1 core side and 0 loop side commands have no partner
22 passed, 2 failed
```

With the change the loop receives the delete for frame 2048 after the ctrl
reset (the `commands` class pairs it with the core side's cancel), and the
case passes 24 of 24. The streams passed on 3d3e2e1 as well, because the
mapper takes B from the core side, which had the service idle. split, c4,
resets, short, admit and move pass with the counts of the section "Held,
heldhold and split passing".

| Case | Classes on 3d3e2e1 | Classes with the change | Frames compared | Wall time |
|---|---|---|---:|---:|
| owed | 22 of 24, `tables` and `commands` fail | 24 of 24 | 3,103 | 32 s |
| split | | 24 of 24 | 15,500 | 154 s |
| c4 | | 28 of 28 | 3,117 | 28 s |
| resets | | 29 of 29 | 5,396 | 54 s |
| short | | 27 of 27 | 5,880 | 58 s |
| admit | | 26 of 26 | 4,080 | 42 s |
| move | | 28 of 28 | 13,080 | 130 s |

The host unit testbench has a new case of the same kind: the loop is reset
20 ns after it presented an add, ctrl is reset after the deadline, and the
loop must then receive exactly one delete for n0 and both tables must equal
the host's. On 3d3e2e1 the whole unit testbench passes 356 of 358 and fails
exactly those two checks:

```
FAIL at 16160227 ns: add owed its cancel over a ctrl reset: 0 messages to core and 0 to loop after the ctrl reset, one delete for frame 0x8200 to loop
FAIL at 16180437 ns: add owed its cancel over a ctrl reset: core 000000000 loop a18000000 host 000000000
356 passed, 2 failed
```

With the change it passes 358 of 358 under Verilator and under Icarus.
`make lint` and the four-state run (`make -C tb/top fourstate`) pass.

`--plant owed` leaves the loop running, so no cancel is owed, and the case's
own precondition checks fail as they must (23 of 24):

```
FAIL tables: the loop never took the add of service 260 and was not reset
FAIL tables: add of service 260 with the loop in reset: batch ended, result 1, STATUS bit 14 0; result 4 and bit 14 expected
```

The check that the results read the same before and after the ctrl reset
was not seen failing.

Out of context, the host interface at ctrl_clk 67 MHz (the flow of
`runs/ooc-host.md`, `clocks_host.py` with ctrl_clk at 67.0 instead of
66.5, seeds 1 and 2):

| RTL | Seed | ctrl_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---:|---:|
| 3d3e2e1 | 1 | 85.90 MHz | 4431 | 2881 |
| 3d3e2e1 | 2 | 87.46 MHz | | |
| with the change | 1 | 85.33 MHz | 4396 | 2881 |
| with the change | 2 | 83.28 MHz | | |

```
Info: Max frequency for clock 'ctrl_clk': 85.33 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 83.28 MHz (PASS at 67.00 MHz)
```

The worst ctrl path is still the share comparison into `share_total`
(11.72 ns, 4.90 ns logic and 6.82 ns routing on seed 1), not the cancel
push.

Not run or not covered:

- The other top-level cases and `make -C tb/top planted` as a whole. The
  plant is now in its table as `owed:tables:owed`, and its two runs were
  made by hand with the commands above.
- Only the cancel of an add, owed to the loop, is exercised. A cancel owed
  to core cannot arise from a core reset at the deadline, because the ctrl
  frame copy stops during a core reset and the deadline is then taken after
  core is up again.
- A cancel resent after n0 has passed re-applies a re-rate cancel (I = 0 and
  F = F_nom once more), as the resend on a missing acknowledge already did.
  No case reaches it.

## Every case on da9adb6

da9adb6 has every change of this release: the aligner history, the
testbench model fixes, the mapper memories, the unit area cuts, the
integral hold with the timeout restart, the kept cancel and the drained
flag of the packer.

```
make -C tb/top build JOBS=6
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>    # four side by side
```

| Case | Classes passed | Frames compared | Wall time |
|---|---|---:|---:|
| short | 27 of 27 | 5880 | 61.5 s |
| admit | 26 of 26 | 4080 | 44.9 s |
| move | 27 of 27 | 13080 | 129.1 s |
| readd | 25 of 25 | 5448 | 55.8 s |
| d1 | 25 of 25 | 4213 | 42.4 s |
| accept | 28 of 28 | 5525 | 52.1 s |
| secded | 25 of 25 | 4062 | 39.3 s |
| clocks | 28 of 28 | 3217 | 33.5 s |
| epochs | 25 of 25 | 3817 | 38.8 s |
| resets | 29 of 29 | 5396 | 55.9 s |
| c4 | 28 of 28 | 3117 | 29.6 s |
| r2 | 25 of 25 | 13180 | 134.6 s |
| r6 | 25 of 25 | 4125 | 43.6 s |
| r8 | 26 of 26 | 2817 | 29.0 s |
| held | 29 of 29 | 5643 | 56.4 s |
| heldhold | 30 of 30 | 3761 | 38.8 s |
| split | 24 of 24 | 15500 | 156.3 s |
| owed | 24 of 24 | 3103 | 29.7 s |
| full | 26 of 26 | 40680 | 433.3 s |

No case failed a class. move has 27 classes since the timeout restart at a
re-rate, because its `holdovers` class no longer has a check.

## Every case on ba1d1e5 and a3a9917

The RTL of ba1d1e5 carries the area cuts of `runs/area-rx.md`,
`runs/area-back.md`, `runs/area-fetch.md`, `runs/area-pack.md`,
`runs/area-loop.md` and `runs/area-ts.md`, the core paths of
`runs/ooc-mapper-core.md` and the early-tick fix of review row M21.
`make -C tb/top build`, then every case with
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, three at a
time:

| Case | Classes | Case | Classes |
|---|---|---|---|
| full | 26 of 26 | readd | 25 of 25 |
| resets | 29 of 29 | d1 | 25 of 25 |
| r2 | 25 of 25 | accept | 28 of 28 |
| r6 | 25 of 25 | secded | 25 of 25 |
| r8 | 26 of 26 | clocks | 28 of 28 |
| c4 | 28 of 28 | epochs | 25 of 25 |
| short | 27 of 27 | held | 29 of 29 |
| admit | 26 of 26 | heldhold | 30 of 30 |
| move | 27 of 27 | split | 24 of 24 |
| owed | 24 of 24 | | |

The same 19 cases passed with the same counts on 4fdfca9 (receive side
alone), f1bdb2e (with the mapper cuts and the early-tick fix), 634a4bf (with
the loop engine and timestamper cuts) and a3a9917 (with the group copies
of the core tick and frame and the receive pairs' reset leaves).
`make -C tb/top planted` caught 44 of 44 plants on ba1d1e5, and
`make -C tb/first_cycle all` and `planted` pass and catch every plant on
a3a9917, where rx_locked rises in frame 5.053 after the rx release as
before.

d9fc4bf adds the reset leaf of `lvds_tx` and the mapper's store request
without the hold term. All 19 cases passed with the same counts on the tree
with the leaf alone, and short (27/27), resets (29/29) and c4 (28/28) on
d9fc4bf. `make -C tb/first_cycle tx` and `planted` pass and catch every plant
on d9fc4bf, after the tx plant was moved to the leaf of `lvds_tx`, which the
access it checks goes through; with the plant on `tx_rst` the run reported
"planted tx: missed, no outcome check failed".

## Every case on the timing fixes of 75d04a3 to 3053f46

`make -C tb/top build JOBS=3`, then every case with
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, three or
five at a time. All 19 cases passed with the counts of the table above on
each of these commits:

| Commit | Change |
|---|---|
| 75d04a3 | fill - S registered in the mapper's stage V2 |
| 3394473 | each engine group registers the core register request |
| c3c46a4 | the fetch taking a queue entry in every cycle, the loop engine cut, the tx frame counter flop, mask-form CRCs, the timestamper's n0 - 1, the framer's announce test, the mapper's own copy of 120 - S |
| 6055d37 | the timestamper's far test, the registered store grant, the mapper's counter event and window steps |
| 3227dde | the fetch's stage two on registered flags |
| 3053f46 | the timestamper's far test as kept partial ORs, its late-frame counts selected by the tick |

The fetch change (`runs/mapper-peak.md`), the loop engine cut
(`runs/area-due.md`) and the registered grant (`runs/ooc-grant.md`) also
passed every case and `make -C tb/top planted` (44 of 44) on their own
trees before they were merged. `make -C tb/first_cycle` and `planted` pass
and catch every plant on 3394473.
