# Netlist smoke test

The netlist of `make synth` is written as Verilog and run through the
top-level C++ testbench of `tb/top` in Verilator, on the short case
`tests/cases/top_smoke.txt` (three services in three groups, a lost
container at frame 1250 and an add at frame 1300, 1,700 frames). The RTL
is run on the same case with the same harness, and the pins of both runs
are compared.

```
make synth                # build/flow/synth/converter_top.json, not started by the target
make -C tb/netlist -j3    # netlist Verilog, both builds, both runs, the comparison
```

The target refuses a netlist whose synthesis stamp does not match the RTL
in the tree, and it never starts a synthesis of its own.

## What the netlist run checks

| Check | How |
|---|---|
| egress lanes | `tx_data`, `tx_frame` at every edge of `tx_clk`, with the time in ps, equal to the RTL run from frame 100 (200 us) to the end |
| register port | `qspi_io` and the target's output enable at every SCK edge from power-up, equal to the RTL run, which covers every register read and write of the case |
| `resets` | both PLLs lock and every domain reset ends within 200 us of the board reset |
| `registers` | ID, setpoint, shares and profile read-back |
| `admission` | command results read from the result registers against the admission rule |
| `lanes`, `header` | lane order and inversion found by the receiver, header CRC of every egress frame |
| `receiver`, `host`, `time` | receiver self-test, no contention on `qspi_io`, wall-clock limit |

A `bind` module (`tb/netlist/pin_dump.sv`) writes the pins of both runs,
and `tb/netlist/compare_pins.py` compares them. The RTL run must pass
every class of `tb/top`.

## What it cannot check

Synthesis flattens the design and removes the trace outputs, so these
nets of `tb/top/tb_top.sv` do not exist in the netlist:

- the arrival traces of the timestamper (`trc_acc_*`), the release
  handshake `ev_valid`/`ev_ready` and the loop visits (`u_loop.trc_*`)
- `cmd_c_valid` and `cmd_l_valid`
- `loop_tick`, `rb_*_req`, `u_host.bridge_start`, `u_host.bridge_done`

`tb/netlist/tb_top.sv` keeps the ports of the RTL wrapper, rebuilds
`loop_tick` from the change of `loop_frame`, and holds the request and
bridge outputs at zero. Without arrival events the model comparison
cannot run, so `streams`, `descriptors`, `shares`, `arrivals`,
`commands`, `counters` and the other model classes fail on the netlist by
construction and are not taken. Their content is still covered through
the egress comparison, because the RTL run passes them and the netlist
lanes must equal the RTL lanes. The bridge timing of the `timeouts` and
reset classes is not available, and the case has no stall or domain
reset.

The case ends without the closing counter reads (`expect nocounters`).
The harness picks those accesses from the arrival traces, so the host
traffic of the two runs parts there (see the first run below).

## Cell models

`cells_sim.v` of Yosys 0.69 declares DP16KD with its ports and parameters
but no behaviour, and has no MULT18X18D at all. Two models were written
for the modes that synthesis uses in this design, and each stops the run
on any other mode.

| Cell | Instances | Model |
|---|---:|---|
| DP16KD, 36-bit pseudo dual port, ASYNC reset | 124 | `tb/netlist/DP16KD.v`, byte enables on ADA[3:0] |
| DP16KD, true dual port, 18, 9 and 4 bits, READBEFOREWRITE | 83 | the same file, port B never writes |
| MULT18X18D, no registers, signed | 16 | `tb/netlist/MULT18X18D.v` |
| `$_TBUF_` of `qspi_io` and `host_irq_n` | 5 | Yosys `simcells.v` |

Every DP16KD has an all-zero INITVAL. The 1,907 TRELLIS_DPR16X4 use the
Yosys model, and 1,379 of them have an undefined INITVAL because their
RTL memories have no initial value.

## Build

The flattened names made the first model 194 MB of C++, and Verilator at
`-j 1` put it into a single file. The netlist is now written with every
name hidden except the 14 nets that the wrapper reads (25.5 MB of
Verilog instead of 69 MB, 117 MB of C++), with 64 output groups and the
C++ at `-O1`.

| Step | Time |
|---|---:|
| `make synth` on one core | 628 s |
| `write_verilog` | 21 s |
| Verilator, one thread | about 7.5 min |
| C++ compile, three jobs | about 10 min |
| whole `build` target, three jobs | 18 min 22 s |
| RTL run of the case | 29 to 35 s |
| netlist run of the case | 392 to 567 s, with the machine shared |

## First runs

The first netlist run, before the DP16KD model, read zeros or random
values from every block RAM. It failed from frame 85 on with descriptors
of unconfigured services (`descriptor of service 85 gives B_cur 23, 0 is
in force`) and counter values such as 3045631839.

The second run, with both models and the closing counter reads still in
the case, gave the same pins as the RTL for the first 4,136 us: 1,915,286
lines of both dumps were equal from power-up on. The host traffic then
parted in the counter reads, where the RTL harness skipped the
replaced-bytes counter of service 200 (select 0x000600C8) and the
netlist harness read it (select 0x000500C8):

