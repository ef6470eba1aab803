# Mapper margins in the unit testbench

Four margins of the mapper rested on reasoning alone (README known issues 3,
4 and 22): the wait of a fetch entry through its service's next commit, the
count intake against a late loop tick, the read margins of the registered
store grant, and the simulation check of a post that meets stage V0. We
added a test for each to `tb/unit/justification_mapper`, written from
`doc/spec.rst` (Mapper structure, Sweep, Fetch), `runs/ooc-grant.md`,
`runs/ooc-mapper-core.md`, `runs/area-back.md` and `runs/m062.md`. No RTL
changed. Each test runs by name like the others and is in the default list.
Two further tests, `tick_skew_past` and `grant_edges_past`, run one step
beyond a margin, are run only by name and fail, which shows that their
checks catch a late count or a late read.

The base is 7f9acf3 (tag `base`). The testbench changes are in 863ff11 and
67575a5, and the planted-fault row M090 in 863ff11. Every figure below
comes from the testbench of 67575a5 on the RTL of base unless a scratch
build is named. The commit of this record changes only a comment of the
testbench, and its run gives the same 292 passed, 4 failed. Scratch builds copy `rtl/` into `build/` and change it
there; none is committed.

## Testbench changes

The harness gained the following, all off by default, so the 14 former
tests drive exactly what they drove before and print the same figures:

| Addition | Use |
|---|---|
| `grant_hold` | no store grant is decided while set |
| `on_cycle` | hook in every core cycle, including the sweep |
| `post_in_sweep` | a post driven during the sweep, taken by the reference after its sweep when the visit cannot see it |
| `loop_shift`, `visit_start` | loop tick moved against the core tick, loop cycle of the visit of index 0 |
| `store_lag` | container words reach the store a number of cycles after their strobe, and a read returns the store of its grant cycle |

The `read_window` check counts its bound for the old window in grants from
the commit. The three reads that wait in the request queue through a hold
are not checked against it (`reads held over` in the output). Every other
read is.

## Results on base

`make -C tb/unit/justification_mapper run JOBS=2` on 67575a5 reports
292 passed, 4 failed. The four failures are all in fetch_backlog.

| Test | Classes | Result |
|---|---|---|
| the 14 former tests | 236 of 236 | pass, figures equal to those of base |
| fetch_backlog | 12 of 16 | fails: `region`, `counter_events`, `replacement_trace`, `backlog_registers` |
| tick_skew | 13 of 13 | passes, loop tick up to 11 core cycles late |
| grant_edges | 17 of 17 | passes, both reads at their edge |
| post_v0 | 14 of 14 | passes, no assertion |
| tick_skew_past (by name) | 6 of 13 | fails as it must, loop tick 12 core cycles late |
| grant_edges_past (by name) | 13 of 17 | fails as it must, both reads one cycle beyond |

The same run with `+verilator+rand+reset+2 +verilator+seed+<n>`, seeds 1
to 3, gives 292 passed, 4 failed each, the same four classes.

## fetch_backlog

The specification drops a fetch entry whose service is committed while it
waits, because the commit queues fresh entries. The RTL drops entries only
in stage one and stage two, so an entry still in a queue at the next commit
applies its words to skip to the moved window (known issue 3). A plain hold
of the grants does not reach that. Entries that need no read pass through
stage two at once, and a commit drops the stalled entries of stage one and
two as the sweep passes them, so the queues drain in sweep order. The test
therefore keeps stage one full with urgent entries that the current frame's
commits have already passed.

- Service 10 runs at 8 bytes per frame. A re-centering container accepted
  in frame f0 = 150 is released in frame 153 and sets the floor at word 99,
  five words above the ring base.
- Services 11 to 18 run at 12 bytes per frame, with a re-centering release
  pending from frame 150 to 157, so none of their words is valid and none
  of their reads is needed. Their windows still move, their commits queue
  urgent entries, and those take stage one before any normal entry.
- Services 20 to 59 run at 1 to 2 bytes per frame as background.
- The store grants nothing from cycle 0 of frame 153 to cycle 2 of
  frame 156.

A scratch build that prints the fetch events of service 10 shows the
fault:

| Frame, cycle | Event |
|---|---|
| 153, 22 | re-centering commit, base 94, skip 4; its entries are taken at once and jump |
| 154, 22 | commit, base 95, skip 4; a normal entry (skip 4, limit 4) is queued |
| 155, 22 | commit, base 96, skip 3 |
| 156, 22 | commit, base 97, skip 2 (after the grants resume in cycle 2) |
| 156, 39 | the entry of frame 154 is taken against base 97, jumps to 4 held: words 97 to 100 count as held |
| 156, 73 and 106 | the entries of frames 155 and 156 find 4 held and issue nothing |

