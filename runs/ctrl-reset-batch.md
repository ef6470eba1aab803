# Service commands across a ctrl reset

A ctrl reset from the board reset pin or from a loss of PLL A lock does not
wait for a command batch, unlike one from SOFT_RESET bit 4. On base it could
land while an entry was in flight: pushed toward core and loop, with its
result and shadow write not yet written. Core, loop or both could then hold
the command while the shadow did not, and the host read result 0 for it
(known issue 18). The host also had no way to see a cancel still owed after a
ctrl reset, because STATUS bit 14 reads 0 then (known issue 6).

## Fix

`command_processor` now keeps the entry in flight in flops without a reset,
like the `repair_*` state: its cancel entry, its n0 and its result index. The
record is set with the push (`entry_push`, the same term that writes both
FIFOs) and cleared at the edge where the entry's result write lands, which is
also the edge of its shadow, profile or share write. A reset in the cycle
after the write was registered therefore still finds the entry. The ctrl
reset is sampled through two flops (`rst_seen`), and while it is seen with a
record present the processor:

- loads the record into `repair_entry`, `repair_frame` and `repair_need = 11`,
  so the existing owed-cancel path sends the cancel to both sides once they
  are up and the frame copy is back,
- writes result 4 at the recorded index through a second term on the result
  memory's write port,
- sets `cut`, kept over the reset and cleared by the next accepted commit.

`host_interface` shows `repair_need != 0` as STATUS bit 15 and `cut` as bit
16. Both come from state that a ctrl reset keeps.

A late cancel (one that a side takes after the n0 of the cancelled command)
is now specified in `doc/spec.rst` (Service commands). The model takes a
command for one side (`Event::side`, a trailing `core` or `loop` in an
events file), and the top-level tracker posts each side's commands as that
side shows them, and a late cancel at the frame of the visit that takes it.

## Test that failed before

`tb/unit/host` has a new case: a batch of three adds, with the bench's ctrl
reset forced (as the pin would) one ctrl cycle after the second push, and
again in the cycle after its shadow write was registered. The frame tick is
held over the reset so that STATUS shows the owed cancel. On base (the RTL of
`base` with the new bench, `TB_ARGS=+split_only bash tb/unit/host/run.sh`):

```
FAIL at 768477 ns: ctrl reset one cycle after the push: results 1 0 0, want 1 4 0
FAIL at 776677 ns: ctrl reset one cycle after the push: STATUS 0x00000f03 after the reset, bits 16 and 15 wanted
FAIL at 816677 ns: ctrl reset one cycle after the push: 0 messages to core and 0 to loop after the reset, one delete for frame 0x3e00 to each
FAIL at 1042177 ns: ctrl reset before the shadow write lands: service 508 core a11000000 loop a11000000 host 000000000
44 passed, 10 failed
```

The last line is the fault itself: both sides hold the add and the host does
not. With the fix the same run has no failure in these cases, and the whole
bench passes:

```
make -C tb/unit/host
378 passed, 0 failed
```

In `+split_only` mode the bench's turnaround check (more than 100 accesses)
fails on base and on the fix alike, because that mode makes fewer accesses.

## Results

Commits: 59c2ccb (RTL and unit bench), e7f5eb0 (model, tracker, documents,
planted faults), both on `base` 7f9acf3.

| Check | Command | Result |
|---|---|---|
| host unit bench | `make -C tb/unit/host` | 378 passed, 0 failed |
| model unit tests | `make -C tests/model test` | 26952 passed, 0 failed (26019 on base) |
| lint | `make lint` | passes |
| model statistics, short | `make -C model stats-short` | 98 passed, 0 failed |
| planted faults | `python3 scripts/mutants.py verify` | every row matches exactly one line |
| top cases | `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>` | short 27/27, split 24/24, owed 24/24, resets 29/29, r2 25/25, admit 26/26, full 26/26 |

The top cases ran on e7f5eb0's tracker and model with the RTL of 59c2ccb.

Out of context, `tb/unit/host/ooc.sh` (the flow of `runs/ooc-host.md`,
ctrl_clk at 67.0 MHz, seeds 1 and 2), base against the fix:

| RTL | Seed | ctrl_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---:|---:|
| base 7f9acf3 | 1 | 88.61 MHz | 4397 | 2881 |
| base 7f9acf3 | 2 | 87.67 MHz | | |
| 59c2ccb | 1 | 87.31 MHz | 4495 | 2947 |
| 59c2ccb | 2 | 86.28 MHz | | |

```
cmd seed 1: Info: Max frequency for clock 'ctrl_clk': 87.31 MHz (PASS at 67.00 MHz)
cmd seed 2: Info: Max frequency for clock 'ctrl_clk': 86.28 MHz (PASS at 67.00 MHz)
```

Base reads 3 MHz higher than the README figures (85.3 and 83.3), which came
from an earlier RTL. The change costs about 1.3 MHz on both seeds, which is
within the spread between seeds.

Planted faults, `python3 scripts/mutants.py run M075 M076 M077 M078 M079
--workers 1` on e7f5eb0:

| Id | Fault | Check | Result |
|---|---|---|---|
| M075 | the record converts only when no entry is in flight | unit/host | caught (368 of 378) |
| M076 | the record is dropped in every cycle without a result write | unit/host | caught (369 of 378) |
| M077 | STATUS bits 15 and 16 swapped | unit/host | caught (376 of 378) |
| M078 | result 4 written one entry too far | unit/host | caught (`results 1 0 4, want 1 4 0`) |
| M079 | the loop side takes the core side's commands | model-test | caught |

```
mutants: 5 run, 5 caught, 0 wait for their check
```

## Not run or not covered

- No top-level case cuts a batch or produces a late cancel. A local trial of
  `split` with the loop held 1150 frames (past n0) landed its loop reset
  between two entries (STATUS bit 14 clear, no cancel), so it made no late
  cancel, and it was not repeated. The tracker's late-cancel path, its frame
  of application (loop read of service i at loop cycle i + 1, mapper sweep
  about three core cycles later) and its handling of a cut batch have
  therefore never run.
- The model's mixed state, in which the loop side has a command that the
  core side has not, follows the loop side's state and counts and the core
  side's positions. No RTL run compared it.
- The conversion samples the ctrl reset on ctrl_clk. It relies on the
  reset_sync root holding the reset for at least three ctrl edges, which it
  does, and a reset that asserts within the setup window of the push edge
  can still disagree between the FIFO write and the record, as it can for
  the existing `repair_*` state.
- The other top-level cases, `make -C tb/top planted`, the Icarus run of the
  host bench and the full statistics run were not run.

# Late cancel after a long loop reset

The top-level case `latecancel` holds the loop in reset past n0 of an add
that the loop has taken and the core has not, so the loop takes the cancel
late. On base it failed 5 of 25 classes in its second step (service 270,
n0 = 3584, loop released 568 frames past n0). The first step (service 260,
released 48 frames past n0) passed.

## Cause

The add was in force on the loop side only, from 3584 to the loop's late
cancel. The model let the loop side decide every field of the service, but
the specification gives three of them to the mapper back, which keeps its own
B and idle flag:

- the descriptor's B_cur and state and the share channel checksum (spec,
  Frame header word, and `desc_data` and `bsum` of the back in doc/units.rst),
- the code of a frame without counts (spec, Reset frames, loop row), which
  the back sends on its own while no counts arrive.

So the RTL was right to send code 1 with no byte for service 270 from frame
3584, with B_cur 0, state 0 and a group 2 checksum of 3.

The tracker had two faults of its own. The loop took its cancel between the
end of the reset and the first loop tick, while `loop_now_` still held the
frame of the reset, so the cancel was not seen as late and went to the model
for its message n0 (4096) instead of n_e (4152). The late cancel then found
no partner, because `match_sides` dropped the core side's cancel when its n0
differed from the loop's, even for a late one.

The 10 failures of class `releases` (services 10 and 140) were also the
tracker's. The back's event queue (32 entries, core domain) cannot hand an
event to the loop engine while the loop is in reset, so it holds the first
events of the reset and drops the rest at the push. When the reset ends, the
tracker steps the model through the frames of the reset at the first loop
tick and takes every posted release without an event as dropped by the
reset. The held events leave the queue after that, and the tracker found no
container for them. The loop engine drops these events for their age (the
rule of `ev_frame`), and no loop visit used one (`loopframes` passes), so the
RTL follows the specification.