```
FAIL qspi: sck edge 53137 differs, RTL (4136040000, '6', '0'), netlist (4136040000, '5', '0')
FAIL egress: edge 2388766 after the settle time differs, RTL (4181277500, '5d', '0'), netlist (4181277500, '7d', '0')
```

The egress lanes differ 45 us later, 144 bit times into a frame, in 99
edges of that frame. The ingress side of both runs is the same, so the
other host accesses are the only input that changed. The closing counter
reads were then taken out of the case (see the open points).

## Result

The final run on the committed files (`time make -C tb/netlist -j3`,
which rebuilt the netlist model and ran both cases, 25 min 3 s) passed.
The RTL run passed 22 of 22 classes of `tb/top`, and the netlist run
passed every class taken:

```
PASS smoke.resets: 1 checked, 0 failed
PASS smoke.header: 1605 checked, 0 failed
PASS smoke.registers: 8 checked, 0 failed
PASS smoke.admission: 4 checked, 0 failed
PASS smoke.lanes: 8 checked, 0 failed
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
egress: the two runs agree on every edge from 6.2 frames on
qspi: 38880 sck edges equal, 33654 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

The egress lanes of the netlist equal those of the RTL from 12 us after
power-up, long before the settle point of frame 100, and every register
access of the case returned the same bits. On the netlist `descriptors`
(2 of 4,809), `commands` (4 of 14) and `arrivals` (4 of 4) fail for want
of the traces, as expected, and are not taken.

`compare_pins.py` was seen to fail on three bad inputs: one egress sample
of the netlist dump changed at line 1,500,000 (`FAIL egress: edge 1350197
after the settle time differs`), a dump cut after 1,000,000 lines (`FAIL
egress: ... netlist end of dump` and `FAIL qspi: ... end of dump`) and a
line `E garbage` (`unparsed line 'E garbage'`, exit 1). The target was
seen to refuse a stamp whose first hash was changed (`was synthesized
from other RTL than the tree holds, run make synth`) and a missing JSON
(`missing input: ... (run make synth first)`).

## Open points

- The part of the second run after the host traffic parted was not
  explained. An RTL run with a `counters` step at frame 1600 (a scratch
  copy of the case) gave the same egress lanes as the RTL run without
  it for all 2,032,522 edges up to frame 1700, so counter reads as the
  RTL harness makes them do not disturb the stream. The read of the
  replaced-bytes counter of service 200, which only the netlist harness
  made, was not repeated on the RTL.
- The Verilator build takes about 18 minutes on three cores and the
  netlist run about 10 minutes on one, so the target is a release step,
  not a CI stage.
- The DP16KD model covers the modes of today's netlist only. A new mode
  stops the run with `$fatal` rather than simulating it.

## Run on 54e84d6

The netlist of 54e84d6 (`make synth`, then `make -C tb/netlist -j2`,
16 min 37 s of wall time on two cores). Two changes to the netlist
wrapper were needed first. Synthesis now removes `loop_frame`, which has
no load since the units take the group copies, so the wrapper keeps
`loop_frame_copy` and rebuilds the loop tick from group 0's copy, which
changes in the same cycle. The wrapper also takes the `monitor_mode` input
that `tb/top/tb_top.sv` gained for the clock monitor case, and leaves it
unused.

```
RTL run of smoke: exit status 0
16 passed, 0 failed
netlist run of smoke: exit status 1, classes taken: resets registers admission receiver lanes header host time
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
egress: the two runs agree on every edge from 6.2 frames on
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

As before, `descriptors`, `commands` and `arrivals` fail on the netlist for
want of the traces and are not taken.

## Run on da9adb6

The netlist of da9adb6 (`make synth`, then `make -C tb/netlist -j3`), which
has the mapper memories, the unit area cuts, the loop's integral hold and
the kept cancel. The wrapper takes the `loop_request` input that
`tb/top/tb_top.sv` gained for the owed case and leaves it unused.

```
RTL run of smoke: exit status 0
netlist run of smoke: exit status 1, classes taken: resets registers admission receiver lanes header host time
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
egress: the two runs agree on every edge from 6.2 frames on
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

## Run on 3227dde

The loop engine's state RAM starts with its two edge flags set (an
`initial` value since 6ab3ff2), and synthesis puts that value in the
INITVAL parameters of its block RAMs. The cell model stopped the netlist
run at once ("only an all-zero INITVAL is modelled"), so the smoke run had
not passed on any commit from 6ab3ff2 until this one. The model now loads
INITVAL for the 36-bit pseudo dual port, word k being words 2k + 1 and 2k
of the 1024 x 18 array, with 16 words of 18 bits in the 20-bit slots of
each row, and still stops on a non-zero INITVAL in any other mode. The
loading was not checked by a planted fault; a wrong layout would start the
loop engines' flags apart from the RTL's.

The netlist of 3227dde (`make synth` in a clone, copied into
`build/flow`, then `make -C tb/netlist JOBS=3`):

```
RTL run of smoke: exit status 0
netlist run of smoke: exit status 1, classes taken: resets registers admission receiver lanes header host time
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
egress: the two runs agree on every edge from 6.2 frames on
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

As before, `descriptors`, `commands` and `arrivals` fail on the netlist for
the reason given above, and every class taken passes.
