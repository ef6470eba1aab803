# Area of the units around the mappers

We measured every unit that this work may change (timestamper, loop engine,
counters, framer, command processor and host interface) alone, found where
its LUT positions go, and cut the timestamper, the counters, the framer and
the command processor. The die total falls from 71,397 to 68,043 LUT
positions (85.4% to 81.4% of 83,640), with the DP16KD count unchanged
at 195. The mappers, `rx_lane_align.sv` and `lvds_rx.sv` were not touched.
Every top-level case that was run passes bit-exact against the model.

## Changes

- Timestamper. The 128 fresh flags and the 128 pending-command flags were
  flip-flops, each with a set and clear per bit and a 128-way lookup per
  reader. Both are now words of eight in distributed RAM. An entry is fresh
  until its first write after a core reset, which is kept as a written bit
  per entry plus a reset-cleared valid flag per word. The first write of a
  word after the reset clears the word's other bits. A pending command is a
  bit that differs between two RAMs, one written by the command capture and
  one by the walk, so each RAM has one write port. Each reader of the written
  flags has its own copy (see below).
- Timestamper. Pipeline, walk, output and trace payloads lose their reset.
  Control, valid flags, the walk state, the register-visible snapshot and
  the drop counters keep it. The store write address and data are cleared by
  the flip-flops' synchronous reset instead of the LUT in front of them.
- Timestamper. The compares of the fill and of the gap with constants are a
  zero test of the upper bits and a narrow compare, instead of a 32-bit carry
  chain each. The two write hits that hold off a snapshot read are
  registered a cycle ahead, against the index that `snap_index_q` takes at
  the same edge (see the timing section).
- Counters. A read clears every partial, only the two inputs of the read's
  group load theirs, and the result is an OR of the partials. The zero
  multiplexer of the mapper inputs and both 4:1 selects go away. Pipeline
  addresses, amounts, forward selects and values lose their reset.
- Framer. The five 32-bit event counters take the core reset as a
  synchronous reset together with the register clear, which frees the LUT
  behind every adder bit.
- Command processor. No command is sent while a cancel is owed, so one
  multiplexer feeds both delivery FIFOs.

When the core reset asserts in the middle of a write, the group's store
write address and data now stay set for one cycle, with its `stw_en` already
low. The top ORs the four groups' ports, and no other group writes in that
cycle. Every group's hold comes from the same reset request, and even
without that the next beat of the container stream is either the same
container's or a header.

## Where the LUT positions go

Out of context, one instance, with the trace ports removed (they are left
open in `converter_top`):

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v <rtl of syn/rtl_files.f> --top TOP; \
  hierarchy -top TOP; delete -port TOP/w:trc_*; \
  synth_ecp5 -nowidelut -noflatten -top TOP -json TOP.json"
