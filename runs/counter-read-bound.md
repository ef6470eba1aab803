# Counter read bound under a run of events

A counter read takes the next pipeline slot of each input it uses, and the
event it displaces waits in the input's 32-entry queue until a cycle without
an event. With an event on the input in every cycle the queue never drains,
so it is full after 31 reads, and the 32nd read and every later one wait
until the run ends. We looked for a way to give the read a slot or a RAM
port of its own and found none within the unit's memories, so the
specification now gives the bound that the design holds and derives why the
converter stays inside the 6-cycle case.

The base is 7f9acf3 (tag `base`). The steps are 248147a (read mask),
9747961 (mask formed at the select edge, planted faults) and the commit of
this record with the documents. The figures after the change are on 9747961
unless a row says otherwise.

## Worst case before the change

The pattern is an event on one input in every cycle, at counters that never
repeat within the queue (the addresses step through the input's 896
counters), and reads of that input's group issued back to back, each a
select write, status reads every second cycle and a data read, about 8
cycles apart. The first 31 reads complete 6 cycles after their select. From
the 32nd on the status stays 1 for as long as the run lasts, because a
displaced event can only leave the queue in a cycle without an event. On
base a run on a mapper input (4) delayed reads of every id in the same way,
because each read also took a slot of the mapper input although that input
holds only replaced bytes.

The bench that shows this is a throw-away harness in `build/` and is not
committed (the unit test of the worst case is written in
`tb/unit/counters`). It drives the run, issues 40 reads, polls the status
for up to 4,000 cycles and then checks every counter against its own sum:

```
base, run on input 0, random ids:
read 31: status 0 only at the request 3998 cycles after the select
input 0, 40 reads in an unbroken run of 36348 cycles: 9 late, worst status-0 request 3998 cycles after the select; 0 counters wrong
base, run on input 4, random ids:
input 4, 40 reads in an unbroken run of 36348 cycles: 9 late, worst status-0 request 3998 cycles after the select; 0 counters wrong
```

Read 31 counts from 0, so it is the 32nd read. No counter was wrong in
any run, so no event is lost while a read waits.

## Why no read port is free

Every entry of an input's pipeline reads its count on one port of the
counter RAM and writes it back two cycles later on the other. A timestamper
input has two DP16KD in 1024 x 18 true dual port, side by side in width, and
a mapper input one DP16KD in 512 x 36 pseudo dual port. With an event in
every cycle both ports of every block are busy in every cycle. A read slot
or a port of the read's own therefore means a second copy of the counters
(at least 12 more DP16KD, and the task allows none), and without one the
displaced event can only be retired in an idle cycle. Any finite queue fills
in a long enough run, so no constant bound holds for an input that carries
an event in every cycle for ever. `runs/ooc-host.md` reached the same port
count when it looked for a smaller memory layout.

## Change

- `rtl/service_counters.sv`: a read takes a slot of the mapper input only
  for replaced bytes (id 5), because a mapper input counts no other id. A
  run of mapper events no longer delays reads of the other six ids, and
  those reads no longer displace mapper events. `read_none` is gone, since
  a mapper input now loads its partial only for reads that use it.
- `doc/spec.rst` (Clock monitors and counters): the bound is 6 core cycles
  from the later of the select write and the first cycle without an event
  on each full input of the read. The text derives why the queue never fills
  in the converter: select writes are at least 150 core cycles apart, a
  mapper input carries at most the 128 visits of a sweep in a row, and a
  timestamper input at most 764 events in the 4,500 cycles that 31 reads
  need.
- `doc/interface.rst`: the counter register paragraph points to that
  derivation, the collision paragraph and the row of "host read and events
  of the same service" say that the read goes ahead of every queued event,
  one per earlier read in the same run, and which inputs a read uses.
- `tests/mutants/table.csv`: M080 to M082 on the new read mask and the
  partial load.

The first form of the mask, a continuous assignment from `reg_wdata`,
passed the counter bench (Icarus) and the top-level cases, but failed the
host unit bench (Verilator), whose directly driven instance read every
id-5 counter as 0:

```
counter 0/5 = 0, want 5054
FAIL at 1797027 ns: all 4096 counters exact after 29791 events: 2811 wrong
357 passed, 1 failed
```

A print at the select showed `reg_wdata` 00050000 beside a mask of
00000001, the value for the previous write data of 0, so the assignment
had not been updated before the edge that took the select. The mask is now
a function called in the clocked block, as the old constant mask was, and
the counter part of the host bench passes (48 of 48 up to the end of its
counter test, in a copy of the bench stopped there). The full host bench
ran as the baseline of the planted-fault run below.

After the change the harness gives the same lines on 248147a and 9747961:

```
after, run on input 0, random ids:
input 0, 40 reads in an unbroken run of 36348 cycles: 9 late, worst status-0 request 3998 cycles after the select; 0 counters wrong
after, run on input 4, random ids:
input 4, 40 reads in an unbroken run of 420 cycles: 0 late, worst status-0 request 6 cycles after the select; 0 counters wrong
after, run on input 4, id 5 only:
input 4, 40 reads in an unbroken run of 36348 cycles: 9 late, worst status-0 request 3998 cycles after the select; 0 counters wrong
```

With read 35 waiting on a full queue, the run was stopped for one cycle.
The status request sampled 5 cycles after the first edge without an event
read 0, the same as a status request 5 cycles after a select write with the
queue not full, so the general bound counts from that cycle as from a
select.

| Case | Base | After |
|---|---|---|
| run on a timestamper input, reads of any id | 31 reads in time, then wait for the run's end | the same |
| run on a mapper input, reads of ids 0 to 4 and 6 | 31 reads in time, then wait | every read in 6 cycles |
| run on a mapper input, reads of id 5 | 31 reads in time, then wait | the same |

## Area and timing

Area by the method of `runs/area-units.md` (Yosys with `-nowidelut`,
`scripts/area_by_unit.py --top service_counters`):

| Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| base | 2024 | 1128 | 232 | 72 | 1641 | 12 |
| 248147a | 2023 | 1127 | 232 | 72 | 1641 | 12 |
| 9747961 | 2027 | 1131 | 232 | 72 | 1641 | 12 |

Out of context at 133 MHz. The unit's bench folder has no `ooc` target, so
the commands were those of `runs/ooc-host.md`, run from `build/ooc`:

```
yosys -q -l syn_after.log -p "read_slang ../../rtl/fgotn_pkg.sv ../../rtl/service_counters.sv \
  --top service_counters; synth_ecp5 -top service_counters -json after.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json after.json \
  --freq 133 --seed N --placer static --log pnr_after_sN.log
```

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| base | 156.62 MHz | 160.57 MHz | 152.11 MHz |
| 248147a | 155.79 MHz | 160.36 MHz | not run |
| 9747961 | 157.41 MHz | 153.37 MHz | 153.52 MHz |

The base runs give the README figures again. Seed 2 of 9747961 is 7.2 MHz
below base, so seed 3 was run on both netlists to judge the spread, which
is at least 8.5 MHz between seeds of base. Every critical path, before and
after, runs from a FIFO pointer through the full compare, `read_issue` and
the issue address mux to a counter RAM address, for example on seed 2 of
9747961:

```
Info:   clk-to-q  0.40  0.40 Source g_input[3].rd_ptr_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.99 Source read_issue_LUT4_Z_5.F
Info:      setup  0.17  6.52 Source g_input[3].counter_mem.0.1.ADB4
Info: 2.11 ns logic, 4.41 ns routing
```

The mask is set in the select cycle and is not on this path.

## Checks

On 9747961, except where noted:

```
make -C tb/unit/counters                      # 4 passed, 0 failed
make lint                                     # passes, no new warning against base
make -C tb/top build JOBS=2
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>
python3 scripts/mutants.py verify             # every row matches exactly one line
python3 scripts/mutants.py run M029 M080 M081 M082 --workers 1
```

| Case | Classes |
|---|---|
| short | 27 of 27 |
| resets | 29 of 29 |
| heldhold | 30 of 30 |
| r2 | 25 of 25 |
| full | 26 of 26 |

The same five cases passed with the same counts on 248147a.

```
mutants: baseline unit/counters: passes (8.1 s)
mutants: baseline unit/host: passes (220.1 s)
M029  constant-off-by-one     unit/host         caught      221.2  rtl/service_counters.sv
M080  invert-condition        unit/counters     caught        9.6  rtl/service_counters.sv
M081  constant-off-by-one     unit/counters     caught        6.7  rtl/service_counters.sv
M082  and-or-swap             unit/counters     caught        8.0  rtl/service_counters.sv
```

The same run on 248147a judged M080 to M082 caught but could not judge
M029, because its check, the host unit bench, failed without a fault (see
Change). M029 is the only earlier row in `service_counters.sv`, and its line
is unchanged.

## Not done or not checked

- The 6-cycle bound still fails under an event in every cycle on a
  timestamper input, and on a mapper input for reads of id 5. That is the
  port limit above, and the specification now says so.
- The derivation of the converter case rests on the sources' rates, not on a
  test. No top-level case drives the host at its fastest select rate while
  a walk or a sweep runs.
- The other top-level cases, the planted faults of `make -C tb/top planted`
  and the host unit bench outside the mutant baseline were not run.
- A read does not count the events that earlier reads displaced and that
  are still queued, as the collision rules allow. A check that takes the
  count at the select as the lower limit of the value, as the unit bench
  does, fails once a backlog holds events of the read's counter. The harness
  with the run stepping through 8 counters of input 0 and 25 reads of them
  gave `19 reads outside the counts at select and done` with no counter
  wrong at the end. The existing bench spreads its events over 896 counters
  per input and never builds such a backlog.