## Fix

- Model: each service keeps a core side B and idle flag, set by the core
  side of add, delete and re-rate from frame n0. Frames without counts, the
  checksum, `base_core()` and `state_core()` use them. `base()` and `state()`
  stay the loop side's.
- Tracker: the descriptor is compared with `base_core()` and `state_core()`.
  A loop command taken before the first tick after a loop reset is held and
  posted at that tick, in force from n_e (late when n0 is earlier). A late
  loop cancel pairs with the core's cancel of the same command. A release
  traced after the model has taken it as dropped by a loop reset is matched
  to it, and its kind is still checked.
- Model tests: a loop reset over n0 with the add on one side only, in both
  directions.

## Results

Commits on `base` f94a027: 3da6880 (model and tracker pairing), 882a1db
(tracker releases), 2345c32 (model tests and README).

| Class of `latecancel` | base | 882a1db |
|---|---|---|
| streams | 512 of 32320 failed | 0 of 33344 |
| descriptors | 2 of 14709 failed | 0 of 14709 |
| shares | 128 of 9806 failed | 0 of 9806 |
| commands | 1 of 29 failed | 0 of 29 |
| releases | 10 of 637 failed | 0 of 637 |
| all classes | 20 passed, 5 failed | 25 passed, 0 failed |

```
FAIL streams: frame 3584 service 270: RTL code 1 count 0, model code 0 count 0, first byte difference at 0 (RTL 0x00, model 0x00)
FAIL descriptors: frame 3854 descriptor of service 270: B_cur 0, model B 1
FAIL releases: service 140 released in core frame 3299 with no container posted for it
FAIL commands: 0 core side and 1 loop side commands have no partner
```

After the fix the loop's cancel is seen as late:

```
note: loop took op 1 service 270 for frame 4096 in loop frame 4149 cycle 0, late, in force from frame 4152
case latecancel: 5000 frames in 59.2 s, 4903 egress frames compared from frame 88
25 passed, 0 failed
```

The top cases ran with `make -C tb/top build JOBS=2` and
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>` on the
tracker and model of 882a1db (2345c32 changes only the model tests and the
README).

| Check | Result |
|---|---|
| latecancel | 25 passed, 0 failed |
| split | 24 passed, 0 failed |
| owed | 24 passed, 0 failed |
| batchreset | 28 passed, 0 failed |
| short | 27 passed, 0 failed |
| resets | 31 passed, 0 failed |
| full | 27 passed, 0 failed |
| `make -C tests/model test` | 26954 passed, 0 failed |
| `make -C model stats-short` | 98 passed, 0 failed |
| `python3 scripts/mutants.py verify` | every row matches exactly one line |

The two new model tests fail on a model whose frames without counts follow
the loop side (`26952 passed, 2 failed`, for example `512 code 0 bytes 2 B 0
idle` where no record is wanted). The tracker's fixes were seen to fail on
base, with the lines above. The kind check of a release sent after a loop
reset was seen to fail with the expected kind inverted (10 failures, one of
them a re-center):

```
FAIL releases: service 10 TS 0x7A350210: re-centering release of a container that was re-center, sent after a loop reset
24 passed, 1 failed
```

## Not run or not covered

- The cases r6, r8, c4, admit, move, readd, d1, accept, secded, clocks,
  epochs and heldhold, `make -C tb/top planted`, the mutant runs and the full
  statistics run were not run. No RTL changed, so lint and out-of-context
  timing do not apply.
- A frame with counts in which the two sides disagree (the loop has a
  command the core has not, or the reverse) still follows the loop side's
  state and counts, and no RTL run compares it. `latecancel` gives frames
  without counts only, because the loop takes its cancel at its first visit
  after the reset.
- A loop command taken before the first tick after a loop reset is assumed
  to be read by that first visit (loop frame n_e - 3). Only cancels taken in
  that window ran.
- The loop engine judges a held event's age modulo 2^16 frames, so an event
  held in the back's queue through a loop reset of 65536 k frames (about
  131 ms) plus 0 to 2 would be taken as fresh. The tracker's frame
  extension has the same limit. No case holds the loop that long.
