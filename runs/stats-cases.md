# Statistics cases

The latest run took the commands of `make -C model stats-full` four at a
time (`xargs -P 4`, to stay within four cores) together with the new
`late-waits` and `changes` cases, on main at 0aaf183 plus the uncommitted
model files, and took 1,035 s. The full, aligned, holdover, admission,
recenter and faults cases gave the figures recorded here and in
`stats-full.md` for e79ea63. The grid case has new bars and passes, and
`late-waits` passes. `changes` fails one check (see its section). It was run
alone again after the driver's timeout fix described there and once more
with a count of the frames with F at the clamp, with the same checks.

These are the cases that `make -C model stats-full` runs besides the full
case. It was run on commit e79ea63 with uncommitted model files, every case
on its own core, took 960 s in all and exited with 0. The faults case was
run again alone afterwards (`fgotn_stats faults --out build/model/full`,
4 s) because one of its checks had been made stricter. Each case can also
be run alone with `build/model/fgotn_stats CASE --out DIR`. The services,
profiles and driver models are those of the full case.

Every case changed against the run on commit 50aec54, because the release
frame now follows `m_arr + max(0, ceil((c + DLY - i) / 200))`. The aligned
cases also changed through the overflow run, the holdover case through the
cancelled releases, and the faults case is new.

## Aligned

All 512 services of the full set, with rates off the 1 kb/s grid, have
their first container complete at 5 us. The ingress runs at +100 ppm and
the run lasts 1,200,000 frames. The burst puts 512 containers in the line
framer's queue at once. At 92.6% load it drains slowly and keeps
re-forming as near-equal rates meet again. Waits beyond DMAX thin out over
about 250,000 frames (25,245 in the first 50,000 frames, 21 between
200,000 and 250,000), and a few single waits of 41 to 45 slots still occur
later.

```
waits: 10000136 containers, mean 6.82 slots, median 5, p99 28, p99.99 211, max 532, above 40: 31454, above 63: 6521
largest excursion 92 bytes (service 36, 50.000 Mb/s), overflow drops 1614, holdovers by timeout 0, re-centers 1213
PASS aligned: every service back in its band: latest return frame 118438
PASS aligned: fill within 16 bytes after the return: worst 8
```

Late samples lower the sampled fill and early arrivals after the burst are
dropped for overflow. The fourth overflow container of a run now re-centers
the service, so none of them waits for its timeout any more (0 holdovers
against 189 before, 1614 overflow drops against 3210). 433 services are
back in their band for good by frame 20,000, 74 more by frame 100,000 and
the last 5 by frame 118,438 (all at 50 Mb/s, services 36, 181, 263, 324 and
333), against 213,131 before. The return frame of every service is in
`aligned.csv`. From frame 400,000 on, no release is beyond 16 bytes
(worst 8) and there is no underflow.

## Aligned on a 1 kb/s grid

This is the aligned case with the drawn rates on the 1 kb/s grid of the full
case. A service on that grid completes a whole number of containers every
0.96 s (960 bits over 1 kb/s), so services that once shared a phase meet
again at 480,000 frames and at 960,000, spread by their ppm offsets, and
services whose rates share a larger factor meet in between (those on a
2 kb/s grid at 240,000, for example). The case now cuts the run into
episodes and applies bars to each. It was run as
`build/model/fgotn_stats aligned-grid --out build/model/full` (152 s) on main
at 0aaf183 plus the uncommitted model files, and passes all four checks.

```
episode from frame 467577 to 487056: largest wait 179 slots, 2683 waits beyond DMAX, first release beyond 16 bytes at 479423
39 further episodes with waits beyond DMAX only (largest 49 slots), no release beyond 16 bytes and no replaced byte
PASS aligned on a 1 kb/s grid: every class back in its band after each meeting, 1/w + drain (start: by frame 400000): 0 misses
PASS aligned on a 1 kb/s grid: replaced bytes of each meeting and class within the bound: 200899 bytes in all, 0 over the bound
```

Four episodes took a service out of its band. Per rate class, with the
number of services that left the band, the frames until the last of them was
back (from frame 0 for the start, otherwise from the episode's first release
beyond 16 bytes), the replaced bytes and their bound:

| Class, Mb/s | Start (frame 0, wait 532) | Frame 184,348 (wait 54) | Frame 240,010 (wait 105) | Frame 479,423 (wait 179) |
|---|---|---|---|---|
| 1.50 to 2.33 (268) | 62 left, 11,961, 0 of 22 | 0 | 0 | 0 |
| 2.33 to 3.60 (60) | 27, 13,820, 0 of 84 | 0 | 0 | 0 |
| 3.60 to 5.59 (46) | 34, 51,217, 0 of 472 | 0 | 0 | 0 |
| 5.59 to 8.66 (30) | 30, 59,549, 856 of 2,501 | 0 | 0 | 11, 658, 0 of 0 |
| 8.66 to 13.42 (26) | 26, 160,030, 8,036 of 15,029 | 0 | 1, 29, 0 of 0 | 26, 672, 0 of 175 |
| 13.42 to 20.81 (21) | 21, 160,036, 4,438 of 18,703 | 0 | 9, 33, 0 of 10 | 21, 6,614, 52 of 941 |
| 20.81 to 32.26 (19) | 19, 160,045, 14,683 of 41,839 | 0 | 19, 38, 0 of 301 | 19, 5,333, 917 of 4,380 |
| 32.26 to 50.00 (42) | 42, 163,937, 144,055 of 339,803 | 8, 6,721, 0 of 28 | 42, 4,116, 13,310 of 18,761 | 42, 4,996, 14,552 of 48,099 |

Every class came back within its allowance of 1/w plus 769 frames (8,093
frames at 32 to 50 Mb/s, 38,601 at 1.5 to 2.33 Mb/s), the start by frame
163,937 against 400,000, and no service entered holdover. The meeting at
960,000 is spread by ±192 us of drift, waited at most 49 slots and took
nobody out of the band. The largest wait of the run, 532 slots at the start,
is within the 535 of the specification.

Late samples alone do not explain the replaced bytes. In the episode at
240,010 the 32 to 50 Mb/s class lost 13,310 bytes against 4,121 from its late
releases. When the queue drains, a service's queued containers arrive in a
bunch, and 122 of them met a full page and were dropped for overflow. Each
of those loses its 120 bytes, so the bound adds 120 bytes per overflow drop.
Planting the bound without that term makes the check fail there and in the
start episode (8,036 against 4,829 bytes at 8.66 to 13.42 Mb/s).

## Late waits

The specification now states, under Release delay, the excess over DMAX
that each rate absorbs without a replaced byte, from the margin below the
band of the page budget: 9 slots at 50 Mb/s up to 675 at 1.5 Mb/s. The
`late-waits` case checks it. Six services at each of 1.5 Mb/s and the top
rate of every profile band (54 in all, ingress at -100 ppm) run with the
setpoint at 148, the lower edge of the default band, and every 20,000 frames
the line framer holds one container of each service for DMAX plus the
absorbed wait plus 0 to 5 steps. It was run as
`build/model/fgotn_stats late-waits --out build/model/full` (19 s) and passes
all four checks.

| Rate, Mb/s | Absorbed, slots | Held containers | Lowest fill at the absorbed wait | First wait with a replaced byte |
|---|---|---|---|---|
| 1.500 | 675 | 82 | 121 | 765 |
| 2.325 | 403 | 88 | 123 | 509 |
| 3.600 | 260 | 45 | 123 | 342 |
| 5.586 | 167 | 44 | 122 | 235 |
| 8.660 | 103 | 53 | 123 | 161 |
| 13.420 | 64 | 66 | 123 | 116 |
| 20.808 | 37 | 67 | 124 | 89 |
| 32.255 | 20 | 93 | 127 | 69 |
| 50.000 | 9 | 125 | 130 | 57 |

The last column is the whole wait, DMAX included. At the absorbed wait the
late fill never fell below 121 bytes, so the derivation holds with the fill
at the band edge. Losses start one to four steps later, where the late fill
goes below 120. The margin keeps C_max bytes for the frame quantization, and
at high rates only part of that is used. The services held beyond their limit
re-center now and then (525 re-centers in steady state), and their integral
winds up while F sits at the clamp (F_nom + I>>>8 up to 19,366 ppm from the
source), so the beyond-limit rows are not a steady-state figure.
## Holdover

