# Mapper fetch: entries that outlive a commit, backlog count, stage-two flags

This record covers three changes to `rtl/mapper_fetch.sv` and the core
side of `rtl/mapper_back.sv` on base 7f9acf3: the retire of a queued entry
whose skip a later commit of its service has overtaken (README known
issue 3), the fetch backlog registers 0x011 and 0x012, and the re-timed
stage-two flag loop (known issue 2). 350025c holds all three, and eb7f102
forms the take's bypass flags for a jump and for an issue and selects them
last. The figures below are of eb7f102 unless a commit is named.

## Stale skip

A commit queues its urgent and normal entries with the words to skip
counted from its own base. An entry that waited in its queue through the
next commit of its service jumped over those words in the moved window,
so a valid word could be counted as held without a read and sent as
replacement bytes (`runs/mapper-peak.md` traced one such word). The RTL
dropped entries only in stage one and stage two, and base relied on the
queues draining within a frame.

We derived which entries are hurt (`doc/spec.rst`, Entries that outlive a
commit). An entry with no skip (every post entry, every re-read entry, a
commit entry with skip 0) reads its base and counts at the take, so it is
right against any window. An entry with a skip is wrong after a later
commit of its service, and that commit queues its own entries, so the
entry is retired unread. Every sweep commits index 0 to 127 in order, so
an entry queued in the sweep of turn c and popped in the sweep of turn c'
is overtaken when c' >= c + 2, or when c' = c + 1 and its service is
below the number committed in the current sweep. The urgent and normal
queues count their entries queued before the last two sweep turns, so the
head's c' - c is known as 0, 1 or at least 2 for a wait of any length,
without a tag that could wrap. The check is made in the entry's first cycle
in stage one, where the take never looks.

### Before and after

No unit test holds the store grant back, and the bench's own tests never
pop an overtaken entry. A scratch copy of the unit testbench (build folder
only, not committed) added a case that holds the grant under the load of
fetch_limit (services 44 to 127 at 12.5 bytes per frame, seed 107) from
cycle 160 of a frame for whole frames, skips the region check of the held
frames and reads registers 0x005, 0x011 and 0x012 afterwards. A scratch
copy of `mapper_fetch.sv` added a simulation monitor that tags every
queued entry with its service's commit count, predicts the retire of each
pop and the backlog of each tick, and compares both with the RTL.

| Hold of the grant (frames from cycle 160) | base: misses after the hold, failing classes | fix: misses, failing classes | overtaken pops retired (monitor agrees) | 0x011, 0x012 |
|---|---|---|---|---|
| frame 112, 2 frames | 2; counter_events, replacement_trace, read_window | 0; read_window | 13 of 13 | 32, 1 |
| frame 113 from cycle 150, 2 frames | 4; counter_events, replacement_trace, read_window | 0; read_window | 27 of 27 | 73, 1 |
| frame 112 from cycle 150, 3 frames | 9; counter_events, replacement_trace | 9; counter_events, replacement_trace | 61 of 61 | 93, 1 |
| frame 140, 1 frame | 0; none | 0; none | 0 | 128, 1 |

Base reads 0 in 0x011 because it has no such register. The two holds
from frame 112 and 113 start during the services' first re-centering
commits (skip 4), so entries with a skip wait through the next commit.

On base the held grant loses words that the ring had time to read, and
the bench sees the replacement bytes:

```
    grant_hold.counter_events: frame 117: 77 replaced-byte events, expected 75 [got 49:8 exp 53:6]
    grant_hold.replacement_trace: frame 117: 78 traced words, expected 76
  grant_hold: after the hold 2 prefetch misses, backlog 0, flag 0
  grant_hold.counter_events          FAIL (929 compared, 1 failed)
  grant_hold.replacement_trace       FAIL (43 compared, 1 failed)
```

With the fix the same holds send no replacement beyond the frames that
the hold itself starves (the 3-frame hold misses 9 words on base and on
the fix), and the monitor agrees with the RTL on every pop and tick. The
read_window check fails on base and on the fix by the 2 or 3 reads that
wait in the request queue through the hold; see Not done.

## Backlog registers

The three queues also count their entries queued before the last two
frame ticks. At each tick the entries queued between the two ticks that
are still queued are summed and added to register 0x011, and 0x012 bit 0
is set. Both clear with 0x00F bit 0 and with the core hold. The count is a
plain register in the back, selected after the counter RAM in the register
read, so the RAM read keeps its address straight from `reg_addr[3:0]`.
The monitor's count per tick equals the RTL's in every held run above
(for example 9, 14 and 9 entries at the three ticks after the 2-frame hold
from frame 112, 32 in 0x011).

## Stage-two flag loop

On seed 2 of a9fa66a the path `two_ready` to `two_end_room` failed by
0.418 ns through eight LUTs, two of them after nets of 1.95 and 2.38 ns
out of the take (`paths_core_clk.txt` of seed 2, round 8 of
`runs/pnr-d9fc4bf.md`): the
flags' D input selected between the take's flags (themselves selected by
the count bypass) and stage two's own next flags, so the issue decision,
the take and the bypass all lay in front of the flag registers.

