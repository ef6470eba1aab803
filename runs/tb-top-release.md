# Top-level testbench for release 1.0

We added three cases to `tb/top` and extended two checks, all written from
`doc/spec.rst`, `doc/interface.rst` and the release's register decisions
(STATUS bits 15 and 16, the fetch backlog registers of the mapper core side).
The RTL is that of base (7f9acf3) throughout, so the cases of new behaviour
fail where that behaviour is not in the RTL yet. Those failures stay listed
below as misses until the RTL lands.

## What the bench does now

| Case or check | Stimulus | What is checked |
|---|---|---|
| batchreset | a batch of two re-rates and 40 adds; the board reset pin pulsed for 1 us, first 10 ns after the core took an entry (in flight), then in a second batch 10 ns after a result was seen (between two entries) | results (admitted before the cut, 4 for the entry in flight, 0 after), STATUS bit 16 and bit 15 as ctrl comes up, bit 15 clearing, CMD_STATUS not busy, both tables and the descriptors of every service of the batch and of every other running service a multiframe after n0, streams against the model |
| latecancel | an add taken by the loop, the loop reset 20 ns later and held past position 500 and past n0, released 40 frames after n0, then for a second add 560 frames after n0 (the next multiframe) | result 4, STATUS bits 14 and 15, bit 15 still set past n0, bit 15 clear after the release, tables a multiframe after the release, streams against the model through the tracker |
| clockoff | the ingress clock at the pin 2% fast, then 2% slow, for three monitor windows each | CLOCK_RX count within 2 cycles of 6144 x (1 + offset), outside 6083 to 6205, bit 31 clear, STATUS bits 2 and 4 clear, IRQ_STATUS bit 0 and IRQ_N; back in range: count in range with bit 31, STATUS bits 2 and 4 set, IRQ bit 0 kept until the host clears it |
| backlog (full, r2) | end of the run | mapper core side 0x011 and 0x012 of every group read 0 |
| counters | every counter read | a per-service count may lie below the traced count by the events traced in the one to two core frames before each core reset (counter ids 0 to 4 and 6) |

The board reset resets every domain, so the tracker sees core, loop and tx
resets in one step and the ingress outage is declared as for an rx reset.
The result writes reach the harness through a DPI call from `tb_top.sv`
(`u_host.u_commands.result_we`), and the in-flight pulse follows the core's
command trace, so neither needs a new port of `tb_top`. The counter read
takes up to four services with events near a core reset, so that the
allowance is exercised. `resets` now reads the counters after its tx reset
(`at 5300 counters`).

The ingress clock is moved by an offset added to the bench's ppm profile,
which sets the half period of rx_clk at each edge. The line framer follows
the same bit clock, so no bit is lost. rx is held in reset while the count is
out of range, and the tracker takes that time as an outage.

## Results on 050d91d

`make -C tb/top build JOBS=2`, then from the copy root
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, two at a
time. The RTL is base (7f9acf3).

| Case | Classes | Wall time | Case | Classes | Wall time |
|---|---|---:|---|---|---:|
| short | 27 of 27 | 71 s | accept | 28 of 28 | 74 s |
| full | 27 of 27 | 525 s | secded | 25 of 25 | 55 s |
| r2 | 26 of 26 | 196 s | clocks | 28 of 28 | 38 s |
| r6 | 25 of 25 | 49 s | epochs | 25 of 25 | 39 s |
| r8 | 26 of 26 | 30 s | held | 29 of 29 | 63 s |
| resets | 31 of 31 | 62 s | heldhold | 30 of 30 | 47 s |
| c4 | 28 of 28 | 30 s | split | 24 of 24 | 186 s |
| admit | 26 of 26 | 42 s | owed | 24 of 24 | 34 s |
| move | 27 of 27 | 160 s | batchreset | 23 of 28 | 101 s |
| readd | 25 of 25 | 67 s | latecancel | 22 of 25 | 55 s |
| d1 | 25 of 25 | 49 s | clockoff | 27 of 27 | 27 s |

