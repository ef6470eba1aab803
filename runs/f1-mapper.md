# Repeated command dropped by the mapper back

The mapper back kept a per-row sequence bit next to its command table, wrote
its inverse into `cmd_mem` at every capture and toggled it. A command is
pending while the sequence bit in `cmd_mem` differs from the done bit of the
service's position word. When the core took a command and a core reset then
lost its acknowledge, the processor sent the command again once the core was
up, and the second capture toggled the bit back. The mapper back then held
no pending command, while the timestamper and the loop engine, which set
their bit to the inverse of their done bit, kept it. From n0 the descriptor,
the JC code and the payload of the resent service were those of an idle
service on the egress bus.

## Fix

The capture is registered (`cmd_in`) and writes the inverse of the service's
done bit. The done bits are kept once more in `done_rows`, rows of eight
written by the sweep commit together with the position word, so both copies
change under the same enable. `seq_rows` is gone. A capture of a service
between its command read in stage P0 and its commit leaves the done bit
unchanged (`v0_touch` to `v4_touch`; the capture of the commit cycle is
compared a cycle ahead on the port). A command captured while the visit
applies the previous one therefore stays pending for the next visit, as it
did with the toggle and as it does in the loop engine.

The toggle also made a cancel of a held add vanish. With the cancel now
taking the add's place, the pending delete of an idle service was announced
(pending 1, B_next 0), and owed and batchreset failed on it. A delete of an
idle service can only be such a cancel, so the mapper back no longer
announces it. The timestamper and the loop engine already set their bit
from the done bit, and `mapper_front` and the share path only set a pending
flag, so no other unit was changed. `mapper_fetch` and `service_counters`
take no commands.

## Tests

The top-level case resend commits 80 adds and writes SOFT_RESET bit 1 170 ns
and, in a second batch, 2,430 ns after the commit write ends, holding it
20 us. The processor sends an entry every 280 ns, and a scan on d56c357
found the lost acknowledge only 170 to 190 ns after the commit write and at
the same phase later. The case fails unless the core takes an entry twice.
On d56c357 (`build/before/tb_top +verilator+rand+reset+2 --case resend`):

```
note: core reset written 0.170 us after the commit write ended in frame 2097 (position 49), asserted 1.417 us after the write, 24 core takes before the write
note: batch ended in frame 2218, CMD_COUNT 0x00000050, STATUS 0x00001FF7
note: services the core took twice: 49
FAIL descriptors: frame 2609 descriptor of service 49: pending 0 B_next 0, change to B 1 is due at frame 3072
FAIL streams: frame 3072 service 49: RTL code 1 count 0, model code 1 count 1, first byte difference at 0 (RTL 0x00, model 0xFF)
FAIL tables: service 297: the host has it in use, the timestamper state 1, the loop engine state 3, the descriptor state 0
21 passed, 6 failed
```

The mapper unit test resend sends an add again after a core reset, a
re-rate twice, cancels a pending add, and captures nine deletes in the sweep
at every cycle from the one before the visit reads the command to the one
after its commit. On d56c357 it fails in 10 classes
(`resend.counts: frame 1030 service 40 code/count 1/0 expected 1/4`). With
the touch left out, with only the P0 term or only the commit term removed,
and with the announcement rule left out, it fails as well:

| Plant in mapper_back | First failure of the unit test resend |
|---|---|
| `v4_flip = v4_cmd_due` | `resend.counts: frame 1041 service 61 code/count 1/3 expected 1/0` |
| `v0_touch <= 1'b0` | `resend.counts: frame 1041 service 61 code/count 1/3 expected 1/0` |
| no port term in `v4_touch` | `resend.counts: frame 1041 service 67 code/count 1/3 expected 1/0` |
| delete of an idle service announced | `resend.descriptors: frame 1018 service 122 desc 1000 expected 0000` |

## Results

| Run | d56c357 | 3218617 |
|---|---|---|
| top case resend | 21 of 27, streams, descriptors, shares, acceptance, releases, tables fail | 27 of 27 |
| mapper unit bench | 302 of 312, resend fails | 312 of 312 |
| top cases owed, batchreset | 24 of 24, 28 of 28 | 24 of 24, 28 of 28 |
| top cases admit, move, readd | | 26 of 26, 27 of 27, 25 of 25 |
| top cases latecancel, split, resets | | 25 of 25, 24 of 24, 31 of 31 |
| `make -C tb/top ci`, `fourstate`, `make lint` | | pass |

Out of context, seed 1 (`SEED=1 sh tb/unit/justification_mapper/ooc.sh`):

| Netlist | loop_clk, MHz | core_clk, MHz | LUT4 | FF | RAMW |
|---|---|---|---|---|---|
| d56c357 | 127.49 | 141.62 | 10,390 | 4,986 | 418 |
| 3218617 | 126.89 | 150.65 | 10,458 | 5,026 | 420 |

The core_clk path of both runs is the fetch chain, not the command logic.

## Not run or not checked

The other top-level cases, the planted faults, coverage, the netlist smoke
run and a second OOC seed were not run. The whole design was not placed.
The case resend depends on the entry timing of the command processor, so a
change there can move the lost-acknowledge window, and the case then fails
on its own check. A cancel of a held re-rate or delete is a re-rate to the
values in force. It now takes the command's place and is announced with
B_next equal to B_cur, where the toggle removed it. No case covers it.
