# Area of the mapper back

We measured where the LUT positions of the mapper's back go and cut the
parts that could go without a change at the unit's ports. One mapper falls
from 10,071 to 9,783 LUT positions (-288), with the DP16KD count unchanged
at 16. That is far short of the aim of 1,500 per mapper. The largest parts
of the back are the window path and the read position copy, which the
function needs in their present form, and the largest single cut we found
lies in the fetch, which this change does not touch (see Left for other
files).

Base is 5deed58. The steps below were merged into this repository as one
commit, so their hashes are not in its history:

| Commit | Change |
|---|---|
| 362e839 | no collision bypass on the position table and the pending releases |
| 11efedf | sweep length register from the fixed sweep length; counter reads through the turn adder |
| 9abce3e | one difference for both command frame tests; fresh and added positions cleared by flip-flop resets |
| bc10cb2 | counter reads back on their own read port (timing) |
| 2667bc7 | lint waiver for the command frame difference; this record |

The RTL of bc10cb2 and 2667bc7 differs only in a lint comment. Every figure
below names its commit.

## Changes

- Position table and pending releases. Yosys kept a bypass in front of
  both block RAMs, because a read may meet a write to the same word in the
  same cycle. It registered the write data and address and selected between
  them and the RAM output, 71 + 36 bits of select. Removing it saved 164 LUT
  positions and 198 flip-flops (362e839).
  Neither colliding read is used. The commit writes the position of the
  service five stages behind stage V0, and a sweep starts only after the
  one before has finished. A post writes the slot that V0 reads only while
  the sweep's records show no release pending for the service. Both
  memories now carry `no_rw_check`, and simulation checks each rule at
  every read (`doc/spec.rst`, Memories).
- Sweep length. The sweep never stalls, so every sweep takes 141 core
  cycles from its tick to its finish. Register 0x004 now shows that
  constant for the last and the longest sweep once a sweep has ended,
  instead of a 16-bit cycle counter, its compare and two 16-bit registers.
  A simulation-only counter checks the length of every sweep.
- Command frame tests. `n0 - n - 1` is the complement of `n - n0`, so one
  16-bit difference gives both the due test and the announce window.
- Fresh and added services. A fresh service's R, `W - R` and invalid range
  are now cleared by the synchronous reset of the table register in stage
  VA, and an added service's by the synchronous reset of the stage V2
  registers. The select in front of the fill adder is gone. An added
  service has no release in its visit, so its fill and move are not used.

## Tried and dropped

- Counter reads through the turn adder (11efedf). A register read took the
  adder and the RAM port of the turn for its cycle, which saved the second
  read port, the second 32-bit adder and the pending select, 105 LUT
  positions. It added a select in front of the RAM address on the core
  clock's worst path of the base, and the netlist's core Fmax out of
  context fell to 128.6 and 126.2 MHz (seeds 1 and 2). bc10cb2 restores the
  read port.
- One count decision after the command select instead of two before it:
  +13 LUT positions in a trial synthesis of 11efedf with the command frame
  change of 9abce3e, dropped.
- One shared increment for the word number of the four ring tag checks:
  +2 in the same kind of trial, dropped.
- The command and count tables keep their bypass. A command can arrive at
  the cycle in which stage P0 reads its service, and after an early tick
  the counts of frame n+2 can arrive while the sweep of frame n reads the
  same parity, so those reads are used.

## Where the LUT positions go

We attributed every LUT4 and CCU2C of the `-nowidelut` netlist of base to
the registers and ports in its fan-out, split evenly where it feeds
several. The main parts of the back are:

| Part | LUT positions |
|---|---:|
| rotation of the ring words and the late word (to `v4_window`) | 596 |
| byte select and replacement bytes (to `v5_bytes`) | 401 |
| read position copy, 64 DPR16X4 and the 8:1 read select | 548 |
| post and sweep records, 54 DPR16X4 and their read selects | about 630 |
| position arithmetic (fill, R after the count, phase error, centre) | about 300 |
| distances and invalid range (`v3_lo` to `v4_skip`) | about 300 |
| statistics counters and register read | about 390 |
| collision bypass of the fetch's ring RAM (to `ring_q`) | 288 |

The rotation needs 52 bytes of 2:1 selects for 22 bytes of window, and the
late word 22 more. A single 5-bit byte rotation of the 32 ring bytes costs
the same 101 bytes of selects as the present rotation and byte select
together. The window path therefore only shrinks with a change of the
ring.

## Area out of context

```
F=$(grep -v '^#' syn/rtl_files.f | grep -v '^$' | grep -v converter_top | tr '\n' ' ')
yosys -q -l build/area.log -p "read_slang $F --top justification_mapper; \
  synth_ecp5 -top justification_mapper -nowidelut -json build/area.json; stat"
python3 scripts/area_by_unit.py build/area.json --top justification_mapper --depth 3
```

| Netlist | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| base | 10,071 | 6,167 | 680 | 424 | 4,958 | 16 |
| 362e839 | 9,907 | 6,003 | 680 | 424 | 4,760 | 16 |
| 11efedf | 9,722 | 5,930 | 648 | 416 | 4,724 | 16 |
| 9abce3e | 9,693 | 5,901 | 648 | 416 | 4,718 | 16 |
| bc10cb2 | 9,783 | 5,911 | 664 | 424 | 4,708 | 16 |

By instance, base against bc10cb2:

| Instance | LUT positions, base | LUT positions, bc10cb2 | FF, base | FF, bc10cb2 |
|---|---:|---:|---:|---:|
| u_back (without sub-units) | 4,243 | 3,926 | 2,550 | 2,285 |
| (top) | 552 | 558 | 60 | 63 |
| u_back.u_fetch and its queues | 2,204 | 2,197 | 472 | 472 |
| u_back.u_pack and its halves | 1,626 | 1,621 | 688 | 688 |
| u_front | 1,102 | 1,110 | 1,083 | 1,085 |
| u_back.u_events | 132 | 132 | 8 | 8 |
| u_counts and u_loop_down (count crossing) | 212 | 239 | 97 | 107 |