Every existing case passes. full and r2 have one class more than before
(backlog), resets two (counters and secded, from its new counter read).
full carried 512 services at 4.0000 Gb/s over 28,801 frames. Every group
read 0 fetch backlogs and a clear flag in full and in r2
(`note: group 0 fetch backlogs 0, flag 0`, and the same for groups 1 to 3).
On base the mapper does not decode 0x011 and 0x012 yet, and unlisted offsets
read 0, so these passes say nothing about the RTL until the registers land.

The clock case measured the real rx_sclk:

```
note: ingress clock +20020 ppm: CLOCK_RX 0x0000187B (6267 cycles, 6267.0 expected), STATUS 0x00001EE3, IRQ_STATUS 0x01
note: ingress clock back in range: CLOCK_RX 0x800017EE, STATUS 0x00001FF7, IRQ_STATUS 0x01
note: ingress clock -19980 ppm: CLOCK_RX 0x00001786 (6022 cycles, 6021.2 expected), STATUS 0x00001EE3, IRQ_STATUS 0x01
note: ingress clock back in range: CLOCK_RX 0x80001800, STATUS 0x00001FF7, IRQ_STATUS 0x01
```

The offset is 20,000 ppm on top of the case's ingress offset of 20 ppm.
Only the ingress clock can be moved at a pin of the bench. core, loop and
tx_sclk come from the PLLs and follow the reference, so they are still shown
off frequency by the forced counts of the clocks case, or all together by
moving the reference.

`make -C tb/top planted JOBS=2` on 050d91d caught 44 of 44 plants in
1,291 s. The `count` plant now prints the slack with its bounds:

```
planted count: caught, FAIL counters: service 3 accepted counter reads 57 status 0, the traces give 1057 to 1059, of which 0 may have been queued at a core reset
planted owed: caught, FAIL tables: the loop never took the add of service 260 and was not reset
```

## Misses on base

batchreset fails five classes, all from the entry in flight (service 222,
entry 24 of 42) and the two new STATUS bits:

```
note: board reset in flight at entry 24 of 42 (service 222), 0.19 us after the commit write ended, in frame 2622
note: STATUS 0x00000403 and CMD_STATUS 0x00000000 as ctrl came up after the board reset
FAIL cutbatch: board reset in flight: STATUS 0x00000403 right after the reset, bit 16 1 and bit 15 1 expected
FAIL cutbatch: board reset in flight at entry 24: entry 24 (op 0 service 222) reads result 0, 4 expected
FAIL commands: command op 0 service 222 reached the core although the port did not admit it, and was not cancelled
FAIL streams: frame 3585 service 222: RTL code 0 count 0, model code 1 count 1, first byte difference at 0 (RTL 0x00, model 0xFF)
FAIL tables: service 222: the host has it idle, the timestamper state 1, the loop engine state 0, the descriptor state 1
```

The core took the add and keeps it, the loop did not, and the host reads
result 0, which is the fault of README known issue 18. `streams` (2,884 of
165,988) and `acceptance` (25) fail for service 222 alone. The variant
between two entries passes every check (entries 0 to 24 admitted, 25 to 40
read 0, bits 15 and 16 clear, 66 of 66 services agree in every table), and
so does every other service of the in-flight variant (43 of 44).

latecancel fails three classes:

```
FAIL latecancel: add of service 260: STATUS 0x00005BF7 after the batch with the cancel owed to the loop; bit 15 expected
FAIL latecancel: STATUS 0x00005BF7 in frame 2092, 44 frames past n0 with the loop still in reset; bit 15 expected
FAIL commands: 0 core side and 1 loop side commands have no partner
FAIL releases: service 10 released in core frame 3875 with no container posted for it
```