Words 99 and 100 lie at and above the floor and are never read, so they are
sent as replacement bytes, where the specification and the reference send
data:

```
    fetch_backlog.region: frame 159 word 4 got ffffffffffffffff expected 4bad88e9ffffffff
    fetch_backlog.counter_events: frame 160: 18 replaced-byte events, expected 17 [got 10:8 exp 11:12]
    fetch_backlog.region: frame 160 word 4 got ffffffffffffffff expected 20825dbfc4260162
    fetch_backlog.region: frame 161 word 4 got 2f916bcdffffffff expected 2f916bcd99fbd638
  fetch_backlog: grants held from frame 153 cycle 0 to frame 156 cycle 2, service 10 floor at word 99, 3 reads held over
  fetch_backlog: registers 0x011 0 and 0x012 0 before, 0 and 0 after the backlog
    fetch_backlog.backlog_registers: after the backlog 0x011 0, 0x012 0, a count and bit 0 expected
  fetch_backlog.backlog_registers    FAIL (2 compared, 1 failed)
  fetch_backlog.counter_events       FAIL (1714 compared, 3 failed)
  fetch_backlog.region               FAIL (5049 compared, 3 failed)
  fetch_backlog.replacement_trace    FAIL (81 compared, 3 failed)
```

The test reads registers 0x011 and 0x012 in frame 149 and expects 0, and
again in frame 159 and expects a count and bit 0 set. The entries queued in
frames 153 and 154 still wait at the second tick after their queuing, so a
mapper with the registers of this release must count them. Base reads 0 at
both addresses.

To show that the hold alone does not break the stream, a scratch build
ties `cm_skip` to 0 in `mapper_back.sv`, so no entry skips a word. Every
check of the whole bench then passes except `backlog_registers` (295
passed, 1 failed), because that build has no backlog count. The stall of
the grants costs no word of any service.

## tick_skew

The counts of frame n leave the front in loop frame n - 2 and must be
complete for the sweep of core frame n - 1. The testbench drives the visit
of index i at loop cycle i + 15 (scan, four engine stages, nine filter
stages and the write-back of `doc/spec.rst`, Mapper structure), where the
other tests use i + 4. The core clock runs at 100 MHz and the loop clock at
80 MHz, and the other tests give the loop tick 0.375 core cycles after the
core tick. Each run moves the loop tick later by a whole number of core
cycles, runs 40 frames with services 0 to 99 and compares every stream.

| Loop tick later by (core cycles) | Result |
|---|---|
| -40, -20, 0, 2, 4, 6, 8, 10, 11 | 26,634 compared, 0 failed each |
| 12 (tick_skew_past) | 25,974 compared, 6,358 failed |

A scratch change of the testbench took the shift in units of 0.25 ns. It
passed up to 450 units (11.25 core cycles) and failed from 455, so the
last count is taken with the loop tick up to 11.6 core cycles after the
core tick, against the derived margin of about 12. Past the edge every
frame goes out with base counts, which the `counts` check reports:

```
    tick_skew_past.counts: frame 112 service 1 code/count 0/1 expected 1/2
    tick_skew_past.counts: frame 112 service 2 code/count 0/2 expected 1/3
    tick_skew_past.counter_events: frame 112: 91 replaced-byte events, expected 97 [got 1:1 exp 1:2]
    tick_skew_past.region: frame 112 word 0 got 0000000000000000 expected 5555555555555554
```

The earlier side has no derived margin. Runs up to 160 core cycles early
passed (scratch runs of the same test), and the default list keeps -40 and
-20.

## grant_edges

The specification derives two read margins in cycles (Fetch).

Fetch deadline. The first read after a commit in cycle i + 9 is granted in
cycle i + 17 at the earliest, and its word is needed by V1 of the next
visit, cycle i + 6 of the next frame, six cycles after the grant. The grant
may thus come 183 cycles late, in cycle i of the next frame. Service 64
runs alone, and the store grants nothing from cycle i + 8 of each frame
until the given cycle of the next, for 60 frames. A frame reaches the edge
when the next visit packs a byte of the first word that the full ring
lacked after the commit. At 12.25 and 12.5 bytes per frame no frame did in
60 frames (scratch runs), so the test uses 12.9375 bytes per frame, above
the admission limit.

| Grant of the first read after the commit | Frames at the edge | Words missed (0x005) | Result |
|---|---|---|---|
| cycle i of the next frame | 7 | 0 | pass |
| cycle i + 1 (grant_edges_past) | 7 | 7 | fail |

