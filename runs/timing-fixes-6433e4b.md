# Checks of the timing fixes of 6433e4b, f3125b1 and a9fa66a

The place and route rounds of these commits are rounds 6 to 8 of
`runs/pnr-d9fc4bf.md`. This record holds what was run on each commit
besides place and route: the testbenches, the planted faults, the netlist
smoke case and the out-of-context timing of the changed units.

| Commit | Change |
|---|---|
| 6433e4b | timestamper stage 0 without the header enable; dual-clock FIFO with the push and pop selecting among values formed from registers; the fetch's stage one written place by place; mapper counter index as arithmetic; tx register request registered beside the serializer |
| f3125b1 | mapper counter RAM addressed by the register address; registered empty flag of the mapper queues; event valid without the core hold gate |
| a9fa66a | timestamper header decided on the first flag alone, with a simulation assertion that a first beat carries its valid; the rx FIFO's write side on a reset leaf of its own |

## Testbenches

Each commit: the unit testbenches (`make -C tb/unit/<unit>`) of the units
it changes, then `make -C tb/top build` and every top-level case with
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, four or
five at a time.

| Commit | Unit testbenches | Top-level cases |
|---|---|---|
| 6433e4b | all seven pass; mapper 236 of 236 | 19 of 19 pass, with the class counts of the README table |
| f3125b1 | mapper (236 of 236), loop engine, cdc pass | 19 of 19 pass |
| a9fa66a | ingress (49 of 49), lvds pass | 19 of 19 pass |

On 6433e4b `make -C tb/top planted` caught 44 of 44 plants, and the netlist
of 6433e4b (`make synth` in a clone, copied into `build/flow`, then
`make -C tb/netlist`) passed the smoke case:

```
egress: 1920000 tx_clk edges equal from 100.0 to 1700.0 frames (1600 frames)
qspi: 39200 sck edges equal, 33946 of them driven by the target
compare_pins: passed
netlist smoke smoke: passed
```

The netlist of f3125b1 passed the same smoke case with the same counts, and
`make -C tb/first_cycle` passed every domain on f3125b1.

## Planted faults

Four rows were added to `tests/mutants/table.csv` for the new logic and run
with `python3 scripts/mutants.py run M063 M064 M065 M066`:

```
M063  swap-operands           unit/cdc          caught        0.1  rtl/async_fifo.sv
M064  and-or-swap             unit/justification_mappercaught        8.8  rtl/mapper_fetch.sv
M065  constant-off-by-one     unit/justification_mappercaught        8.8  rtl/mapper_back.sv
M066  constant-off-by-one     unit/justification_mappercaught        8.7  rtl/mapper_fifo.sv
```

M063 fails the cdc FIFO test (`FAIL every word arrives in order`). M065
was first drawn on the arithmetic counter index of 6433e4b and caught there;
that line was replaced in f3125b1, so the row now plants the counter's
RAM word, and it was caught again on f3125b1.

## The timestamper's first-beat assertion

a9fa66a decides a header on `ct_first` alone and asserts in simulation that
a first beat comes with its valid. In a copy of the tree whose delineation
drops the valid of every first beat (`ct_valid <= |d_valid && !(|d_first);`
in `rtl/ingress_delineation.sv`), the short case stops on the assertion:

```
%Error: arrival_timestamper.sv:312: Assertion failed in TOP.tb_top.dut.g_group[0].u_ts: arrival_timestamper: first beat without its valid
```

## Out-of-context timing

Targets are the clocks times 1.33: core 133 MHz, loop 107 MHz.

| Unit | Commit | Command | Seed 1 | Seed 2 |
|---|---|---|---|---|
| timestamper | 6433e4b | `make -C tb/unit/ingress ooc UNITS=arrival_timestamper PNR_SEEDS="1 2"` | 151.88 | 153.73 |
| loop engine, core and loop | 6433e4b | `make -C tb/unit/loop_engine ooc PNR_SEEDS="1 2"` | 193.69, 136.39 | 215.80, 143.14 |
| mapper, core and loop | 6433e4b | `RESYNTH=1 SEED=<n> sh tb/unit/justification_mapper/ooc.sh` | 136.50, 141.36 | 140.45, 139.45 |
| mapper, core and loop | f3125b1 | the same, seed 2 with its own `OUT` | 146.71, 121.01 | 142.35, 119.70 |
| timestamper | a9fa66a | as for 6433e4b | 151.40 | 151.03 |

All meet their targets. The mapper's worst core path on 6433e4b, seed 1,
runs from the fetch's commit discard to the write enable of its normal
queue's RAM.