Part A takes the full set with ingress at +100 ppm. Half the services start
their timestamps so that they cross 2^31, and half so that they cross 2^32,
at times spread over the run. The lock is lost from frame 600,000 to
1,100,000 (1.00 s) and the run ends at 1,400,000. Part B has a 50 Mb/s
service (+37 ppm, timestamps crossing 2^32) and a 1.5 Mb/s service
(-80 ppm, crossing 2^31), with the ingress at -100 ppm. After 400,000 frames
of lock the ingress is lost for 15,100,000 frames (30.2 s). Six frames into
the outage the 50 Mb/s source is slowed, so that the held F is exactly
1 ppm fast against it. The outage was simulated frame by frame and was not
shortened.

| Figure | A | B |
|---|---|---|
| services in holdover 8 frames after the lock loss | 512 of 512 | 2 of 2 |
| held F against the source, largest | 6.71 ppm | 1.00 ppm (set) |
| slip of the 50 Mb/s page over the outage | | 188.8 bytes |
| first container after relock re-centers | 512 of 512 | 2 of 2 |
| held F equal to clamp(F_nom + I>>>8) to the end of the outage | 512 of 512 | 2 of 2 |
| last service back in its band after relock | 323 frames | 126 frames |
| worst \|fill - S\| in steady state, before and after | 7 | 7 |
| overflow, underflow | 0, 0 | 0, 0 |

Both parts pass all eight checks. A holdover now cancels a pending normal
release and sets its W_s, instead of forcing the release out ahead of the
holdover, and the new held-F check shows that no late sample reaches the
loop. The CI version shortens part B to
1,510,000 frames with the held F 10 ppm fast, which gives the same
188.8-byte slip.

## Admission

Group 0 alone carries 128 services, every source at +100 ppm. A quarter of
them run just above a whole number of bytes per frame, where carries
coincide most. The group is filled to the admission limit (load 260.0000
bytes per frame, 4 bytes of margin in 33 words) and runs for 5,000,000
frames. The segment was exactly full in 1,117,271 frames and never
overran. The margin sweep fills the same services to the other limits and
runs each for 2,500,000 frames.

| Margin, bytes | Load, bytes per frame | Frames exactly full | Overruns |
|---|---|---|---|
| 4 (M_carry) | 260.0 | 22% | 0 |
| 3 | 261.0 | 32% | 0 |
| 2 | 262.0 | 45% | 0 |
| 1 | 263.0 | 64% | 0 |
| 0 | 264.0 | 98% | 0 |
| -1 | 265.0 | 67% | 827,604 |
| -2 | 266.0 | 47% | 1,337,451 |

M_carry = 4 bytes is enough, and no margin is needed beyond the load term
itself. A service deferred in one frame carries acc of at least 1 and is
deferrable again in the next, so deferrals absorb coincident carries for as
long as the true rates sum below the share. The load term (F_nom + 244 ppm)
covers the +100 ppm sources with 144 ppm to spare. At margin -1 the true
load is above 264 bytes, the deferred bytes pile up and overruns follow.

The case also checks the admission rule of `Admission` on a table of its
own. With group 1 filled to its limit by pending adds, the next add is
refused. A pending re-rate down frees nothing until it is in force, a
pending share increase counts only once in force while a pending decrease
counts at once, and the share sum takes the larger of each group's current
and pending share. F_nom of 2^26 and 12.5 x 2^28 is admitted and one LSB
outside either is invalid. All six checks pass.

## Re-center after a re-add

Service 130 (1.5 Mb/s, seed 0x0BAD0BAD) is deleted at frame 51,200 and added
at 55,296 with seed 0x5EED5EED at 10 Mb/s. Its new source starts at the
last container of the former life (TS 0x0961D8E8), so the page still holds
former-seed words with matching laps where the new read position lands.

```
positions R_s..TS-1 checked 44, not replacement 0; former-seed bytes 0, bytes neither replacement
nor the new seed 0, data bytes after the add 498017
```

