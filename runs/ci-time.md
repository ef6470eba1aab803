# CI time: host bench build, planted-fault schedule and a fourth lane

`.ci/run` on a clean clone of 1fa638c with an empty HOME took 1,766 s, over
the 20 minutes that CI aims at (README known issue 37 of e26efba). Its stage
times: mutants 1,765.9 s, unit/host 438.6 s, top-tb 400.9 s, synth 545.5 s. Two lanes were near that length: the faults lane (1,766 s) and
the checks lane, whose stages ran one after the other for about 1,680 s.

## Where the time went

- The host bench (`tb/unit/host`) took 439 s in the checks lane and is the
  check of 13 planted-fault rows, which took 6,600 s of the faults lane's
  9,289 row-seconds. Its Verilator build took 321 s of that
  (`build.log`: `bld=320.938`), almost all in one C++ function of 69,725
  lines: the bench's main `initial` block, with every task it calls inlined.
  The simulation took 117 s.
- The faults lane ran every baseline first and started the rows only when
  the slowest baseline (the host bench, 446 s) had ended, then took the
  rows in table order, so host rows M075 to M078 started last.
- The checks lane held the top-level bench, the first-cycle bench, the
  four-state run and the INITVAL check (about 790 s) behind the unit
  benches.

## Changes

- `tb/unit/host/tb_host.sv`: the sequence is split into seven processes,
  each started by a named event from the one before it. Each becomes a
  function of its own. A first version that started them with
  `wait (step == k)` ran 44% slower (185.9 s against 128.9 s, both built at
  -O1 and run side by side), since Verilator evaluates such a wait at every
  step; events cost nothing measurable. Verilator's `no_inline_task` was
  tried first and refused: the tasks read module variables.
- `tb/unit/host/run.sh`: the bench builds at -O1 instead of Verilator's
  default -Os.
- `scripts/mutants.py`: baselines and rows share one set of workers. The
  baselines go first; a check's rows wait until its baseline passes, and a
  free worker takes the waiting row whose check's baseline took longest.
- `syn/stages.txt`: top-tb, first-cycle, fourstate and netlist-initval
  move to a fourth lane, sims.

## Figures

Host bench alone, on 508603b with the changes of the table not yet committed,
with a release build running beside it
(build and run of one Verilator command each, `-j 2`):

| Bench | Build s | Run s | Result |
|---|---:|---:|---|
| before, -Os (`bash tb/unit/host/run.sh verilator`) | 321 | 117 | 393 passed, 0 failed |
| before, -O1 | 221 | 95 | 393 passed, 0 failed |
| before, -O0 | 68 | 757 | 393 passed, 0 failed |
| parts started by `wait (step == k)`, -O1 | 112 | 186 | 393 passed, 0 failed |
| parts started by events, -O1 | 105 | 115 | 393 passed, 0 failed |
| parts started by events, -O2 | 164 | 106 | 393 passed, 0 failed |

With the parts, the checks that the bench prints are the same, and the
times in its log agree up to test_queue_full; from there they are 10 to 40
ns later, because the part that starts test_queue_full resumes after the
clock processes of the same time step rather than before them. The bench
waits on its own handshakes, so every check still runs and passes.

Planted-fault runs of the changed scheduler:

- `python3 scripts/mutants.py run M001 M006 M019 M021 M034 --workers 4`:
  M001, M006, M019 and M034 caught, M021 survives and is marked equivalent,
  exit 0 (619 s).
- The same script on a copy whose `constraints/pin_list.csv` had one ball
  moved, `run M001 M006 --workers 2`: baseline pins FAILS, M001 not judged,
  M006 caught, exit 1 with "check pins fails on the unmutated tree, so its
  rows cannot be judged". A failing baseline still fails the run.

Whole CI, `env -i PATH=... HOME=/nonexistent ./.ci/run` on a clean clone of
the commit that carries these changes, on the 15-core machine while the
release build of 508603b routed four seeds and ran its coverage stage:

```
unit/host                     passed       303.6
top-tb                        passed       467.6
synth                         passed       675.7
mutants                       passed      1138.1
stages: 20 passed, 0 not built yet, 0 listed misses, 0 failed
ci: make test passed in 1139 s
```

The faults lane: "83 run, 80 caught", M021 and M022 surviving as marked
equivalent and M074 as the listed miss, the same verdicts as on e26efba.
Host rows took 300 to 539 s each and the longest baseline was top-tb (479
s). CI took 19 minutes on a loaded machine, against 29 minutes for 1fa638c.

On 7be765b, whose CI files are those of these changes, the same command on
the machine with nothing else running passed all 20 stages in 946 s (make test).