The flags now live in three registered sets. Stage one's flags of the
entry in place 0 are registered in every cycle, with its own held count and
with stage two's count after a write of the same service, the latter formed
for a jump and for an issue and selected by the jump last. Stage two's own
set follows a jump, an issue or a passed re-read slot and is loaded without
the valid, hit and take terms, which only matter in cycles whose flags are
never read. A registered take bit and a registered bypass bit select the
set in force. The loop from a flag back to a flag is now the set select,
the issue decision and the own set's select.

The port behaviour is unchanged. Each core cycle's `str_req`, `str_more`,
`str_addr`, counter, event, register and framer outputs were printed by
the scratch testbench and compared:

- fix with the re-time against the fix without it: identical on all 14
  unit tests and on four held-grant runs;
- final RTL against base: identical on all 14 unit tests, none of which
  pops an overtaken entry or has a backlog.

The SDF of each out-of-context run below was read with a scratch wrapper of
`scripts/sdf_paths.py` (ideal clocks, launches limited to stage two's flag
and state registers), at 133 MHz:

| Path | base seed 2 | final seed 1 | final seed 2 |
|---|---:|---:|---:|
| flags to flags (base: `two_jumping` to `two_end_room`, 6 cells) | +1.650 ns | +3.032 ns | +2.680 ns |
| flags to the take's loads (`one_entry[0]`, `two_held`) | +1.623 ns | +1.821 ns | +1.248 ns |

The flag loop gains about 1 ns. The take now starts one mux later, and its
loads lost 0.37 ns on seed 2; on the routed seed 2 of a9fa66a those paths
had 1.2 ns or more of slack.

## Out-of-context timing and area

`RESYNTH=1 SEED=<n> sh tb/unit/justification_mapper/ooc.sh` on base
(seed 2 again with `--sdf`, same result), and on eb7f102 the same
synthesis and nextpnr command with `--sdf` added, seeds 1 and 2 side by
side:

| RTL | core_clk seed 1 | core_clk seed 2 | loop_clk seed 1 | loop_clk seed 2 |
|---|---:|---:|---:|---:|
| base 7f9acf3 | 146.71 | 142.35 | 121.01 | 119.70 |
| eb7f102 | 141.62 | 147.23 | 127.49 | 121.71 |

Both meet 133 MHz and 107 MHz, and the mean of the two seeds is unchanged
(144.5 MHz core). The worst core path of seed 1 is now new logic: the push
decision of a commit (`cmy_held` through the held compare and
`queue_push`) into the carry chain of a queue's level count, 7.06 ns with
a 2.02 ns net. 350025c gave 143.82 and 147.58 MHz, an earlier tree with two
subtractors per count 144.68 and 148.63 MHz.

The mapper grows out of context from 10,376 to 10,934 TRELLIS_COMB and
from 4,806 to 4,986 TRELLIS_FF (nextpnr, seed 1), about 560 LUT positions,
almost all of it the thirteen queue counts with their loads and the backlog
sum. Four mappers add about 2,200 LUT positions to a die that already
misses its area target (known issue 1).

## Other checks

On eb7f102:

| Check | Command | Result |
|---|---|---|
| lint | `make lint` | passes |
| mapper unit testbench | `JOBS=2 make -C tb/unit/justification_mapper` | 236 of 236 |
| top level | `make -C tb/top build JOBS=2`, then `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>` | short 27 of 27, full 26 of 26, r2 25 of 25, resets 29 of 29, c4 28 of 28, epochs 25 of 25, held 29 of 29, split 24 of 24 |
| planted faults | `JOBS=1 python3 scripts/mutants.py run M050 M051 M052 M053 M055 M056 M059 M060 M061 M062 M064 M065 M070 M071 M072 M073 M074 --workers 1` | 15 caught; M072 and M074 survive (see below) |
| rows | `python3 scripts/mutants.py verify` | every row matches exactly one line |

The same cases and the unit testbench also passed on 350025c. There,
M061, moved to a line that only held the jump branch, survived, so
eb7f102 writes the jump and step select on one line again and M061 plants
the same swap as before.

M072 (the retire without the overtaken test of the previous sweep) and
M074 (the backlog difference reversed) survive the committed unit
testbench, which never holds the grant. In the scratch held-grant case
M072 fails counter_events and replacement_trace as base does (2 and 4
missed words for the two holds above), and M074 reads 736 and 951 in
0x011 where 32 and 73 are right. They stay in the table as listed misses
until a unit test holds the grant. M073 (the turn on index 1) is caught by
the commands test, where it retires an entry of service 0.

## Not done

- No committed test holds the store grant back or reads 0x011 and
  0x012. The held-grant case and the monitor above were scratch copies and
  are not in the repository.
- Under a held grant the read_window check of the unit testbench fails on
  base and on the fix by the 2 or 3 reads that wait in the request queue
  while their service is committed, because the check allows old-window
  reads for three cycles after the commit only. Those reads are issued
  before the commit and are not the fault fixed here. A test that holds the
  grant has to allow for them.
- Top-level cases other than the eight above, `make -C tb/top planted`,
  the netlist smoke case, coverage and place and route of the whole die
  were not run. Whether the flag loop now closes on seed 2 of the die, and
  whether the new level counts or the take's loads fail there instead, is
  unchecked.
- The retire and the backlog have no top-level case; no case loads a group
  near its limit and holds the store.
