# Mapper unit testbench: the read window check (M062)

The unit testbench of `justification_mapper` now checks the word of every
granted store read against the ring window of its service. The check is
called `read_window` and runs in every test that simulates. It was added
on base 3227dde, whose RTL it leaves unchanged: only the testbench and the
note of row M062 change. The steps (f3e713b for the testbench, then three
commits of this record) were merged into this repository as one commit, so
their hashes are not in its history.

## Why M062 survived

M062 turns `!two_valid || two_hit` in `two_done` of `rtl/mapper_fetch.sv`
into `!two_valid && two_hit`. An entry of stage two whose service is
committed is then not ended. It waits while the hit lasts and afterwards
issues the rest of its words with the base, generation and counts it took
before the commit. Most of these words lie in the new window as well and
are the ones the fresh entry would have read next, so the ring still fills.
The others land in slots that the next entries overwrite, or in an old
generation that the sweep does not use, and the re-reads repair them. No packed byte changes, so every unit
test passed on base with the fault planted.

## The rule

The check is derived from `doc/spec.rst`:

- The sweep commit writes `R_s` into the fetch's ring counts as the ring's
  base word (State that is kept twice), and the ring holds the four words
  from that base (Memories).
- An entry whose service the sweep commits while it waits or issues is
  dropped, because the commit queues fresh entries for it (Fetch).

So every read of a service is of a word in `[R_s/8, R_s/8 + 4)` modulo 32
(the store address holds position bits 7 to 3) for the `R_s` of its latest
commit. The only exceptions are reads issued up to the commit that still
wait in the request queue. Those are of the old window and leave the queue
within three grants.

The sweep visits index i one per cycle after three look-ahead cycles, and
V4 is six stages after P0, so index i is committed in cycle i + 9 of its
frame (Sweep). A read issued in that cycle is at most third in the request
queue, and the registered grant pops the head two cycles after the push at
the earliest (Fetch). With a grant decided every g cycles, the last such
read is granted by cycle i + 10 + 3g. A read is therefore accepted when

- its word is in the window of the commit before and it is granted by
  cycle i + 10 + 3g, or
- its word is in the window of the latest commit and it is granted after
  cycle i + 9.

The bench takes both windows from its own reference positions, which the
`positions` check compares with the DUT's read position copy in every
frame. Reads granted before the reference sweep of their frame (cycle 145)
are kept and checked then. Frames without a sweep, with an early tick or
a reset between two sweeps, and services that are still fresh are left
out. A bench that simulates and compares no read fails `read_window`.

## Margins

The figures below come from a scratch grant log (not committed) of the base
testbench on base RTL and on a build with M062 planted. A cycle is given
relative to i, the index of the read's service.

| Grant every | Bound for the old window | Latest read of the old window only, base | The same, M062 |
|---|---|---|---|
| cycle (most tests) | i + 13 | i + 11 | i + 15 |
| 2 cycles (crossing_mixed) | i + 16 | i + 13 | i + 20 |
| 4 cycles (crossing) | i + 22 | i + 20 | i + 35 |

The first read of a new-window word that is not also in the old window was
granted at i + 17 on base. No read on base or with M062 lay outside both
windows.

## Results

| Run | Commit | Result |
|---|---|---|
| unit testbench | base | 221 passed, 0 failed |
| unit testbench | f3e713b | 236 passed, 0 failed (15 `read_window` checks, 1,065 to 8,422 reads compared each) |
| unit testbench, `+verilator+rand+reset+2`, seeds 1 to 3 | f3e713b | 236 passed, 0 failed each |
| unit testbench with M062 planted | base | 221 passed, 0 failed (scratch build, the fault survives) |
| unit testbench with M062 planted | f3e713b | 230 passed, 6 failed, all of them `read_window` |
| `mutants.py run M055 M056 M059 M060 M061 M062 --workers 1` | f3e713b | 6 run, 6 caught |
| `mutants.py run M042 M043 M044 M045 M049 M050 M051 M052 M053 M054 --workers 1` (the other rows of this testbench) | f3e713b | 10 run, 10 caught |
| `mutants.py verify` | f3e713b | every row matches exactly one line |
| `make lint` | f3e713b | passes |
| top-level testbench, all 19 cases | f3e713b | every class passes in every case (for example short 27 passed, resets 29, owed 24, 0 failed) |

With M062 planted, `read_window` fails in deferral (1 read), crossing (11),
crossing_mixed (4), commands (2), resets (4) and fetch_limit (1). For
example, `commands.read_window: frame 1009 cycle 16 service 2 word 2, ring
base 1 before the commit in cycle 11, 28 after` is a read of the old
window five cycles after a commit that moved the base from word 1 to
word 28.

Commands, from the root of the repository:

```
make -C tb/unit/justification_mapper run JOBS=3
build/justification_mapper/unit/Vjustification_mapper +verilator+rand+reset+2 +verilator+seed+<n>
python3 scripts/mutants.py run M055 M056 M059 M060 M061 M062 --workers 1
python3 scripts/mutants.py verify
make lint
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>
```

The cases were short, full, r2, r6, r8, resets, c4, admit, move, readd,
d1, accept, secded, clocks, epochs, held, heldhold, split and owed.

## Not run and limits

- No out-of-context timing, because no RTL changed.
- `make -C tb/top planted JOBS=3` was started and stopped before it ended,
  to keep within the time of this run. It does not use the unit testbench.
- The check catches a stale entry only when its words fall outside the new
  window, which happens after a re-centering release or when the window
  moves past the entry's next word. A stale entry whose words are also in
  the new window reads what the fresh entry would have read, and no check
  of the ports tells the two apart.
- With a grant in every cycle the fault is caught with a margin of one
  cycle (the failing reads were granted at i + 14 and i + 15 against the
  bound of i + 13). If the sweep's commit
  cycle or the depth of the request queue changes, the bound must be
  derived again.