All seven checks pass. Nothing was sent while the service was deleted, the
re-added service locked at once (worst 3 bytes), and the other services of
the group stayed within 7 bytes.

## Faults

Six services of group 1 (50, 25, 10, 1.5, 34.368 and 2.048 Mb/s, offsets
-100 to +100 ppm, share 40 words, ingress at +100 ppm) run for 400,000
frames through five events. The cut version ends at 200,000.

| Frame | Event | Result |
|---|---|---|
| 20,000 | setpoint 164 to 160 | mean fill - S of the four services above 8 Mb/s within 0.55 bytes over frames 70,000 to 90,000 |
| 30,000 | one container of service 128 arrives with a bad HEC | 1 lost, exactly its 120 bytes replaced, no re-center |
| 40,000 to 40,199 (ingress) | wait word fails its CRC | 51 containers released without a sample, I unchanged at all 51 |
| 90,000 to 90,006 | loop reset | 36 records with code 0 and C = B - 1 (code 1 and no byte for B = 0), F = F_nom and I = 0 through frame 90,005, worst \|fill - S\| 10 bytes afterwards |
| 120,000 to 120,003 | core reset | frames 120,000 to 120,084 not valid and without records, 6 services acquiring with epoch 0, every first container re-centers, 564 bytes before the re-centers and 6 gaps of 40 bytes all replacement |

All sixteen checks pass, including no overflow, 120 bytes of underflow from
the lost container alone, a worst fill of 8 bytes in steady state (frames
15,000 to 90,000 and from 150,085) and no fill mismatch. After the loop
reset the loops start again from I = 0, and the two services below 2.1 Mb/s
had not found their offset again by the end (F_nom + I>>>8 up to 95 ppm off
the source), although their fill stayed within 16 bytes. No check covers
that recovery.

## Changes under traffic

The `changes` case runs the full set of 512 services (4.0 Gb/s, seed 71) with
the ingress at -100 ppm for 3,000,000 frames, steady state from 500,000,
with share moves and re-rates under traffic and bit errors in store words. It
was run as `build/model/fgotn_stats changes --out build/model/full` (310 s)
and passes eleven of twelve checks. Every command went through `Admission`
two multiframes ahead and was in force from its frame n0 and not before.

| Frame n0 | Command | Worst \|fill - S\| in the allowance | Back in band after | F at the clamp | Allowance 4/w |
|---|---|---|---|---|---|
| 600,064 | share of group 2, 34 to 36 words | | | | |
| 699,904 | group 2 to 35 words, group 3 to 34 | | | | |
| 799,744 | service 384 (group 3), 1.757 to 25 Mb/s | 38 | 2,913 frames | 0 frames | 34,004 |
| 899,584 | service 45 (group 0), 23.557 to 11.779 Mb/s | 18 | 470 | 0 | 46,604 |
| 999,424 | service 167 (group 1), 50 to 1.5 Mb/s | 71 | 151,321, and out again | 128,916 | 151,328 |
| 1,099,264 | service 275 (group 2), 10.178 to 11.196 Mb/s | 3 | 0 | 0 | 46,604 |
| 1,398,784 | service 384, 25 to 1.757 Mb/s | 35 | 21,936 | 36,880 | 151,328 |
| 1,498,624 and 1,598,464 | group 3 back to 33 words, group 2 to 36 | | | | |

No re-rated service overflowed, lost a byte or re-centered. Every other
service, the groups whose shares moved included, stayed within 8 bytes of S
at every release in steady state, with no overflow, drop, re-center,
holdover or segment overrun.

```
store errors: 49254 single-bit (49254 corrected), 4904 double-bit (4904 uncorrectable), 54156 words sent, 0 of them not whole, 39232 bytes replaced for them
PASS changes: underflow besides the uncorrectable words: 0 bytes
FAIL changes: fill within 16 bytes in steady state, outside the re-rate allowances: worst 29 bytes (service 167), 179 releases beyond
```

Store errors went into a random service's written and unsent word with a
probability of 0.02 (one bad bit) and 0.002 (two) per frame. Every single
error was corrected by the library's SECDED and its 8 bytes went out
unchanged. Every double error was flagged, posted as a replace event for each
frame that could pack the word, and exactly its 8 bytes were replaced. The
replaced bytes equal 8 per word, and there was no other underflow.