Synthesis names a cell after the net it drives, so the split moves between
instances from run to run. Only the total is exact. The fetch, packer and
front RTL did not change.

## Timing out of context

`OUT=build/jm_ooc_<n> SEED=<s> tb/unit/justification_mapper/ooc.sh`, at
133 MHz core and 107 MHz loop:

| Netlist | Seed | loop_clk, MHz | core_clk, MHz | Worst core path |
|---|---|---:|---:|---|
| base | 1 | 122.20 | 136.99 | counter turn to counter sum |
| base | 2 | 118.61 | 138.73 | count crossing |
| base | 3 | 122.99 | 137.95 | |
| 11efedf | 1 | 134.21 | 128.62 | fetch, take of stage one |
| 11efedf | 2 | 127.32 | 126.15 | stage V1, add select to the fill |
| 9abce3e | 1 | 134.32 | 119.69 | fetch, stage two hold |
| 9abce3e | 2 | 142.21 | 114.38 | fetch, stage two hold |
| bc10cb2 | 1 | 128.27 | 137.63 | count crossing |
| bc10cb2 | 2 | 119.57 | 134.81 | packer, region end to drain |

On 9abce3e the worst paths lay in the fetch, whose RTL did not change. The
`ooc.sh` netlist of 9abce3e maps the fetch's stage two hold with 13 logic
levels against 11 on base, and 11efedf has a 13-level path from the
register request to `reg_rdata`. bc10cb2 has at most 10 levels and meets
both clocks on both seeds, within the seed spread of base.

## Checks

Unit testbench, `make -C tb/unit/justification_mapper run`: 136 of 136 on
362e839, 11efedf, 9abce3e, bc10cb2 and 2667bc7. No assertion fired.

Top-level cases, `make -C tb/top build JOBS=3`, then from the root
`build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>`, built on
bc10cb2:

| Case | Classes | Case | Classes |
|---|---|---|---|
| short | 27 of 27 | held | 29 of 29 |
| resets | 29 of 29 | owed | 24 of 24 |
| c4 | 28 of 28 | admit | 26 of 26 |
| r2 | 25 of 25 | split | 24 of 24 |
| move | 27 of 27 | r8 | 26 of 26 |
| epochs | 25 of 25 | r6 | 25 of 25 |
| full | 26 of 26 (703 s) | | |

On 9abce3e, before the counter change was dropped, short, resets, c4, r2
and move passed as well. The remaining cases ran on a build of 2667bc7:
readd 25 of 25, d1 25 of 25, accept 28 of 28, secded 25 of 25, clocks 28
of 28, heldhold 30 of 30, and short again 27 of 27. Every case of the
top-level list therefore passes.

Lint, `make lint` and `make -C tb/unit/justification_mapper lint`, pass on
2667bc7. On bc10cb2 `make lint` failed on the unused low bits of the
command frame difference, which 2667bc7 waives. 2667bc7 changes only that
lint comment, so the cases above hold for it.

Planted faults. `python3 scripts/mutants.py verify` passes. No row of
`tests/mutants/table.csv` lies in `mapper_back.sv` or
`justification_mapper.sv`. Three faults on the new lines were planted with
`python3 scripts/mutants.py run <ids> --workers 1` on 2667bc7, with these
rows added to a copy of the table. The merge added them to
`tests/mutants/table.csv`:

```
M050,rtl/mapper_back.sv,localparam logic [15:0] SWEEP_CYCLES = 16'd141;,constant-off-by-one,localparam logic [15:0] SWEEP_CYCLES = 16'd142;,unit/justification_mapper,active,
M051,rtl/mapper_back.sv,assign cmd_lead = sweep_n - cmd_r[15:0];,swap-operands,assign cmd_lead = cmd_r[15:0] - sweep_n;,unit/justification_mapper,active,
M052,rtl/mapper_back.sv,if (va_fresh) begin,invert-condition,if (!(va_fresh)) begin,unit/justification_mapper,active,
```

| Id | Fault | Result |
|---|---|---|
| M050 | sweep length 141 to 142 | caught, the sweep length check fires in the first sweep |
| M051 | operands of the command frame difference swapped | caught |
| M052 | fresh clear condition inverted | caught |

`make -C tb/top planted JOBS=3` on 2667bc7 caught all 44 plants.

Simulation checks seen to fail on a bad input:

- The position table check fired at the first sweep of the unit testbench
  on a scratch copy of bc10cb2 whose stage P0 visits each index eight times
  in a row (`p0_index = sweep_next & 7'h78`): "position table read and
  written at service 0".
- The sweep length check fired under M050.
- The pending release check has not been seen to fail. The unit testbench
  posts only after the sweep, so no post meets a read of stage V0. A
  scratch copy of bc10cb2 whose post wrote the pending head with one release pending
  passed the top-level case short with no collision, because a post with
  another release of its service pending is rare and must also meet the
  read of that service in stage V0. The check is unmet as shown.

Not run: the die synthesis and packing (`make synth pack`), the statistics
driver, coverage, the netlist simulation and `make test` as a whole.

## Left for other files

- `mapper_fetch.sv`: the ring RAM's colliding read is never used, because
  the back replaces the word that arrives in stage V1 by the late word
  (`hit_d`). `no_rw_check` on `ring_mem` would remove the bypass in front
  of `ring_words`, 288 LUT positions per mapper.
- The counter read through the turn adder saves 105 positions once the
  core path from the turn through the counter RAM has room.
