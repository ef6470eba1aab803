# Converter model

The model is a C++17 library (`libfgotn_model.a`) that computes, frame by
frame, every count, JC code and byte that the converter sends for its 512
services. It follows the converter specification bit for bit: CRC-16 and
CRC-8, the payload pattern, the SECDED store word, the loop filter, the
modulator and arbiter, admission, acceptance, release and the three file
formats. What happens on the asynchronous ingress side (which container is
released in which core frame, which loop frame uses the sample, when a
service enters holdover) comes in as events, so the RTL testbench can post
the decisions it records and compare the streams.

## Frame step

`Converter::step()` produces egress frame n. For every service it runs, in
this order, the parts of the pipeline that decide frame n:

| Part | Unit and frame | Work |
|---|---|---|
| 1 | loop engine, second half of the visit in loop frame n-3 | commands in force from n, filter with the events of L = n-3, wanted count of frame n |
| 2 | arbiter of frame n | excess against 8 G_g(n), deferrals from index n & 127 upwards |
| 3 | mapper front, first half of the visit in loop frame n-2 | grant of frame n, j and code |
| 4 | mapper, visit in core frame n-1 | core side of the commands, releases with m = n-1, packing of frame n, R_s and dry page |

Splitting a loop visit this way keeps the order of operations of every
service, and it means that all state read after the step belongs to frame
n: `read_pos()` is R_s after packing frame n, `freq()` is F after the visit
that computed the wanted count of frame n. A setpoint record for frame n
applies from part 4 of step n, so the releases of core frame n-1 are the
first to use it.

An event must be posted before the step that first uses it, otherwise
`post()` throws:

| Event | Posted before the step of |
|---|---|
| add, delete, re-rate, share, setpoint, replace, reset (frame n) | n |
| sample, re-center (release frame m, loop frame L >= m) | m + 1 |
| release without a sample (release frame m) | m + 1 |
| holdover (loop frame L) | L + 3 |

A service or a group has one pending command. A command posted for the
frame of one already posted for the same service (or the same group's
share) replaces it, which is how the cancel of the command processor
reaches the model.

A command can also be posted for one side only (`Event::side`, and a
trailing `core` or `loop` in an events file). It then replaces the command
of its frame on that side alone. This is how a late cancel is followed,
which each side applies at its own visit after n0, so the testbench posts
it once per side at the frame from which that side has it. The sides split
the work of a command as follows:

| Side | Takes |
|---|---|
| loop | state, F_nom, B, profile, F, I and the modulator (part 1), the share used by the arbiter (part 2) |
| core | its own B and idle flag, positions, epoch and seed (part 4), the share that cuts the segment |

The mapper back keeps its own B and idle flag, and these set what the back
sends on its own: the descriptor's B_cur and state (`base_core()`,
`state_core()`), the share channel checksum, and the code of a frame without
counts (code 0 and B - 1 bytes for a service that the core side holds as not
idle, code 1 and no byte where its B is 0). `state_core()` is idle where the
core side is idle and otherwise the state, taken as acquiring while only the
core side has the add.

While the sides disagree in a frame with counts, the subslot records follow
the loop side's state and counts and the core side's positions. No RTL run
has compared that case. The top-level case `latecancel` compares a loop
reset over n0 with the add on the loop side alone, which gives frames
without counts only.

Every release writes its container into the model's store (the seed, by
position) before the mapper visit. A release without a sample writes its
container and sets W_s, and sends nothing to the loop. `releases()` lists it
with `sample` false.

The store word carries no tag, so the packing decides from positions, as the
mapper does, whether a word holds the service's current bytes. The W_s test
applies to each byte, and the other tests to the whole store word:

| Test | A byte or word is replaced when |
|---|---|
| W_s | the byte lies at or above W_s |
| invalid range | the word ends below H_s and not below L_s |
| discard | the visit makes a re-centering release or an add, or is the first after a core reset |
| written end | the word is not one of the 32 below the end of the newest container written |
| store clear | the word has not been written since the last core reset |
| replace event | the RTL reported the word |