The failing check is the 50 to 1.5 Mb/s re-rate. Its sampled fill stepped by
+71 bytes, about 5.9 frames of the rate change, because the release delay is
now spent at the lower rate. The allowance of 4/w assumes the linear loop,
but at 1.5 Mb/s the proportional term drives F to the clamp, which moves the
phase by at most F_nom/512, 0.00073 bytes per frame, so the step needs at
least 97,000 frames. F sat at the clamp in 128,916 of the 151,328 frames of
the allowance, and the integral wound up meanwhile (F_nom + I>>>8 up to
6,393 ppm from the source) and carries the fill through S. The service was
back inside 16 bytes 151,321 frames after n0, left again (29 bytes, 179
releases beyond 16 after the allowance) and stayed in from frame 1,208,025,
208,601 frames after n0. It never overflowed or lost a byte. We kept the
check as it was set and report the miss. The integral is now held while F
is at the clamp, and the case passes all twelve checks (section "Integral
held at the clamp").

The first run of the case put service 384 into holdover right at its re-rate
to 25 Mb/s and then re-centered it. The driver counted the new profile's
timeout (157 frames) from the last container at 1.757 Mb/s, which was up to
273 frames old. The driver now restarts the timeout in frame n0-1, as the
specification and the timestamper now do (section "Integral held at the
clamp"), and a new check requires no holdover. With the fix the service's fill stepped down by 38 bytes and was
back in 2,913 frames, as in the cut case.

The cut version (150,000 frames, steady state from 50,000, the first four
re-rates with 50 to 34.368 Mb/s in place of 50 to 1.5) passes all twelve
checks in about 15 s.

## Integral held at the clamp

The 50 to 1.5 Mb/s re-rate of `changes` missed its allowance because the
integral wound up while F sat at the clamp. The loop now holds I when the F
in force is at F_hi (F_lo) and `Ki * e` is positive (negative), as given
under Loop filter in the specification, in the model and in
`rtl/loop_filter.sv` alike. I keeps the value it had when F reached the
clamp and starts moving again as soon as e changes sign, so the fill no
longer overshoots S once F leaves the clamp.

Both runs were `build/model/fgotn_stats changes --out DIR`, the first on
3d3e2e1 and the second on the working tree of 3d3e2e1 plus
this change. Figures are from their own output.

| Figure | 3d3e2e1 | with the hold |
|---|---|---|
| checks | 11 of 12 | 12 of 12 |
| service 167, 50 to 1.5 Mb/s: worst \|fill - S\| in the allowance | 71 | 71 |
| service 167: back in band after | 151,321 frames, and out again | 73,881 frames |
| service 167: frames with F at the clamp in the allowance | 128,916 | 79,636 |
| service 167: releases beyond 16 in the allowance | 333 | 232 |
| outside the allowances, worst \|fill - S\| | 29 bytes (service 167), 179 releases beyond 16 | 8 bytes (service 124), 0 |
| service 384, 25 to 1.757 Mb/s: back in band after, F at the clamp | 21,936, 36,880 frames | 21,936, 24,860 frames |
| F_nom + I>>>8 against the source, largest | 6,393.07 ppm | 318.96 ppm |
| run time | 123.7 s | 135.3 s |

```
frame 999424: re-rate of service 167 (group 1) from 50.000 to 1.500 Mb/s; allowance to frame 1150752: worst |fill - S| 71, 232 releases beyond 16, back in band after 73881 frames, F at the clamp in 79636 frames, underflow 0 bytes, overflow 0, re-centers 0
PASS changes: fill within 16 bytes in steady state, outside the re-rate allowances: worst 8 bytes (service 124), 0 releases beyond
12 passed, 0 failed
```

The first step of 71 bytes is the same, because the hold does not change
how fast the clamp slews the phase. The bound of the check was not changed.
The store error draws differ between the two runs (49,439 single and 4,879
double errors against 49,254 and 4,904), and every error check passes in
both.

`make -C model stats-short` passed 98 of 98 checks on 3d3e2e1 and 98 of 98 with
the hold. The full `late-waits`, `faults` and `recenter` cases
(`build/model/fgotn_stats CASE --out DIR`) pass the same checks as on 3d3e2e1
(4, 17 and 7). In `late-waits` the services held beyond their limit wind up
far less (F_nom + I>>>8 up to 1,686.79 ppm from the source against
19,366.23) and lose fewer bytes (18,342 replaced in steady state against
20,803).

The `aligned` and `aligned-grid` cases were run in the same way on 3d3e2e1 and
with the hold, and both pass all four checks in each. In `aligned` the
classes from 3.60 to 13.42 Mb/s settle two to three times sooner (the
slowest at 5.59 to 8.66 Mb/s, 20,667 frames against 55,855), the worst fill
after the return is 7 bytes against 8, and there are 1,624 overflow drops
against 1,614. In `aligned-grid` the replaced bytes rise from 200,899 to
202,541, with none of the meetings over its bound.

With the hold only, the remaining cases of `make -C model stats-full` were
run one by one with `build/model/fgotn_stats CASE --out DIR` (full with
`--ingress-ppm 100` and `-100`). They all pass: full +100 and -100 ppm 8 of
8 each (worst fill 8 bytes, services 37 and 29), `holdover` 16 of 16 (worst
7 in both parts) and `admission` 6 of 6. Base was not rerun for these, so
their figures compare only with `stats-full.md` and the sections above.

The model's unit tests (`make -C tests/model test`) pass 26019 of 26019
with the hold, with 53 more loop vectors that carry the F in force and
three direct checks of the hold. The hold was seen to fail on the former
filter. The same tests, built against the `loop.cpp` of 3d3e2e1, ended with
`25993 passed, 26 failed` (for example `loop_update ... F=1978116513
e=-9470: expected F=1970404559 I=1185834205, got ... I=2147483647`), and the
3d3e2e1 run of `changes` above is the failing run of the case's bar.

The driver restarts the timeout of a re-rated service in frame n0-1 with the
new profile. The timestamper did not: it kept the frame of the last
acceptance and took the new profile from its next visit on, so a slow
service raised to a short timeout could enter holdover at the re-rate. The
specification (Holdover) now gives the driver's rule, and the timestamper
writes the frame of the walk step that applies a re-rate as the frame of the
last acceptance and does not time the service out in that step. The model
itself keeps no timeout, because holdovers reach it as events.

## CI run and planted faults

`make -C model stats-short` runs every case but the grid case cut down and
passed 97 of 97 checks in 99 s on one core (main at 0aaf183 plus the
uncommitted model files), of which 2.8 s for `late-waits` and 10.3 s for
`changes`. Before this revision it passed 81 of 81 in 115 s on e79ea63.

The faults of the first table were planted on the model of commit 50aec54,
each in a copy of the sources built apart, and the named case was run with
`--cut` (`short` for the sign flip). Every one of them made the run exit
with 1. They were not planted again on the present sources.

| Fault | Case | What failed |
|---|---|---|
| sign of the loop update flipped | short | 25 of 48 checks, for example full: worst 92 bytes, underflow 4,543,140 bytes |
| epoch test left out of the word check | recenter | 43 of 44 gap bytes not replacement, 43 former-seed bytes |
| CRC-16 initial value 0 | codes | CRC-16 of 123456789: 0x31C3 |
| CRC-8 polynomial 0x09 | codes | CRC-8 of 123456789: 0x09 |
| SECDED parity bit not corrected | codes | 64 single-bit misses |
| SECDED double error called corrected | codes | 31,872 double-bit misses |
| DLY rounded down | codes | DLY[8] = 682 |
| event fills off by one now and then | full | 624,682 fill mismatches |
| arbiter never defers | admission, full | 45,345 and 71,621 frames above the share |
| no holdover at the lock loss | holdover | 0 of 512 and 0 of 2 in holdover after 8 frames |
| holdover does not re-center | holdover | 512 of 512 services without a re-center first |
| delete leaves the service sending | recenter | 5631 records while deleted |
| overflow limit raised to 320 | aligned | 10,263 accepted containers beyond the page |
| group 0 left 4 Mb/s short of its limit | full | room of 268,500,992 LSB |
| re-added source not started | recenter | no re-center, no data after the add |

The faults below were planted on the present sources in the same way,
each alone, and every one made its case exit with 1. The first was also run
through the whole of `fgotn_stats short`, which ended with
`80 passed, 1 failed` and exit 1.

| Fault | Case | What failed |
|---|---|---|
| store clear taken as 81 frames | short, faults | core reset: 1 of 85 frames wrong |
| code 1 (C = B) while the loop is in reset | faults | 30 of 36 code-0 records wrong |
| loop visits go on through the reset | faults | justification code out of range (run ends) |
| release without a sample sends a loop event | faults | I moved at 51 of 51 visits |
| core reset leaves the state active | faults | 0 of 6 acquiring |
| setpoint record ignored | faults | S stays 164, 6 re-center fills off the setpoint |
| holdover leaves the pending release as a sample | holdover | held F clean for 487 of 512 |
| overflow run never re-centers | model | actions 4444 instead of 4441 |
| gap above 7680 accepted | model | d = 7800 accepted |
| release frame without the index term | model | frames 6 1 1 5 1 0 instead of 6 0 1 4 1 0 |
| F_nom limit 14 x 2^28 | model | 12.5 x 2^28 + 1 valid |
| checksum modulo 256 | model | 9 frames wrong |
| tx-reset holdover one loop frame late | model | states 1/1 after step 105 |
| rx-reset holdover wins over a later re-center | model | service 200 in holdover after step 203 |
| release record writes m for a | model | 1 of 13 records differs |
| pending load ignored | admission | add admitted while the re-rate is pending |
| pending share ignored for the group | admission | add for 34 words admitted while pending |
| pending share ignored for the sum | admission | group 1 to 34 words admitted while group 2 is pending |

Two of the new checks were too weak when first planted against. The
checksum check saw no fault while the group sum stayed below 128, and the
sample-less release check looked only at loop frame m+1 and missed an event
taken at m. Both now cover those cases and fail as listed.

The bars of the grid, late-waits and changes cases were planted against in
the same way, each fault alone in a copy of `model/stats` built apart, with
the case run with `--cut`. Every one made the case exit with 1.

| Fault | Case | What failed |
|---|---|---|
| return allowed 1/(4w) | aligned-grid | back in band: 5 misses, for example 4,996 of 1,831 frames at 32 to 50 Mb/s |
| bound without the 120 bytes per overflow drop | aligned-grid | 2 over the bound, 13,310 of 4,121 bytes at 32 to 50 Mb/s |
| waits recorded only beyond DMAX + 60 | aligned-grid | 5 episodes without a wait beyond DMAX |
| profile timeout divided by 8 | aligned-grid | no holdover: 0 of 512, start back at 483,848 against 300,000 |
| holds three steps beyond the absorbed wait | late-waits | replaced bytes at 8 of 9 rates, 7 bytes at 1.5 Mb/s to 124 at 13.42 Mb/s |
| half the services never held | late-waits | 4 rows short of held releases |
| setpoint 244 | late-waits | overflow 90,398 |
| event fills off by one now and then | late-waits, changes | 284 and 1,131 mismatches |
| share of group 3 raised by 3 words | changes | 1 command refused |
| commands posted for n0 + 512 | changes | 6 of 7 commands not in force from n0 |
| re-rate allowance 1/(20w) | changes | fill 33 bytes (service 384), 152 releases beyond 16 |
| re-rated source left at its old rate | changes | fill 61 bytes, overflow 3,773, underflow 273,053 bytes, 1,538 re-centers |
| share of group 2 cut by 7 words and posted although refused | changes | segment overrun in 89,580 frames |
| replace posted only while no byte of the word is sent | changes | 1,157 bytes of the words wrong |
| two bad bits for a single error | changes | 0 of 1,928 corrected |
| one bad bit for a double error | changes | 0 of 178 uncorrectable |
| profile timeout divided by 8 | changes | 594,106 holdovers |

The timeout restart of a re-rate is not caught by the cut case, whose
re-rated services all had a container within the new timeout. Only the full
case showed it.
