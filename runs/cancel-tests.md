# Cancelled batch entries in the announcements

A cancel restores the configuration in force, so the multiframe after the
one that took it must not announce a change. On the RTL of 0a36b6c it did.
A delete or a re-rate cancelled by a loop reset held over its batch was
announced with bit 12 set and B_next equal to B_cur (0x1C21 for an
acquiring service with B = 1), and a cancelled share set bit 15 of its
group's share channel with the share in force as the next share. A
re-rate to the B in force was announced in the same way.

The "before" runs use the RTL of 0a36b6c with the testbench of 14156c2.
The "after" runs use 72f8e79, the merge of the RTL mend (5b5d871,
2401130) into 14156c2. Every case ran with `make -C tb/top <case> JOBS=2`.

## What the case drives

The case cancelnote has 48 services of 4 Mb/s (B = 1), 464 to 511, with
no traffic, so they stay acquiring. Its step loopcancel commits a batch at
position 8 to 90 of multiframe M and puts the loop into reset while one
entry is in flight. It holds the loop past the resend deadline and
releases it at position 509, so the entry in flight reads result 4 with
STATUS bits 14 and 15 and is cancelled on both sides, and the later
entries read 4. The five batches are:

| Batch | Loop reset | Entry in flight | Loop had it |
|---|---|---|---|
| 20 re-rates to 8 Mb/s and 20 deletes | SOFT_RESET bit 2 written 1 us after the commit write | 32, re-rate of 496 | yes, 2 ns before the reset |
| delete, re-rate to the B in force, re-rate, delete, re-rate | as the core takes entry 2 | 2, re-rate of 504 | traced within 1 ns of the reset |
| delete, re-rates, add, share, delete, re-rate | 20 ns after the loop took entry 3 | 3, add of 400 | yes |
| add, delete, re-rate, share, add, delete | as the core takes entry 3 | 3, share of group 3 to 30 words | no |
| re-rate, delete, add | 20 ns after the loop took entry 1 | 1, delete of 510 | yes |

After each batch the step requires that all 512 headers of M+1 were
compared, and that the cancelled service's descriptor in M+1 has bit 12
clear and B_next = B_cur = the B in force, or, for the share, that all 128
share channels of group 3 in M+1 have bit 15 clear and the share in force.
The descriptor and share checks of the tracker now expect a re-rate to the
B in force and a share command for the share in force unannounced, as they
did a cancel.

The first runs also showed four faults of the tracker, which the commit
b0a83ad describes. The cancel of a re-rate was taken for a resend, a
refused share of one batch took the share of a later one, the profile of a
cancel was compared with a mirror that lags without traffic, and a
cancelled share that the loop never took was paired with the loop's
cancel. With those mended, streams, commands and model pass on both RTLs.

## Results

Before the mend the case fails on the announcements alone:

```
FAIL descriptors: frame 3568 descriptor of service 496: pending 1 B_next 1 with no change due
FAIL cancelnote: frame 4600 descriptor 0x1C21 of service 504 after the cancel of op 2: pending 1 B_cur 1 B_next 1 state 3, B 1 in force and none pending expected
FAIL descriptors: frame 4603 descriptor of service 507: pending 1 B_next 1 with no change due
FAIL shares: frame 7171 share channel of group 3: pending 1 words 33, model share 33
FAIL cancelnote: frame 7171 share channel 0xAC21 of group 3 after the cancel of a share of 30 words: pending 1 words 33, share 33 in force and none pending expected
FAIL descriptors: frame 8702 descriptor of service 510: pending 1 B_next 1 with no change due
```

After the mend the same frames read:

```
note: frame 3568 descriptor 0x0C21 of service 496, B 1 in force
note: frame 4600 descriptor 0x0C21 of service 504, B 1 in force
note: frame 6032 descriptor 0x0000 of service 400, B 0 in force
note: frame 7171 share channel 0x2C21 of group 3, share in force 33
note: frame 8702 descriptor 0x0C21 of service 510, B 1 in force
```

| Run | Before (0a36b6c RTL) | After (72f8e79) |
|---|---|---|
| cancelnote | 17 passed, 3 failed (descriptors 5, shares 128, cancelnote 131 of 223) | 20 passed, 0 failed |
| cancelnote, plant unseen | cancelnote: "511 of the 512 headers of frames 3072 to 3583 were compared", "frame 3568 of the cancelled op 2 service 496 was not compared" | cancelnote: the same two lines, 19 passed, 1 failed |
| resend | | 27 passed, 0 failed |
| latecancel | | 25 passed, 0 failed |
| batchreset | 28 passed, 0 failed | 26 passed, 2 failed (streams, shares) |
| admit | | 26 passed, 0 failed |
| accept | | 28 passed, 0 failed |
| owed | | 24 passed, 0 failed |
| short | | 27 passed, 0 failed |
| `make lint` | | passed |

batchreset fails after the mend in the first frame after the store clear
that follows its second board reset. The RTL sends frame 5735 valid and
the model has it not valid:

```
FAIL shares: frame 5735 share channel checksum 0, the base counts in force of group 3 add up to 2
FAIL streams: egress frame 5735 is valid, the model has it not valid
FAIL streams: frame 5735 service 10: RTL code 1 count 6, model code 1 count 0, first byte difference at 0 (RTL 0x00, model 0x00)
FAIL shares: frame 5735 share channel checksum of group 3 is 0, the model 2
```

The same testbench passed batchreset on the RTL of 0a36b6c, so the change
comes with the mend. The loop reset of that board reset now lands at loop
cycle 44 of frame 5652 instead of 43. No run separated which change of
5b5d871 causes it.

## Not run or not checked

- `make -C tb/top planted` was not run. The plant unseen ran by hand
  (`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case cancelnote --plant
  unseen`).
- The other cases of the release list were not run.
- No case cancels a re-rate or a share after n0 (a late cancel), or with
  traffic.
- A cancelled delete or re-rate that the loop never took was not reached.
  In the core mode the loop took the re-rate of 504 in the instant of the
  reset, and only the share was missed by the loop.
- The tracker takes a cancel of a re-rate whose requested F_nom equals the
  F_nom in force for a resend. No case sends such a re-rate.