Written end. A read is good only when its word lay below the written end
at the take, and the grant then comes at least five cycles after the store
write, where the store needs one. Services 40 to 55 at 12 bytes per frame
are left to run nearly dry, and each is posted a release before its
container is written, with the strobe at its own cycle from i + 5 to
i + 20 of the next frame. A scratch trace shows a good read of service 50
granted five cycles after its strobe, from a normal entry.

| Store applies a write after | Result |
|---|---|
| 1 cycle (the store) | 51,721 compared, 0 failed |
| 5 cycles (grant_edges) | 51,721 compared, 0 failed |
| 6 cycles (grant_edges_past) | 3 region words wrong |

```
    grant_edges_past.edge_misses: 7 words missed
  grant_edges_past: urgent reads granted in cycle 65 of the next frame, 7 frames need the word, 7 words missed, 33418 compared, 22 failed
    grant_edges_past.region: frame 150 word 29 got 0a2a8c67c8b113ee expected 412a8c67c8b113ee
  grant_edges_past: store writes applied 6 cycles after their strobe, 16 early containers, 51721 compared, 3 failed
```

Beyond the write margin the mapper sends the old word as data, because the
read was marked good.

The other margins of Fetch count frames and reads per frame (the lead of
the fourth ring slot, the spread of case R2) and have no cycle edge to
test. The reads of a post's entry and of the re-read entries take the same
path through stage two, the request queue and the flight, so their cycle
margins are those above. The read window bound of `runs/m062.md` was not
moved to its edge.

## post_v0

A post driven by the testbench in cycle i + 1 of the sweep reaches the post
records in the cycle in which V0 reads the pending release of index i, and
the visit of index i sees only posts driven up to cycle i - 1. A scratch
trace of the pending-release table confirmed the collision at i + 1. With
one release pending, a post must write the other slot. Services 40 to 46
at 12 bytes per frame run nearly dry, then each gets two containers in two
frames in a row, posted at its own offset from i - 2 to i + 4, the first
with no release pending and the second with one. Every offset was posted
six times with one release pending and six times with none, and every
stream passes.

M090 plants the fault of `runs/area-back.md`: with one release pending the
post writes the head slot. Built by hand in `build/plant_m090`, post_v0
fires the assertion at the first collision:

```
[406060] %Error: mapper_back.sv:1495: Assertion failed in TOP.justification_mapper.u_back: mapper_back: pending release of service 43 read while it was written
%Error: /var/cache/batana-fgotn/s14/maptest/build/plant_m090/rtl/mapper_back.sv:1495: Verilog $stop
```

With the assertion removed as well (`build/plant_m090_noassert`), post_v0
still fails on the streams (9 passed, 5 failed: `region` 1,253 words,
`events`, `release_trace`, `counter_events`, `replacement_trace`). Every
other test of the bench except fetch_backlog, which fails without it,
passes with M090 planted, so post_v0 is the only test that catches it.

## Commands

```
make -C tb/unit/justification_mapper run JOBS=2
build/justification_mapper/unit/Vjustification_mapper +verilator+rand+reset+2 +verilator+seed+<n>
build/justification_mapper/unit/Vjustification_mapper tick_skew_past
build/justification_mapper/unit/Vjustification_mapper grant_edges_past
make -C tb/unit/justification_mapper JOBS=2 RTL=$PWD/build/<copy>/rtl BUILD=$PWD/build/<copy>/obj \
  $PWD/build/<copy>/obj/Vjustification_mapper
build/plant_m090/obj/Vjustification_mapper post_v0
python3 scripts/mutants.py verify
python3 scripts/mutants.py run M090 --workers 1
make -C tb/unit/justification_mapper lint
```

`mutants.py verify` passes. `make -C tb/unit/justification_mapper lint`
passes with the known Icarus notes on `$error` in `always_ff`.

## Not run and open

- `mutants.py run M090` cannot judge the row while fetch_backlog fails on
  the unmutated tree: `mutants: M090 (rtl/mapper_back.sv) not judged, its
  check fails without the fault`. The same holds for every row whose check
  is `unit/justification_mapper`, and the checks lane fails on the mapper
  bench, until the fetch keeps its entries off the moved window and counts
  the backlog. M090 was planted by hand instead.
- No RTL changed, so lint of the whole design, the top-level cases,
  out-of-context timing and the netlist runs were not run.
- The visit timing of tick_skew is the specification's figure, not a
  measurement of `loop_engine.sv`. The count FIFO's synchronizers make the
  edge depend on the clock phase, and only the testbench's ratio of 100 to
  80 MHz was run.
- grant_edges reaches the fetch deadline only above the admission limit,
  and only for a group with one service. fetch_backlog relies on a
  re-centering release pending through the hold to keep stage one full.
- The expected values of 0x011 and 0x012 follow the interface decision and
  could not be run against a mapper that has the registers.
