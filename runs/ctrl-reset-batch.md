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
