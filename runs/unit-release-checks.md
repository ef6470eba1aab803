# Release checks: counter read bound, netlist INITVAL layout, timestamper write port

Three checks were added for open points of the release. The RTL's
synthesized logic is unchanged. The counter test fails on the current RTL
and stays in as a listed miss, while the other two checks pass and were
each seen to fail on a planted bad input. Every figure below comes from
the tree of 85e66b6 (base plus 7bac383, ceb768a and 85e66b6) unless a run
says otherwise.

## Counter read bound under an unbroken run

`doc/spec.rst` (Clock monitors and counters) and `doc/interface.rst`
(Counter registers) give 6 core cycles from the COUNTER_SELECT write to a
complete read. A read takes the next slot of both inputs of its group, and
the event it displaces waits in that input's 32-entry queue until the
input is idle. Under an unbroken run of events the queue never drains, so
the bound can only hold for as many reads as the queue has room for.

`tb/unit/counters/tb_counters.sv` now has an `unbroken_run` test. Input 0
takes an event in every cycle, all on counter 37/0 with amounts of 1 to
255, and the other inputs are idle. Reads of that counter follow each
other without a gap (select, status request `READ_BOUND` cycles after the
select, then data), 48 in all. Three checks are made:

- every read reads status 0 at its first status request, as in the
  existing full-load tests
- every read value contains every event that the DUT sampled before the
  select edge, except the one still waiting in the queue, and no event
  sampled after the status edge (`doc/interface.rst`, Colliding requests)
- after the run every counter equals the sum of the events sent

A read still running 2,000 cycles after its select ends the run, because
nothing else lets it finish. The bound is the testbench parameter
`READ_BOUND` (default 6), which the Makefile sets when it is given
(`make -C tb/unit/counters READ_BOUND=8`).

On 85e66b6 (`make -C tb/unit/counters`) the test fails as expected:

```
read 2 of the run = 14843, want 15026 to 16228 (short by 183)
read 3 of the run = 16306, want 16729 to 17857 (short by 423)
read 4 of the run = 17857, want 18421 to 19451 (short by 564)
unbroken run: 2332 events on input 0, 32 reads, first late read 32, worst status edge 2008 cycles after the select
FAIL at 872295 ns: 17 of 48 reads through an unbroken run not done 6 cycles after the select (32 reached)
FAIL at 872295 ns: read 32 held until the run ended, more than 2000 cycles
FAIL at 872295 ns: 30 of 32 reads through an unbroken run ahead of more than one queued event
6 passed, 3 failed
```

Reads 1 to 31 meet the bound. Read 32 meets a full queue and waits until
the run ends, and reads 33 to 48 are not reached. No event is lost: the
run's counter and every other counter are exact afterwards.

The value check fails from the second read on, well before the queue is
full. Each read leaves one more event waiting, so read n goes ahead of n
queued events, and the value is short by their sum. `doc/interface.rst`
allows at most one queued event ahead of a read, while `doc/spec.rst`
says the read goes "ahead of their queued events". The two texts disagree
for any backlog, and the test follows the interface text.

With the queue deepened to 128 entries in a scratch copy
(`build/counters-deep`, `FIFO_LOG2 = 7`, run with `RTL_DIR=`), all 48
reads meet the bound (status edge 6 cycles after the select) and the value
check still fails for 47 of 48 reads. The bound check therefore passes on
an RTL that keeps its bound, and the value check is independent of the
queue depth.

`READ_BOUND=4` makes the existing full-load tests fail as well (24 of 24
and 30 of 30 late), which shows that the parameter reaches every bounded
read.

## Netlist INITVAL layout

The DP16KD model of `tb/netlist` loads a non-zero INITVAL only for the
36-bit pseudo dual port, with word k made of words 2k + 1 and 2k of the
1024 x 18 array and sixteen 18-bit words in the 20-bit slots of each row.
No test compared that layout with what Yosys writes.