python3 scripts/unit_cells.py TOP.json --top TOP
```

Yosys elaborates each unit into one module here, so the script gives one
row per unit. `scripts/unit_cells.py` counts LUT positions as
`scripts/area_by_unit.py` does, and counts a flip-flop as reset when its LSR input is driven, so a
synchronous reset counts as well. It exits with an error on a netlist
without mapped LUT cells (tried on the coarse netlist of the loop engine)
and on a missing file. The breakdown below comes from the memory mapping
lines of the Yosys log and from trial syntheses.

- Timestamper, 2,746. With the four flag lookups tied to fixed flags the
  unit took 1,867, so the flags with their set, clear and lookup logic took
  879. The rest is the restore and write multiplexers of the 116-bit entry,
  233 CCU2C (466 positions, of which the three constant compares took 25
  CCU2C and 15 LUT4 in a trial of their own), and 24 DPR16X4 (144) for the
  low entry bits and the timeouts. 2,666 of 2,867 flip-flops had a reset.
- Loop engine, 2,437. 125 DPR16X4 take 750 positions: command due table
  (40), event tag table (32), event FIFO (15), gain tables and their register
  copy (24) and the flag words with their read copies (14). 220 CCU2C (440)
  are the filter's 48-bit sums, the clamp compares, the lags and two 32-bit
  counters. Only 278 of 2,959 flip-flops have a reset.
- Counters, 2,285. Eight inputs, each with a FIFO of 32 events (72 DPR16X4
  in all), a 32-bit adder behind a three-way forward multiplexer, and a
  registered partial. The zero multiplexer of the mapper inputs and the two
  4:1 selects of the partials took 261, the saving of the change. 1,385 of
  1,641 flip-flops had a reset.
- Framer, 2,243. The 64-bit word select of the assembly, the register read
  multiplexer, the word queue and FIFO (51 DPR16X4), and five 32-bit
  counters whose clear took about one LUT per bit (the change saved 173).
- Command processor, 2,829. 96 DPR16X4 (576): profile table 512 x 3 (32),
  result codes 8 x 64 x 4 (32) and the two delivery FIFOs (32). 280 CCU2C for
  loads, group sums and compares. 1,036 of 1,270 flip-flops have a reset.
- Host interface, 4,189, of which the command processor 2,829.
- Delineation (1,484) and store pool (1,222) were measured and not changed.
  The largest cells of their coarse netlists are the register read
  multiplexer and the output word select of the delineators, and the SECDED
  correction and error injection decode of the store.

## Before and after, out of context

Base is a0cdf57. The after rows are on the working tree of a0cdf57 plus
this change at its step bd0f1dd. The steps were merged into this repository
as 3d3e2e1 and ed860f2, which apply the change up to 08c9323, so the step hashes
of this record are not in its history. LUT4, CCU2C and DPR16X4 make up the
LUT positions.

| Unit | Run | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | FF with reset | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| arrival_timestamper (one group) | base | 2746 | 2136 | 233 | 24 | 2867 | 2666 | 4 |
| arrival_timestamper (one group) | after | 1974 | 1292 | 197 | 48 | 2512 | 432 | 4 |
| service_counters | base | 2285 | 1389 | 232 | 72 | 1641 | 1385 | 12 |
| service_counters | after | 2024 | 1128 | 232 | 72 | 1641 | 589 | 12 |
| egress_framer | base | 2243 | 1477 | 230 | 51 | 1047 | 564 | 0 |
| egress_framer | after | 2070 | 1312 | 226 | 51 | 1047 | 564 | 0 |
| command_processor | base | 2829 | 1693 | 280 | 96 | 1270 | 1036 | 4 |
| command_processor | after | 2776 | 1640 | 280 | 96 | 1270 | 1036 | 4 |
| host_interface (with the command processor) | base | 4189 | 2847 | 383 | 96 | 2882 | 2152 | 4 |
| host_interface (with the command processor) | after | 4139 | 2797 | 383 | 96 | 2882 | 2152 | 4 |
| loop_engine (one group) | base and after | 2437 | 1247 | 220 | 125 | 2959 | 278 | 5 |

In the framer the 160 counter flip-flops moved from the asynchronous to the
synchronous reset, so its reset count stays.

## Whole die

`make BUILD=build/area/top-base synth` on base and
`make BUILD=build/area/top-final synth` on bd0f1dd, then
`python3 scripts/area_by_unit.py <netlist> --depth 1`:

| Instance | LUT positions, base | LUT positions, after | FF, base | FF, after | DP16KD |
|---|---:|---:|---:|---:|---:|
| g_group[*] (mappers, timestampers, loop engines) | 55,049 | 52,995 | 41,381 | 39,018 | 112 |
| u_host | 4,164 | 4,158 | 2,851 | 2,848 | 4 |
| u_lvds_rx | 4,079 | 4,085 | 2,766 | 2,765 | 0 |
| u_framer | 2,487 | 2,398 | 1,056 | 1,054 | 0 |
| u_counters | 2,234 | 1,948 | 1,588 | 1,587 | 12 |
| u_store | 1,380 | 798 | 1,137 | 752 | 64 |
| u_delineation | 1,379 | 933 | 1,358 | 1,061 | 3 |
| u_lvds_tx | 268 | 254 | 258 | 257 | 0 |
| top level | 219 | 339 | 138 | 206 | 0 |
| u_clock_reset | 97 | 94 | 64 | 67 | 0 |
| others | 41 | 41 | 131 | 131 | 0 |
| total | 71,397 | 68,043 | 52,728 | 49,746 | 195 |

`make BUILD=build/area/top-base pack` and `make BUILD=build/area/top-final
pack` (nextpnr `--pack-only`) agree with the script's totals:

| Resource | Base | After | Device |
|---|---:|---:|---:|
| LUT4 positions | 71,397 (85.4%) | 68,043 (81.4%) | 83,640 |
| TRELLIS_COMB | 75,044 (89.7%) | 71,642 (85.7%) | 83,640 |
| TRELLIS_FF | 52,728 | 49,746 | 83,640 |
| RAM LUTs | 8,364 (80%) | 8,748 (83%) | 10,455 |
| DP16KD | 195 | 195 | 208 |

The base figures are those of `runs/pnr-reset-leaves.md`. The same flow on
e456e2b, before the narrowed compares, gave 68,338. The flags moved
into distributed RAM take 384 more of the 10,455 positions that can hold
RAM, so 1,707 remain for the mapper restructure, which also plans a
distributed RAM.

The instance split of the flattened netlist moves between instances. The
store and the delineation lose 1,028 positions together without a change
of their RTL, because the head and beat pipelines of the four timestampers
register the same stream and, without a reset, merge across the groups,
and because the LUTs are named after the nets they drive. The total is the
figure to use. The DP16KD count stays at 195 against 176. The timestampers
keep their 16, and none of the changed units has a block RAM that could go.

## Timing out of context

Each changed unit with its own flow, seeds 1 and 2, final frequency of the
log, MHz. These flows synthesize with wide LUTs, as their records do, so
their netlists differ from those of the area tables.

| Unit, clock (target) | Command | Base | After |
|---|---|---|---|
| timestamper, core (133) | `make -C tb/unit/ingress ooc UNITS=arrival_timestamper PNR_SEEDS="1 2" OOC=...` | 148.15, 146.35 | 141.14, 137.46 |
| counters, core (133) | Yosys and nextpnr `--freq 133 --placer static` of `runs/ooc-host.md` | 145.39, 149.52 | 156.62, 160.57 |
| egress fabric, tx_sclk (200) | `OUT=... SEEDS="1 2" UNITS=egress tb/unit/lvds/ooc/run_ooc.sh` | 195.16, 199.16 (both missed) | 201.29, 203.50 |
| egress fabric, core (133) | the same | 154.39, 142.11 | 143.78, 143.74 |
| host interface, ctrl (66.5) | Yosys and nextpnr `--pre-pack clocks_host.py --placer static` of `runs/ooc-host.md` | 84.46, 84.88 | 85.90, 87.46 |

The other clocks of the host and egress runs pass at both seeds. The counter
runs are on 1cd5480, the egress runs on f37c8c7, the host runs on e456e2b
and the timestamper runs on bd0f1dd.
`clocks_host.py` was written from `runs/ooc-host.md` into the build tree.

The first timestamper change (d5a2b78) missed core_clk at 131.20 and 128.60
MHz. Synthesis had merged the header, snapshot and walk lookups of the
written flags into one RAM read behind the table read-address multiplexer,
so the snapshot compare, the multiplexer, the flag RAM and the restore
select formed one path (seed 2):

```
Info:      logic  0.19  3.60 Source table_raddr_L6MUX21_Z_1_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:    routing  0.73  4.33 Net table_raddr[5] (17,9) -> (17,8)
Info:                          Sink written_mem.1.0$DPRAM_COMB3.C
Info: 2.42 ns logic, 5.36 ns routing
```

Looking the flags up with each source's own index register did not help
(127.57 and 125.49 MHz), because Yosys merged the read ports again. A copy
of the flags per reader (85e80b1, 52 positions more) reached 143.12 and
144.15 MHz.

The narrowed compares alone then missed core_clk at seed 2 (145.41 and
129.38 MHz), on the path from the snapshot issue through the table
read-address multiplexer to the block RAM address, with 6.12 ns of routing:

```
Info:      logic  0.18  4.61 Source snap_issue_LUT4_Z.F
Info:    routing  1.47  6.08 Net reg_we_LUT4_B_Z[2] (25,8) -> (30,21)
Info:      logic  0.19  6.27 Source table_raddr_PFUMX_Z_4_BLUT_LUT4_Z.OFX
Info:    routing  1.28  7.55 Net table_raddr[5] (30,21) -> (44,22)
Info:      setup  0.17  7.73 Source table_ram.0.2.ADB10
Info: 1.61 ns logic, 6.12 ns routing
```

With the two write hits of the snapshot registered a cycle ahead (bd0f1dd),
the unit reaches 141.14 and 137.46 MHz. The critical path at both seeds
starts at the table RAM output (4.10 ns clock to output) and ends in a
register behind the restore select (`s3_entry` at seed 1), 7.09 and 7.28 ns
in all.

## Tests

Each commit was checked with its unit testbench, `make lint`, the eight
top-level cases below and the four-state run before it was made, except that
the host testbench, which also holds two counter instances, was first run
after f37c8c7, on that tree with the command processor change (see below).
The cases and the four-state run of 85e80b1, 1f4d306 and f37c8c7 ran on one
tree holding all three, those of 1cd5480 and e456e2b on another, and those
of bd0f1dd on its own.

```
make -C tb/unit/ingress test JOBS=2        # 47 passed, 0 failed
make -C tb/unit/counters                   # 4 passed, 0 failed
bash tb/unit/lvds/run.sh                   # 126 passed, 0 failed
bash tb/unit/host/run.sh verilator         # 353 passed, 0 failed
make lint
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>   # three side by side
make -C tb/top fourstate                   # fourstate: passed
```

| Case | base | bd0f1dd |
|---|---|---|
| short | 27/27 | 27/27 |
| r2 | 25/25 | 25/25 |
| r8 | 26/26 | 26/26 |
| resets | 29/29 | 29/29 |
| c4 | 28/28 | 28/28 |
| clocks | 28/28 | 28/28 |
| secded | 25/25 | 25/25 |
| epochs | 25/25 | 25/25 |

The eight cases also passed on d5a2b78 alone and on e456e2b. The cases
admit (26/26), move (28/28), readd (25/25), d1 (25/25), accept (28/28) and
r6 (25/25) passed on e456e2b and on bd0f1dd.
`make -C tb/unit/ingress fault JOBS=1` catches its three planted faults on
e456e2b (46, 46 and 45 of 47 passed). Its first fault moved the overflow
limit in `s4_fill > 32'd256`, which bd0f1dd no longer has, so it now moves
the limit of the narrowed compare `s4_fill[8:0] > 9'd256` to 255. On
490f119, whose RTL differs from bd0f1dd by one comment, it catches all
three (46, 46 and 45 of 47 passed), and
`python3 scripts/mutants.py run --workers 1 M028 M029 M030 M040`, the rows
of `tests/mutants/table.csv` in the changed files, catches all four. Also
`python3 scripts/mutants.py verify` finds every row of
`tests/mutants/table.csv` on bd0f1dd.

