# Mapper fetch: queue_peak with every service fed

queue_peak failed when every service of its load was fed (README known
issue 3). The cause is in the RTL. The fetch engine took at most one entry
in two cycles, which is 100 entries per frame, while a group at its largest
load queues about 157. Its normal queue filled, entries were dropped, and
an entry that waited through the next commit of its service applied its
words to skip to the moved window, so a word was counted as held without a
read. The back then sent replacement bytes for it, where the model and the
testbench's reference send data. The same happens at the largest load that
admission accepts, so the load is within the specification. The engine now
takes an entry in every cycle. queue_peak feeds every service, and a new
test fetch_limit runs that largest load.

The base is 75d04a3 (called base below). The steps were merged into this
repository as one commit, ce9cc5f, so their hashes are not in its history:

| Commit | Change |
|---|---|
| de1f6c2 | three places in stage one with a second count read for place 1; queue_peak feeds every service; test fetch_limit |
| 74f9758 | one count read shared by places 0 and 1, instead of the second read port |
| 3c6a41c | count registers loaded in every cycle rather than enabled by the take; specification |
| 34f3a1d | planted-fault rows M055 and M056 |

## First differing byte

The testbench of the final commit, whose queue_peak feeds every service,
against the RTL of base:

```
    queue_peak.region: frame 122 word 93 got ff58f61cbadf7ea3 expected 1658f61cbadf7ea3
    queue_peak.counter_events: frame 122: 17 replaced-byte events, expected 8 [got 105:8 exp 114:15]
  queue_peak: the packer reports 132 words for frame 140, 29 prefetch misses, 836 queue drops
```

Region word 93 of frame 122 holds bytes of service 105. The sweep of core
frame 121 packed its bytes 0x269 to 0x277, so window words 77 and 78
(positions 0x268 and 0x270). Word 78 was replaced. Its container was
written, its release had moved W above it, and no re-centering release was
pending, so by Word validity it is valid and must be sent as data. The
testbench's reference sends data, as the model does, because neither
models the fetch. Services 106 to 113 lost the same word in the same frame.

We traced the fetch with a scratch copy of `mapper_fetch.sv` of base that
prints every commit, take, issue, arrival and dropped push under
`FETCH_DEBUG` (not committed), built like the unit testbench with
`+define+FETCH_DEBUG` and run as `Vdbg queue_peak`. Service 105, core
frames and cycles from the tick:

| Frame, cycle | Event |
|---|---|
| 118, 117 | re-centering commit, base word 73, skip 4; pushes an urgent entry (skip 4, limit 3) and a normal entry (skip 4, limit 4) |
| 118, 150 | urgent entry taken; the normal entry waits in a full normal queue |
| 119, 117 | commit, base 75, window moved by 2, 2 words held; urgent entry for word 77 |
| 119, 163 | word 77 issued, 3 words held from base 75 |
| 120, 12 | the normal entry of frame 118 is taken; its skip of 4 now counts from base 75, so the engine jumps and marks words 75 to 78 held, and word 78 is never issued |
| 120, 117 | commit, base 77, 4 held, 2 after the shift (77 and the unread 78); entries for words 79 and 80 only |
| 121, 115 | visit: word 78 not present, `v4_missed`, bytes 0x270 to 0x277 replaced |

The specification (Fetch) says that an entry whose service the sweep
commits while it waits is dropped, because the commit queues fresh entries
for it. The RTL drops entries only in stage one and stage two, so this
holds only while the queues drain within a frame. From frame 118 on the
engine took 100 entries in every frame, one in two cycles, because an entry
is taken only after a cycle in place 0 and the entry that moves up behind a
take is new there. The commits and posts queued more. The first push into
a full queue came in frame 119, the normal queue dropped 31 to 50 pushes in
every frame from frame 121 on, and register 0x00D counted 836 dropped
pushes by frame 140.

## Is the load within the specification

queue_peak's load is not: its services run at 15 bytes per frame
(60 Mb/s, B = 15), and admission accepts F_nom up to 12.5 x 2^28. The
largest load that admission accepts in one group is 84 services at
12.5 bytes per frame in the share of 132 words:
84 x 12.5 x (1 + 2^-12) + 4 = 1,054.3 bytes against 1,056. Each visit moves
the window by one or two words (1.56 on average), so every commit queues a
normal entry, and the urgent entry follows when fewer words are held than
the next visit may need (B + 2 = 15 bytes, three words from an offset of 2
or more). Each of the 8.75 releases per frame queues a normal and a re-read
entry, and the re-read issues up to four words. A second scratch copy,
of base and of 3c6a41c, counted the fetch under the new test fetch_limit
(`Vdbg fetch_limit`) over core frames 130 to 159, in steady state:

| Figure | base | 3c6a41c |
|---|---:|---:|
| entries taken per frame | 98.8 | 127.9 |
| urgent entries queued per frame | 55.5 | 26.4 |
| normal entries queued per frame by commits | 84.0 | 83.9 |
| posts per frame (a normal and a re-read entry each) | 8.8 | 8.8 |
| words issued per frame | 130.7 | 166.4 |
| of them re-reads | 0.0 | 35.2 |
| most entries waiting, urgent, normal, re-read | 26, 128, 32 | 5, 41, 9 |
| pushes dropped, whole run (register 0x00D) | 1,622 | 0 |
| words missed, whole run (register 0x005) | 19 | 0 |

On base the queues ask for 157 entries per frame against the 100 that
the engine takes. The ring runs short, so more visits need urgent reads,
and the normal queue never empties, so the re-read queue, which comes last,
stays full and no re-read is issued in those frames.

So base fails at a specified load. The new unit test fetch_limit runs it
(services 44 to 127 at F_nom = 12.5 x 2^28, no jitter, every service fed)
and checks the region, the counter events and the traces against the
reference, with no missed word and no dropped entry.

## Fix

Stage one of the fetch holds three entries instead of two. The ring
counts, base and written end of place 0 are read when an entry is new in
place 0, as before. Once place 0 holds its own, the same read serves place
1, so an entry that moves up behind a take is ready at once, and the engine
takes an entry in every cycle (200 per frame). The third place keeps an
entry in place 1 behind every take, because stage one is still refilled
from its occupancy at the start of the cycle. The hit of the commit is
registered for place 1 as well when its entry moves up. A written end held
in place 0 can only be older than the store, which makes a read look early
and read again, as the specification already allows.

de1f6c2 read place 1 through a second read port of the ring counts, base
and written end (+695 LUT positions, 72 DPR16X4 more). 74f9758 shares the
one read. Its count registers had an enable formed from the take, and
core_clk fell to 141.34 MHz on seed 1 with the take in front of 30
register enables. 3c6a41c loads a held copy in every cycle and selects it
or the read by a registered flag.

The stale skip itself is not removed. With the engine at one entry per
cycle the normal queue peaks at 41 entries under fetch_limit, less than a
frame's work, so no entry waits through the next commit of its service.
A load that kept the queues busy for more than a frame would bring it
back, and no check detects it.

## Model and top level

The model has no fetch and sends every valid word as data, which is what
the testbench's reference sends, so at this load the model sends what the
fixed RTL sends. No top-level case reaches the load: full spreads 512
services over four groups (about 31 words per group and frame), and no
case gives one group the share of 132 words with 84 services at 50 Mb/s.
The top-level testbench could drive such a case through the host
commands, but none was written.