`make -C tb/netlist initval` synthesizes `tb/netlist/initval_ram.sv` with
the `SYNTH_OPTIONS` of the root Makefile. It has a 128 x 103 memory (the
shape of the loop engine's state memory) and a 512 x 36 one, each with a
distinct initial word at every address from an `initial` block. The
script requires four DP16KD, all 36 bits wide on both ports. The netlist
runs in Verilator next to the RTL (`tb/netlist/tb_initval.sv`), every
address is read from both and compared, then a few words are written and
everything is read again. The `smoke` target now runs `initval` first.

| Run | Model | Result |
|---|---|---|
| `make -C tb/netlist initval` | `tb/netlist/DP16KD.v` | 128 of 128 and 512 of 512 initial words equal, 640 of 640 non-zero, 512 of 512 after the writes, passed |
| `make -C tb/netlist initval-fault`, fault 1 | 18-bit words of a 36-bit word swapped | 0 of 128 and 0 of 512 equal, FAILED |
| the same, fault 2 | 18-bit slots instead of 20-bit ones | 0 of 128 and 0 of 512 equal, FAILED |

```
fault 1 detected:
FAIL wide word 0: RTL 00000000007a1435955a5a5a5a, netlist 0000000050d6401e8969695696
FAIL deep word 0: RTL 007fc0000, netlist 0000001ff
fault 2 detected:
FAIL wide word 0: RTL 00000000007a1435955a5a5a5a, netlist 0000000001e814359569625a5a
FAIL deep word 0: RTL 007fc0000, netlist 01ff00000
```

The smoke run on the netlist of 85e66b6 (`make synth`, then `make -C
tb/netlist -j2`, 16 min 33 s with `initval` first) passes as on 3227dde.
The target's last line printed the first prerequisite instead of the
result. That is fixed in the final Makefile, and a repeated `make -C
tb/netlist -j2` then ran `initval` and printed the result of the
unchanged runs:

```
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
egress: the two runs agree on every edge from 6.2 frames on
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

The RTL run passes 16 of 16 classes. On the netlist, `descriptors`,
`commands` and `arrivals` fail for want of the traces, as before, and are
not taken. The first `make synth` of this record left a JSON file cut off
at 31 MB although Yosys reported success, and `write_verilog` stopped on
it (`Unexpected EOF in JSON file`). A second `make synth` wrote 104 MB
that parses, and the smoke run used that one. The cause was not found.

The fault target copies the model into `build/netlist/initval/fault`,
plants each change with `sed`, checks that the copy differs, and passes
only when both runs end in `initval: FAILED`. Synthesis, build and run of
`initval` take about 20 s.

## Timestamper store write port after a core reset

The top ORs the store write ports of the four timestampers. A core reset
that lands in a write leaves that group's `stw_addr` and `stw_data` set
for one cycle with `stw_en` low. This is safe only while no other group
enables a write, which holds because the same request sets every group's
hold leaf at once and all leaves release together.

`rtl/arrival_timestamper.sv` now carries a check under `ifndef SYNTHESIS`.
Each group posts its hold (`core_rst`) and `stw_en` into a small package
declared at the top of the file, and every group raises `$error` at a
clock edge where a group that is not held enables a write while any group
is held. The enable of a held group is left out: its reset clears it, and
in the unit testbench it holds its random start value until the first
edge in reset, which fired the first version of the check at time 0.
Yosys (`read_slang`, `proc`, `opt_clean`) gives the same RTLIL for the
file of base and of 85e66b6, apart from source attributes, so no
synthesized logic changed.

| Run | Result |
|---|---|
| `make -C tb/unit/ingress JOBS=2` | tb_timestamper 22 passed, 0 failed, 49 of 49 in all |
| `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case short` | 27 passed, 0 failed |
| the same, `--case resets` | 29 passed, 0 failed |
| the same, `--case r2` | 25 passed, 0 failed |
| the same, `--case r8` | 26 passed, 0 failed |
| `make -C tb/top fourstate` (Icarus) | passed, no message of the check |
| plant: group 1's hold leaf released 20,000 cycles late, `resets` | check fires, run stops |
| plant: group 1's hold leaf released 1 cycle early, `resets` | 29 passed, 0 failed, no firing |

The plants were made in copies of the tree under `build/plant-late` and
`build/plant-early`, with one line of `rtl/converter_top.sv` changed:

```
reset_leaf #(.STAGES(g == 1 ? 20000 : 3)) u_core_hold (
```

and built with `make -C tb/top build JOBS=1` in the copy. The late release
fires after the core reset of frame 3500, once group 0 writes while group
1 is still held:

```
[7199977000] %Error: arrival_timestamper.sv:818: Assertion failed in TOP.tb_top.dut.g_group[0].u_ts: arrival_timestamper 0: store write of groups 0001 while groups 0010 are held
%Error: /var/cache/batana-fgotn/s14/unittest/build/plant-late/rtl/arrival_timestamper.sv:818: Verilog $stop
```

A release one cycle early cannot fire the check. The delineation is held
until the common release, and a write comes at least seven beat stages
after the first valid, so the early group has nothing to write in its
extra cycle.

## Other checks

- `make lint` passes.
- `python3 scripts/mutants.py verify`: every row matches exactly one line.
- `JOBS=2 python3 scripts/mutants.py run M028 --workers 1` (the row of
  `rtl/arrival_timestamper.sv`): baseline of unit/ingress passes, M028
  caught. No row of the table is checked by unit/counters.

## Not run and open

- The check fires only when a write meets a held group. A hold leaf set
  late by a few cycles at a core reset would put the stale port next to a
  live write only if that group writes in those cycles, and the `resets`
  case, with four services at 85 Mb/s in all, seldom gives that. No plant
  of that kind was run.
- The check is a package of file scope, so it relies on all four
  timestampers of one simulation sharing it. In the unit testbench, with
  one group, it runs but cannot fire.
- `make -C tb/unit/counters` now fails, as the CI stage unit/counters
  will, until the read bound holds under an unbroken run or the stage is
  listed as a miss. The conflict between the two documents on the order of
  a read and queued events is not resolved here.
- The smoke run was not repeated with a planted INITVAL layout, and the
  top-level cases other than short, resets, r2 and r8 were not run.
  Out-of-context timing of the timestamper was not rerun, since the
  synthesized RTLIL is unchanged.