## What failed, and what was not done

- The narrowed compares alone missed core_clk at seed 2, as above, and were
  committed only with the registered snapshot hits. The timestamper now has
  less margin than on base (137.46 against 146.35 MHz at seed 2).
- The counter change first failed the host testbench (351 passed, 2
  failed): with the select decoded in a separate continuous assignment, the
  directly driven counter instance missed every select and read 0. The
  counters' own testbench and the top-level cases passed. With the select
  decoded in each process again (1cd5480) the host testbench passes 353 of
  353. The cause inside the simulator was not analysed.
- The framer now samples `core_rst` both as an asynchronous and as a
  synchronous reset. Verilator's SYNCASYNCNET warning is waived on that port,
  as it is on the timestamper's.
- The loop engine was not changed. Its tag and due tables would each need a
  block RAM per group, and the event error cannot be kept in 16 bits, because
  its trace carries all 32 and the unit testbench sends larger errors.
- The command processor, the host interface, the delineation and the store
  keep their resets. The command processor writes control and payload in one
  process, and we did not split it.
- Not run: the cases full, held, heldhold and split, the planted faults of
  the top-level testbench (`make -C tb/top planted`), the other 33 rows of
  the mutant table, the first-cycle bench, coverage, and place and route of
  the whole die.
- The store write hold after a core reset rests on the argument above, not
  on a check of its own. No assertion watches the OR of the four ports.