## Area

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top justification_mapper --depth 3
```

| Commit | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| base | 9,606 | 5,862 | 618 | 418 | 4,704 | 16 |
| de1f6c2 | 10,301 | 6,125 | 618 | 490 | 4,754 | 16 |
| 74f9758 | 9,704 | 5,960 | 618 | 418 | 4,714 | 16 |
| 3c6a41c | 9,744 | 6,000 | 618 | 418 | 4,749 | 16 |

The mapper grows by 138 LUT positions, 552 on the die.

## Timing out of context

```
SEED=<n> RESYNTH=1 OUT=build/ooc_<n> tb/unit/justification_mapper/ooc.sh
```

Seeds 1 and 2 of 3c6a41c were synthesized each (`RESYNTH=1`, `OUT=build/ooc_1`
and `build/ooc_2`), and seeds 3 and 4 ran on the netlist of seed 1 without
`RESYNTH`. The base was run from `git archive base` in the same way, with
seeds 2 to 4 on the netlist of its seed 1. Final frequencies, MHz:

| Seed | core_clk base | core_clk 3c6a41c | loop_clk base | loop_clk 3c6a41c |
|---|---:|---:|---:|---:|
| 1 | 146.71 | 142.69 | 123.79 | 122.20 |
| 2 | 147.75 | 148.41 | 117.69 | 121.67 |
| 3 | 146.39 | 141.72 | 118.15 | 122.85 |
| 4 | 143.78 | 143.64 | 122.32 | 114.64 |

core_clk averages 146.2 MHz on base and 144.1 MHz after the change. The
README gives 145.4 to 149.3 MHz for the mapper, from an earlier commit, and
base gives 143.78 to 147.75 MHz here. Seeds 1, 3 and 4 of 3c6a41c stay
below the aim of 145 MHz, and seed 4 of base does as well. The critical core_clk paths of 3c6a41c are:

| Seed | Path |
|---|---|
| 1 | packer `fill` -> `total` -> `left` -> enable of `frame_overrun` (unchanged logic) |
| 2 | `u_back.v4_turn` -> replaced bytes of V4 -> `v5_cnt_valid` (unchanged logic) |
| 3 | urgent queue read pointer -> queue head -> `one_pick` -> `one_entry[0]` |
| 4 | `two_skip` -> `two_done` -> `one_take` -> enable of `one_entry[0]` |

Seeds 3 and 4 end in stage one of the fetch, which now has a third place.
The seed 1 run of 74f9758, with the count registers enabled by the take,
failed on the same kind of path (`two_skip` to the enable of
`head_consumed`, 141.34 MHz). We also tried, in a scratch tree, forming the
next state of stage one for both outcomes of the take and selecting last.
It passed the unit test and reached 141.32 MHz on seed 1, on the path from
the urgent queue's pointers through `one_pick`, so it was not taken. Both
queue paths pass through `mapper_fifo.sv`, whose empty flags compare the
pointers, and that file was not changed. loop_clk does not move beyond the
seed spread, because the front is unchanged.

Lines from the seed 2 log of 3c6a41c:

```
Info: Max frequency for clock 'loop_clk': 121.67 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'core_clk': 148.41 MHz (PASS at 133.01 MHz)
```

## Checks

RTL of 3c6a41c, the testbench and table of the final commit unless named
otherwise:

```
make -C tb/unit/justification_mapper run JOBS=3
make -C tb/unit/justification_mapper lint
make lint
make -C tb/top build JOBS=2
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>     # two at a time
make -C tb/top planted JOBS=3
make -C tb/top fourstate
make -C tb/first_cycle -j2
taskset -c 0 python3 scripts/mutants.py run M055 M056 --workers 1
python3 scripts/mutants.py verify
```

- Unit test: 206 passed, 0 failed (the README gives 191 for base).
  queue_peak now feeds every service and checks the region, counter events
  and traces against the reference, and that registers 0x005 and 0x00D
  read 0. fetch_limit is new.
- Every top-level case passed with the README's counts: short 27/27, full
  26/26 (486 s), r2 25/25, r6 25/25, r8 26/26, resets 29/29, c4 28/28, admit
  26/26, move 27/27, readd 25/25, d1 25/25, accept 28/28, secded 25/25,
  clocks 28/28, epochs 25/25, held 29/29, heldhold 30/30, split 24/24, owed
  24/24.
- `make -C tb/top planted JOBS=3` caught all 44 plants (about 15 minutes).
- Unit lint and `make lint` passed, with no Verilator warning.
- `make -C tb/top fourstate` passed (833077 samples after reset, 0 with X
  or Z), so the count registers and the third place without a reset start
  no X at the pins. `make -C tb/first_cycle` passed for rx, core, loop, tx
  and ctrl.
- No row of the table planted a fault in `mapper_fetch.sv`. M055 (the flag
  that selects the read or the held counts, `||` to `&&`) and M056 (the
  read address of places 0 and 1 swapped) are new, and both were caught by
  the unit test (basic, deferral and overrun among the failing tests).
  `mutants.py verify` passes. The rest of the table was not run.

Each new or changed check was seen to fail. The testbench of the final
commit against the RTL of base (a scratch tree with `git show
base:rtl/mapper_fetch.sv`), 198 passed and 8 failed:

```
    queue_peak.region: frame 122 word 93 got ff58f61cbadf7ea3 expected 1658f61cbadf7ea3
    queue_peak.peak_fetch: 29 prefetch misses, 836 queue drops
    fetch_limit.region: frame 129 word 126 got ffffffffffffffb0 expected 20fb5d46a882e4b0
    fetch_limit.limit_fetch: 19 prefetch misses, 1622 queue drops
  queue_peak.counter_events          FAIL (670 compared, 5 failed)
  queue_peak.peak_fetch              FAIL (1 compared, 1 failed)
  queue_peak.region                  FAIL (5217 compared, 36 failed)
  queue_peak.replacement_trace       FAIL (42 compared, 5 failed)
  fetch_limit.counter_events         FAIL (957 compared, 3 failed)
  fetch_limit.limit_fetch            FAIL (1 compared, 1 failed)
  fetch_limit.region                 FAIL (7937 compared, 21 failed)
  fetch_limit.replacement_trace      FAIL (62 compared, 3 failed)
```

The load guard of fetch_limit (`limit_load`, at least 130 words packed)
was seen to fail on a scratch copy of the testbench with 80 services
instead of 84 (`fetch_limit.limit_load: frame 160 packed 125 words`). The
guard of queue_peak (`peak_load`) is unchanged.

## Not run or not checked

- The die synthesis, packing, placement and the netlist simulation were
  not run, so the change's effect on the die's core_clk is not known.
- No top-level case reaches the load of queue_peak or fetch_limit (see
  Model and top level).
- core_clk out of context stays below 145 MHz on three of four seeds
  (table above). The fetch's stage one is on the critical path of two of
  them.
- The stale skip of an entry that waits through its service's next commit
  is still possible under a backlog of more than a frame. Nothing detects
  it. Only the loads of the unit tests were tried, and none makes it.
- In the crossing tests, whose store grants the mapper one cycle in four
  or in two, the re-read queue filled and dropped pushes on base and on
  de1f6c2 (counted with the scratch copy). The tests pass. This was not
  counted on 3c6a41c and not followed further.
- The coverage run was not run, and the rest of the planted-fault table
  was not run.