STATUS bit 15 is not in the RTL yet. The first add, released 48 frames after
n0, gets its late cancel with n0 itself and passes the tracker. The second,
released 568 frames after n0, gets its cancel with the first frame of the
multiframe of its release (n0 + 512), which the
tracker cannot pair with the core side's cancel before it follows the
late-cancel rule. The `releases` class fails ten times for services 10 and
140 during that loop reset of about 1,430 frames, in which both services
overflow and re-center repeatedly (66 overflow drops, 22 overflow
re-centers). We did not find whether the RTL or the tracker's pairing of
releases with posts is at fault; the split case holds the loop for 500
frames only.

## Announcements lost in a store clear

In a first version of batchreset the board reset landed in frame 1622, in
the multiframe that announces the adds of the configuration batch (n0 2048).
The frames of the store clear after the reset are flagged not valid and
carry the descriptor 0x8000, so the announcement of service 140 in frame
1676 was never sent, and the bench's decoder kept B = 0 for it from frame
2048, while the RTL used B = 8 (the first line is from a temporary print in
the decoder, not committed):

```
debug: frame 1676 descriptor 0x8000 crc 1
FAIL streams: frame 2048 service 140 has code 0 with B = 0
FAIL descriptors: frame 2188 descriptor of service 140 gives B_cur 8, 0 is in force
```

Every service after 140 in group 1 was then parsed at the wrong offset. A
receiver at the far end would lose the same announcement. The case now
starts its cut batch after n0 of the first batch, and the loss stays open
(no case covers a core reset in an announcement multiframe).

## Counter slack

The allowance was exercised in heldhold, whose core reset meets 96 services
at 750 Mb/s per group (`note: counter reads allowed 4 events queued at core
resets, 0 were missing`), and in batchreset (1 event allowed, 0 missing). The
core reset of resets met no event of the services read. No read has yet come
out below the traced count, so the RTL has not been seen to drop a queued
event, and the allowance is shown only by the plant below.

## Checks seen failing on a bad input

Each new check has a plant of the bench's `--plant` mechanism. They are not
in the `planted` target, because the classes `cutbatch` and `latecancel` fail
on the clean run until the RTL lands. Each was run once:

| Plant | Case | What it does | First line printed |
|---|---|---|---|
| cutbatch | batchreset | STATUS bit 16 expected set after the reset between two entries | `board reset between entries: STATUS 0x00000403 right after the reset, bit 16 1 and bit 15 0 expected` |
| latecancel | latecancel | result 1 expected for the add whose loop was reset | `add of service 260 with the loop in reset: batch ended, result 4, STATUS 0x00005BF7; result 1 and bit 14 expected` |
| clockoff | clockoff | the expected count taken 1% high | `ingress clock +20020 ppm: CLOCK_RX 0x0000187B, 6267 cycles against 6329.7, bit 31 clear and a count outside 6083 to 6205 expected` |
| backlog | r2 | 1 expected in group 0 | `group 0 fetch backlog count reads 0 and flag 0 (statuses 0 and 0), 1 expected` |
| queued | heldhold | the traced counts of the first service with slack taken higher by its slack plus one | `service 21 accepted counter reads 127 status 0, the traces give 128 to 130, of which 1 may have been queued at a core reset` |

Command: `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case> --plant <plant>`
on 050d91d. Each line is absent from the clean run of its case. The bit 15
and bit 16 checks of the in-flight variant and of latecancel fail on the
clean run already, which is itself their failure on a bad input (the RTL of
base has neither bit).


## Not done

- The lost-wait-word rule is still applied only after a core hold. The rule
  lives in `tb/top/tracker.cpp`, which this change does not touch.
- The backlog registers, STATUS bits 15 and 16 and the late-cancel rule of
  the tracker were not in this tree, so their checks were run against base
  only.
- `make -C tb/top fourstate` and the netlist bench, which shares the harness
  and has its own `tb_top.sv`, were not run.