A re-centering release sets L_s to the floor and H_s to TS, a release whose
TS lies above W_s sets the range to the lost positions [W_s, TS), and an add
or a core reset sets the floor with H_s = W_s = 0. The model keeps both
bounds as distances below W_s saturated at 511 (`invalid_low()`,
`invalid_high()`), and every later move of W_s, by a release or a dry-page
move, adds its step to both. A word that passes every test is sent as the
page holds it, so a rule that took a stale word would show up as bytes of
the wrong position rather than as replacement.

A replace event covers what the model cannot know: an uncorrectable read, a
read issued before its word was written, and a re-centering release that is
pending between its acceptance and its release. The model writes a container
at its release and the timestampers at its acceptance, so the model's
written end lags while a container is pending. The two ends give the same
result, because a word of the window never lies more than 256 bytes below
A_s. The epoch is still counted (`epoch()`) for the timestamper's snapshot
register, but no test uses it.

Each service holds one pending loop event. Of the events that a loop frame
takes for a service, the one posted last is used and the others count as
overruns. A sample runs the filter in every state but idle, and a re-center
marks the service active in the loop as well as in the mapper, because after
a timeout the re-centering release can reach the mapper before the loop
takes the holdover entry.

Each frame also gives the share channel checksum of every group
(`checksum()`, the sum modulo 128 of the core side's B in force for the frame), the
frame-not-valid flag (`frame_not_valid()`) and whether the frame was sent at
all (`frame_sent()`). A frame that is not valid or not sent has no sub-slot
records.

## Resets

A reset is posted as two records, `n_b reset D 1` and `n_e reset D 0`, with
n_e > n_b. The records state where the reset falls in the frame pipeline,
and the RTL must follow the rules below for the streams to match.

| Domain | n_b | n_e | Effect in the model |
|---|---|---|---|
| loop | loop frame n_b-2 is the first that the reset reaches | loop frame n_e-3 is the first that starts with the reset released | F = F_nom, I = 0 and acc = bitrev7(i) * 2^21 after the visit of loop frame n_b-3. Loop frames n_b-2 to n_e-4 make no visit and their events are dropped. The visit of n_e-3 runs the filter and the modulator but fixes no count. Frames n_b to n_e-1 have code 0 and C = B-1 for every non-idle service (code 1 and no byte where B = 0), frame n_e has the loop's counts again. |
| core | core frame n_b-1 is the first that the reset reaches | core frame n_e-1 is the first whose tick finds the reset released | Every non-idle service goes to acquiring with epoch 0 and R_s = W_s = 0, and every store word becomes not valid. The store clear starts at the tick of core frame n_e-1 and lasts 16384 cycles, into core frame n_e+80, so the mapper visits again from core frame n_e+81. Frames n_b to n_e+81 carry the frame-not-valid flag and have no records, and releases of core frames n_b-1 to n_e+80 are dropped. Frame n_e+82 is the first valid one. |
| tx | first frame not sent | first frame sent after the reset | Frames n_b to n_e-1 are stepped as usual, because the core had packed them, but produce no records. The reset records add no holdover. The timestamper's holdover entries for the stopped frame tick are posted as holdover records (loop frame n_e+1 in the RTL). Frame numbers go on without a gap. |
| rx | rx_locked is low from the start of core frame n_b-1 | end of the reset | Every non-idle service enters holdover at loop frame n_b. |

The holdover of an rx reset is newer than the releases up to core frame
n_b-2 and older than any later release, so a later re-center wins in the
same loop frame. A holdover record posted for the same
services in addition does no harm as long as the loop takes it in the same
or a later frame without a sample in between.

Two points of these rules ask something of the RTL. The mapper must treat
a frame whose counts came only in part (the loop reset reached the sweep) as
a frame without counts, and the first loop visit after a loop reset must not
send counts. The store clear must start at a frame tick, or the mapper must
wait for the tick of core frame n_e+81, because a clear started at the
release would end one frame earlier or later depending on the cycle.

## Choices where the specification is open

- The `frame` argument of `arbitrate()` is the egress frame whose counts are
  fixed, so the scan starts at `frame & 127` (L+2 for loop frame L).
- A service of the configuration file is active from frame 0 with epoch 0,
  R_s = W_s = 0, F = F_nom, I = 0 and acc = bitrev7(i) * 2^21.
- `accept()` leaves the state active after a re-center from acquiring or
  holdover. A stale or overflow drop touches only its own run, and a
  duplicate clears only the stale run.
- On an overrun frame the sub-slot record carries only the bytes that fit
  the segment, and its `count` field keeps C_s. Replaced-byte counters count
  the bytes that the mapper packs, also in frames that a tx reset keeps from
  being sent.
- The sub-slot file has one record per service that is not idle in the
  frame. Hex bytes are lower case, without separators.
- An add or re-rate with F_nom outside 2^26 to 12.5 x 2^28 is refused with
  an exception. The arrival frame a of a release record is read and written
  but not used by the model.
- A core reset leaves the loop alone, so F stays at the value of the last
  sample until the re-center after the store clear, whose e = 0 then gives
  F_nom + I>>>8.
- `Admission` applies the admission rule to a table of its own: the larger
  of the current and pending load of each service, the smaller of the
  current and pending share of the group, and, for the share sum of 132
  words, the larger of each group's current and pending share. A command is
  pending until `advance()` reaches its frame.

## Tools

`make -C model` builds the library and two programs under `build/model`.

| Target | Result |
|---|---|
| `all` | `libfgotn_model.a`, `fgotn_model`, `fgotn_stats` |
| `stats-short` | every statistics case but the grid case cut down, about 2 minutes on one core, exits non-zero on a miss |
| `stats-full` | every full-length case, each on its own core, about 16 minutes on eight cores |
| `release` | `all` and `stats-full`, for the release flow |
| `clean` | removes `build/model` |

`fgotn_model --config FILE --events FILE --frames N --out FILE` writes the
sub-slot stream file of frames 0 to N-1. It exits with 1 on a bad file or a
late event and with 2 when a sample's fill differs from the model's
`TS + 120 - R_s(m)`, which means that the event source and the model have
diverged.

`fgotn_stats CASE [--cut] [--ingress-ppm X] [--margin BYTES] [--out DIR]`
runs one case (`full`, `aligned`, `aligned-grid`, `holdover`, `admission`,
`recenter`, `faults`, `late-waits`, `changes`, `model`, `codes`) or all of
them but `aligned-grid` cut down (`short`). It
prints a summary and one PASS or FAIL line per check, writes the per-service
table as CSV into DIR and ends with `N passed, N failed`. The `model` case
checks acceptance, release frames, event records, rx and tx resets, the
setpoint and the checksum on the library alone. The `faults` case runs six
services of group 1 through a lost container, 200 ingress frames with a bad
wait word, a setpoint change from 164 to 160, a loop reset of six frames and
a core reset.

The `aligned-grid` case divides its run into episodes. An episode opens at a
wait beyond DMAX, a release beyond 16 bytes or a replaced byte after 5,000
quiet frames, and closes at the last of them. For every episode and rate class
the case reports the services that left the band, how long they stayed out,
the replaced bytes and their bound, and it checks that:

- every class is back in its band within 1/w of its profile plus the drain of
  a full queue (769 frames at full load), counted from the episode's first
  release beyond 16 bytes, and the start by the frame where steady state
  begins;
- the replaced bytes stay within the sum over the late containers of
  `min(120, ceil(x r 16/150))` for x slots beyond what the rate absorbs, plus
  120 bytes per container dropped for overflow (specification, Release delay);
- every excursion follows a wait beyond DMAX, and no service enters holdover.

The `late-waits` case confirms the absorbed waits of the specification's
table. Six services at 1.5 Mb/s and six at the top of each profile band run
with the setpoint at 148, the lower edge of the default band, so that their
fill sits where the derivation assumes it. Every 20,000 frames the line
framer holds one container of each service for DMAX plus the absorbed wait of
its rate plus 0 to 5 steps of about 2 bytes of fill. The service held for
exactly the absorbed wait must lose no byte.

The `changes` case runs the full set with the ingress at -100 ppm, commands
under traffic and store bit errors:

| Frame n0 | Command |
|---|---|
| 600,064 | share of group 2 raised by two words |
| 699,904 | one of them moved to group 3 |
| 799,744 | the slowest service of group 3 under 3 Mb/s re-rated to 25 Mb/s |
| 899,584 | a 20 to 45 Mb/s service of group 0, which is at its limit, halved |
| 999,424 | a 50 Mb/s service of group 1 re-rated to 1.5 Mb/s |
| 1,099,264 | an 8 to 12 Mb/s service of group 2 raised by 10% |
| 1,398,784 | the 25 Mb/s service back to its first rate |
| 1,498,624 and 1,598,464 | the word moved back from group 3 to group 2 |

The cut version stops after the fourth re-rate and takes the 50 Mb/s service
to 34.368 Mb/s. Every command passes `Admission` two multiframes ahead of
n0, is posted for n0 and must be in force from n0 and not before. A re-rated
source moves to its new rate at the start of frame n0. In steady state a
random service gets a single bad bit in one of its written, unsent store words
with a probability of 0.02 per frame and two bad bits with 0.002. The word is
encoded and decoded with the library's SECDED, and a double error is posted
as a replace event for every frame that can pack the word. A single error
must leave the word's bytes unchanged and a double error must replace exactly
its 8 bytes. The fill, overflow, underflow and drop bars apply to every
service in steady state, except to a re-rated service during its allowance,
and the injected words are the only underflow allowed.

We allow a re-rated service 4/w of its new profile from n0 (29,296 frames at
50 Mb/s to 151,328 at 1.5 Mb/s). A re-rate keeps the positions and resets I,
so the source's offset is pulled in again from F = F_nom, which peaks below
3 bytes. The release delay D between the completion of a container and its
release (about 6 frames) is now spent at the new rate, so the sampled fill
steps by about `-(r_new - r_old) D` bytes. For zeta = 1 a phase step e0 in
the linear loop decays as `e0 (1 - w t) exp(-w t)`, which is below 0.06 e0
from 4/w on. This holds while the proportional term stays inside the clamp.
A large step at a low rate drives F to the clamp, which slews the phase by at
most `F_nom / 512` bytes per frame. The loop holds the integral while F is at
the clamp and the sample would push it further in (spec, Loop filter), so
the integral no longer winds up meanwhile. The 50 to 1.5 Mb/s re-rate of the
full case (a step of 71 bytes) is back in its band 73,881 frames after n0,
within its 151,328 (`runs/stats-cases.md`).

## Loop profiles

Per container the loop is a type-2 PI loop. With N = 120/F frames per
sample, a = N Kp 2^-36 and b = N Ki 2^-36, the phase error obeys
z^2 - (2 - a - b) z + (1 - a) = 0, so a = 2 zeta w and b = w^2 to first
order, where w is the natural frequency in radians per sample.

Each sample carries noise that no loop can remove. The release falls on a
frame, which spreads the fill by one frame's count (F/sqrt(12) rms), the
wait is counted in whole slots (0.107 F/sqrt(12)), and R_s moves in whole
bytes (1/sqrt(12)). The integral path turns this noise into wander of
F_nom + I>>>8, which is the frequency held in holdover. For zeta = 1 its rms
relative to the rate is

    sigma_f = w^1.5 * sigma_n / 240

which a direct simulation of the linear loop reproduces within 2%. We set w
per band so that sigma_f is 1 ppm rms at the worse edge of the band and
zeta = 1 at its centre. The proportional term then stays below a fifth of
the +-1953 ppm clamp for any error the quantization can produce (F + 2
bytes), the loop is linear, and a 100 ppm offset pulls in with a phase error
below 3 bytes. A first set sized to the clamp alone (w from 0.008 to 0.036)
settled within a few thousand frames but left 12 ppm rms in the held
frequency at 50 Mb/s, which is why the narrower loops were chosen.

The timeout is four container periods at the lowest rate of the band plus
64 frames, longer than three lost containers and any queueing delay.

| Profile | Rates, Mb/s | w at centre, per sample | zeta | Kp | Ki | Timeout, frames | 1/w, frames | Pull-in peak at 100 ppm, bytes |
|---|---|---|---|---|---|---|---|---|
| 0 | 1.50 to 2.33 | 7.58e-03 | 0.90 to 1.12 | 4053522 | 15364 | 1344 | 37832 | 0.6 |
| 1 | 2.33 to 3.60 | 7.18e-03 | 0.90 to 1.12 | 5955052 | 21392 | 890 | 25752 | 0.7 |
| 2 | 3.60 to 5.59 | 6.49e-03 | 0.90 to 1.12 | 8337170 | 27049 | 597 | 18394 | 0.8 |
| 3 | 5.59 to 8.66 | 5.51e-03 | 0.90 to 1.12 | 10973465 | 30230 | 408 | 13975 | 0.9 |
| 4 | 8.66 to 13.42 | 4.26e-03 | 0.90 to 1.12 | 13161994 | 28057 | 286 | 11651 | 1.2 |
| 5 | 13.42 to 20.81 | 3.23e-03 | 0.90 to 1.12 | 15479647 | 25035 | 208 | 9907 | 1.5 |
| 6 | 20.81 to 32.26 | 2.43e-03 | 0.90 to 1.12 | 18039487 | 21934 | 157 | 8501 | 2.0 |
| 7 | 32.26 to 50.00 | 1.82e-03 | 0.90 to 1.12 | 20938654 | 19064 | 124 | 7324 | 2.7 |

Band edges are geometric, 1.5 (50/1.5)^(p/8) Mb/s, and `default_profile()`
maps an F_nom to its band. Note that the proportional term is held between
samples for a time that follows the frame fraction of the release, which is
also what sets the sampled error, so at high rates the integral settles a
few ppm below the source (about -3 ppm at 50 Mb/s).

## Statistics driver

`fgotn_stats` drives the library with its own models of the sources, the
line framer and the timestamper.

- Each service is a byte clock at its nominal rate times (1 + offset). A
  container is complete when the count passes a multiple of 120, and
  timestamps start at a value chosen per case.
- The line framer sends ingress frames of 2 us of its own clock, which runs
  at its own offset against the reference, with slot j at word 2 + 16j.
  Complete containers are served first-come in the first free slot. The
  wait is the time from completion to the slot start in whole slot
  durations, sent saturated at 63. No burst limit is imposed. A case can
  mark ingress frames whose wait word fails its CRC and containers that
  arrive with a bad HEC, and it can hold a container back in the line
  framer for a number of slots.
- A container reaches the timestamper 240 ns after the end of its slot.
  Core frame m is [2m, 2m+2) us of the reference and the cycle counts 10 ns
  from its start.
- The timestamper applies `accept()` with the R_s that the read meets. The
  mapper visits index i at cycle 20 + i, so a container that arrives before
  that cycle sees R_s(m), one that arrives after sees R_s after the visit.
  The release frame is `release_frame()` of the arrival frame and cycle. A
  container whose wait word was lost is released at once without a sample,
  and a re-centering one takes WAIT_DEFAULT instead, because its release
  sets R_s. A second accepted container forces the pending release out at
  the next visit. Every sample is used in loop frame m+1.
- A service enters holdover after its profile's timeout or when the ingress
  lock is lost. A re-rate restarts the timeout with its new profile in core
  frame n0-1, where the timestamper's walk applies it. The holdover is taken in loop frame k+1 of the core frame k
  that decides it, and it cancels a pending normal release, whose W_s is set
  at the visit of frame k by a release without a sample.
- During a core reset and the store clear the timestamper drops every
  container, and at the reset every non-idle service goes back to acquiring
  without its pending releases.

Every service is added at frame 0, so its first container re-centers. The
checks use these definitions.

| Figure | Definition |
|---|---|
| overflow | containers dropped for f > 256, plus accepted containers whose end minus the read position exceeds 256 |
| underflow | bytes packed for a locked service in steady state that were not yet written (replacement at or after the TS of the newest re-center) |
| fill excursion | largest \|fill - S\| at sampled releases in steady state, with the counts beyond 16 and 32 bytes |
| frequency error | F, and F_nom + I>>>8, against the source's true byte rate, sampled every frame in steady state while locked (mean, rms and largest) |
| settle frame | the frame after the last release outside +-16 bytes, or the first release if there is none |
| steady state | from a fixed frame of the case, the same for every service, stated in the output |

A service is locked when the timestamper and the mapper both see it active.
