# Unit tests of the change announcement for commands that change nothing

A cancel sent while the cancelled command is still pending takes that
command's place on every side that holds it. For a delete or a re-rate the
cancel is a re-rate to the F_nom and profile in force, and for a share it is
the share in force. On 0a36b6c the mapper back held such a cancel as a
pending command of its own and announced it in the descriptor (bit 12 set,
B_next = B_cur), and the mapper back and the egress framer did the same with
a share command for the share in force. The mend on rtl-mends (5b5d871)
announces a command only when it changes B or the state, and leaves no share
change pending when the share is the one in force. These tests show the
fault at the unit level and pass with the mend.

## What the tests drive

The mapper unit test `cancel_quiet` runs 30 services at B = 1 + i % 12 and
sends these commands for n0 = 1536 in frames 1030 and 1031:

| Service | B in force | Commands | Descriptor before n0 | From n0 |
|---|---|---|---|---|
| 12, 24 | 1 | delete, then its cancel | not pending, B_next = B_cur = 1 | B 1 kept |
| 13 | 2 | re-rate to 7, then its cancel | not pending, B_next = B_cur = 2 | B 2 kept |
| 17 | 6 | re-rate to 1, then its cancel | not pending, B_next = B_cur = 6 | B 6 kept |
| 14 | 3 | re-rate inside B 3, nothing pending | not pending, B_next = B_cur = 3 | B 3 kept |
| 15 | 4 | delete | pending, B_next 0 | idle, 0x0000 |
| 16 | 5 | re-rate to 9 | pending, B_next 9 | B 9 |

Every service must read as not idle, except service 15 from n0. The unit
carries the descriptor of service i in frames with n & 127 = i, so every
service is checked in each of those frames up to frame 1700, four
times before n0 and twice after it. The test fails if it saw a service any
other number of times. Register 0x002 ({share_pend, share_next, share_cur})
is read after a share command for the share in force (33 words), after a
change to 40 words, after its cancel and after n0. The bench's own
descriptor reference now leaves a re-rate to the B in force unannounced.

In `tb_egress` group 0 is sent the share in force and group 2 a change to
25 words followed 12 frames later by its cancel, all for frame 300, while
group 3's change to 30 words for frame 700 stays pending. The share channel
of every frame of these groups, from two frames after the command up to
frame 309, is compared, a frame missing from the log counts as wrong, and
FR_PENDING must read 0x8. The share model of the bench takes a command for
the share in force as no change pending.

## Runs

Before is b52d704 (the tests on 0a36b6c), after is 926a0ed (b52d704 with
rtl-mends merged). The mapper bench was run with
`make -C tb/unit/justification_mapper JOBS=2` (on b52d704 with its own BUILD
folder) and the binary with the argument `cancel_quiet`. On b52d704
tb_egress was built and run alone with the Verilator command and arguments
of `tb/unit/lvds/run.sh`, and on 926a0ed with `JOBS=2 make -C tb/unit/lvds`.

Before:

```
cancel_quiet.quiet_before_n0: frame 1036 service 12 desc 1421 (change pending 1, state 1, B_next 1, B_cur 1), not announced with B 1
cancel_quiet.quiet_share: share command for the share in force: 0x002 reads 12121, 02121 expected
cancel_quiet.quiet_share: share change followed by its cancel: 0x002 reads 12121, 02121 expected
cancel_quiet.quiet_before_n0       FAIL (28 compared, 20 failed)
327 passed, 3 failed

FAIL: after a share command for the share in force and a cancel only group 3 is pending (0xd)
FAIL: share in force sent again: group 0 channel without the pending flag and with 33 words in frames 198 to 309 (25 of 28 wrong)
FAIL: share change cancelled with the same n0: group 2 channel without the pending flag and with 33 words in frames 212 to 309 (22 of 24 wrong)
tb_egress: 116 passed, 7 failed
```

After:

```
cancel_quiet.quiet_after_n0        PASS (14 compared, 0 failed)
cancel_quiet.quiet_before_n0       PASS (28 compared, 0 failed)
cancel_quiet.quiet_frames          PASS (7 compared, 0 failed)
cancel_quiet.quiet_share           PASS (4 compared, 0 failed)
330 passed, 0 failed

pass: share in force sent again: group 0 channel without the pending flag and with 33 words in frames 198 to 309 (0 of 28 wrong)
pass: share change cancelled with the same n0: group 2 channel without the pending flag and with 33 words in frames 212 to 309 (0 of 24 wrong)
pass: group 3 change to 30 words still announced in frames 198 to 309 (0 of 28 wrong)
tb_egress: 123 passed, 0 failed
```

| Run | b52d704 | 926a0ed |
|---|---|---|
| mapper bench | 327 of 330, cancel_quiet fails descriptors, quiet_before_n0 (20 of 28), quiet_share (2 of 4) | 330 of 330 |
| tb_egress | 116 of 123 | 123 of 123 |
| `make -C tb/unit/lvds` | | 4,583 passed, 0 failed |
| `make lint`, `make -C tb/unit/justification_mapper lint` | | pass |

On b52d704 the controls (services 15 and 16, group 3) pass, and so do the
descriptors after n0, because the cancel still puts the configuration in
force at n0. The other four tb_egress failures follow from the 47 frames
that no longer match the share model.

The checks were also seen to fail on bad input, in a scratch copy of
926a0ed. Without the cancel of service 12 and with the run ended at frame
1600, quiet_before_n0 (4 of 28), quiet_after_n0 (frame 1548 reads 0x0000)
and quiet_frames (7 of 7, one descriptor after n0) fail. With group 0
frames left out of the channel log, the group 0 check of tb_egress fails
(28 of 28 wrong).

## Not run or not checked

No top-level case was run, since only unit testbenches changed. At the
unit level a descriptor is seen once in 128 frames, not in every frame. A
cancel taken after n0 and a cancel that reaches only one side are not
driven here. The loop side register 0x001 of `mapper_front` still shows a
share change pending after a share command for the share in force. It
selects the same share, so the counts do not change, and it is not checked.
