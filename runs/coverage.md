# Line coverage of the RTL

`make -C tb/coverage` builds copies of the top-level testbench and of the
unit testbenches with `verilator --coverage-line`, runs them, merges the
data with `verilator_coverage --write` and writes a table per file of
`syn/rtl_files.f` with `scripts/coverage_table.py`. The target fails when
the total is below 90% or when any run fails or writes no data.

```
make -C tb/coverage -j2
```

The run below was made on the copy of main at 79ace3a plus the
uncommitted files of this change, on two cores, in 24 min 13 s of wall
time (`time make -C tb/coverage -j2` after `rm -rf build/coverage`). The
full case takes 16 of those minutes, so more cores shorten the run little.

## What counts as a line

Verilator puts a point on every statement block and on both arms of
every `if`, `case` item and ternary. A line of the RTL counts when a block
or an explicit `if`/`else` arm spans it, and it is covered when every such
point on it was reached in at least one instance. The arms of a ternary
and the implicit `else` of an `if` are decisions within a line, so they
are reported apart and do not decide the figure. Packages and files that
only instantiate (`lvds_rx.sv`, `lvds_tx.sv`, `justification_mapper.sv`)
carry no point.

No line is excluded.

## Runs

| Run | Result | Wall time (s) | Data files |
|---|---|---:|---:|
| top `full` | 23 passed, 0 failed | 979 | 1 |
| top `r2` | 22 passed, 0 failed | 325 | 1 |
| top `resets` | 26 passed, 1 failed | 119 | 1 |
| top `short` | 24 passed, 0 failed | 132 | 1 |
| top `r6` | 22 passed, 0 failed | 108 | 1 |
| top `c4` | 25 passed, 0 failed | 79 | 1 |
| top `r8` | 23 passed, 0 failed | 73 | 1 |
| `tb_delineation` | 9 passed, 0 failed | 0 | 1 |
| `tb_timestamper` | 21 passed, 0 failed | 0 | 1 |
| `tb_store` | 12 passed, 0 failed | 1 | 1 |
| `tb_secded` | 5 passed, 0 failed | 1 | 1 |
| `tb_justification_mapper` | 108 passed, 0 failed | 2 | 8 |
| `tb_sync` | 6 passed, 0 failed | 0 | 1 |
| `tb_host` | 330 passed, 0 failed | 89 | 1 |
| `tb_loop_engine`, seeds 1 and 2 | 14 passed, 0 failed, each | 4 and 4 | 1 each |
| `tb_lvds_rx`, both variants of its own run | 35 passed, 0 failed, each | 1 and 0 | 1 each |
| `tb_egress` | 53 passed, 0 failed | 7 | 1 |

The resets case fails its `streams` class as it does without coverage
(known issue 2 of the README: frames 4395 to 4397 are not received after
the tx reset). The same binary without coverage, built by `tb/netlist`,
gives the same three failures (`build/netlist/rtl/obj/tb_top --case
resets`, 92 s). Its data is merged, and the target reports the run as
failed and exits with an error although the total is above the bar.

The testbenches with a C++ main are built with `--cc --exe` and the
destructor of the generated model is patched to write the data of its
context, because `tb_justification_mapper.cpp` builds a new model and
context for each test and never calls `final()`. The SystemVerilog
testbenches are built with `--binary --timing`. Every bench is built from
the whole RTL list with the options of its own Makefile.

`tb/unit/cdc/tb_async_fifo.sv` is the one bench left out. It builds with
`--binary --timing`, but its write task samples `wr_ready` at the clock
edge in a race with the FIFO, so under Verilator it counts 2,273 words
received for 2,000 pushed and fails `every word arrives in order` on
unchanged RTL (Icarus passes it). `async_fifo.sv` is covered in full by
the other runs.

## Table

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/fgotn_pkg.sv` | 0 | 0 | no logic |
| `rtl/pin_map_pkg.sv` | 0 | 0 | no logic |
| `rtl/sync_bits.sv` | 7 | 7 | 100.0 |
| `rtl/reset_sync.sv` | 3 | 3 | 100.0 |
| `rtl/pulse_sync.sv` | 21 | 21 | 100.0 |
| `rtl/async_fifo.sv` | 29 | 29 | 100.0 |
| `rtl/secded.sv` | 44 | 43 | 97.7 |
| `rtl/clock_reset.sv` | 68 | 68 | 100.0 |
| `rtl/clock_monitor.sv` | 50 | 50 | 100.0 |
| `rtl/frame_timer.sv` | 33 | 33 | 100.0 |
| `rtl/qspi_target.sv` | 65 | 60 | 92.3 |
| `rtl/reg_bridge.sv` | 106 | 94 | 88.7 |
| `rtl/command_processor.sv` | 284 | 280 | 98.6 |
| `rtl/host_interface.sv` | 116 | 111 | 95.7 |
| `rtl/rx_lane_align.sv` | 102 | 101 | 99.0 |
| `rtl/rx_frame_align.sv` | 308 | 282 | 91.6 |
| `rtl/lvds_rx.sv` | 0 | 0 | no logic |
| `rtl/container_delineator.sv` | 101 | 101 | 100.0 |
| `rtl/ingress_delineation.sv` | 132 | 131 | 99.2 |
| `rtl/store_pool.sv` | 121 | 120 | 99.2 |
| `rtl/arrival_timestamper.sv` | 514 | 512 | 99.6 |
| `rtl/loop_filter.sv` | 64 | 64 | 100.0 |
| `rtl/loop_engine.sv` | 250 | 246 | 98.4 |
| `rtl/mapper_fifo.sv` | 9 | 9 | 100.0 |
| `rtl/mapper_fetch.sv` | 115 | 108 | 93.9 |
| `rtl/mapper_pack.sv` | 91 | 91 | 100.0 |
| `rtl/mapper_front.sv` | 227 | 227 | 100.0 |
| `rtl/mapper_back.sv` | 667 | 656 | 98.4 |
| `rtl/justification_mapper.sv` | 0 | 0 | no logic |
| `rtl/service_counters.sv` | 83 | 82 | 98.8 |
| `rtl/tx_header_crc.sv` | 17 | 2 | 11.8 |
| `rtl/tx_frame_pacer.sv` | 120 | 120 | 100.0 |
| `rtl/egress_framer.sv` | 182 | 171 | 94.0 |
| `rtl/tx_lane_serializer.sv` | 66 | 58 | 87.9 |
| `rtl/lvds_tx.sv` | 0 | 0 | no logic |
| `rtl/converter_top.sv` | 16 | 16 | 100.0 |
| total | 4011 | 3896 | 97.1 |

Decision points within lines (ternary arms, implicit else): 683 of 698 reached.

## Uncovered lines

Five groups are functions with an early `return`. Verilator 5.046 never
counts the `if (...) return ...;` arms of a function, although they run:
a function that returns 1 for `s == 0` and 2 for `s == 1`, called in
every cycle with `s` counting through 0 to 3, showed 0 for both arms and
15 and 10 for their implicit `else`. These lines stay in the figure.

| File | Lines | What | Reason |
|---|---|---|---|
| `rtl/secded.sv` | 30 | `stored_bit`, check-bit position | early `return` in a function, not counted by Verilator |
| `rtl/qspi_target.sv` | 140 | response still pending when CS_N rises | no case ends a transaction before its response |
| `rtl/qspi_target.sv` | 164-167 | status frozen as timeout at the status edge | every response arrives within the turnaround |
| `rtl/reg_bridge.sv` | 129-136 | reset or expiry in the short wait before the request is raised | no case resets the domain or lets the access expire in that wait |
| `rtl/reg_bridge.sv` | 158-164 | acknowledge with a stale tag | needs an acknowledge after a timed-out access, no case makes one |
| `rtl/reg_bridge.sv` | 241 | `default` of the domain-side state machine | unreachable |
| `rtl/command_processor.sv` | 675-677 | retry outside the batch's multiframe, reported as reset and split | needs a domain reset during a retried batch |
| `rtl/command_processor.sv` | 693 | `default` of the command state machine | unreachable |
| `rtl/host_interface.sv` | 365 | push refused while the command port is not ready | the harness waits for ready |
| `rtl/host_interface.sv` | 368-369 | clear refused while the port is busy | no case writes the clear bit |
| `rtl/host_interface.sv` | 469 | read of the command reset count | no case reads it |
| `rtl/host_interface.sv` | 472 | read of the load registers | no case reads them |
| `rtl/rx_lane_align.sv` | 200 | `default` of the lane state machine | unreachable |
| `rtl/rx_frame_align.sv` | 334-337 | deskew result unusable, restart | no case has skew beyond the window |
| `rtl/rx_frame_align.sv` | 378-384 | `default` of the lock state machine and the realign request | unreachable, and no case writes the realign bit |
| `rtl/rx_frame_align.sv` | 487-488 | realign request while a frame is delivered | no case writes the realign bit |
| `rtl/rx_frame_align.sv` | 570-576 | counter clear | no case writes the clear-counters control |
| `rtl/rx_frame_align.sv` | 584 | deskew failure count | no deskew failure in any case |
| `rtl/rx_frame_align.sv` | 623-628 | reads of offset, frame-lane and skew registers | no case reads them |
| `rtl/rx_frame_align.sv` | 634 | read of the deskew failure count | no case reads it |
| `rtl/ingress_delineation.sv` | 314 | read of an unmapped address | no case reads one |
| `rtl/store_pool.sv` | 292 | read of an unmapped address | no case reads one |
| `rtl/arrival_timestamper.sv` | 1078 | read of the snapshot index | no case reads it |
| `rtl/arrival_timestamper.sv` | 1090 | read of an unmapped address | no case reads one |
| `rtl/loop_engine.sv` | 116-118 | loop tick held while the previous scan runs | in every case each scan ends before the next tick |
| `rtl/loop_engine.sv` | 425 | `default` of the command operation (share) | unreachable, share commands are not taken by the loop engine |
| `rtl/mapper_fetch.sv` | 161-163 | `pair_code`, skip or limit of four | early `return` in a function, not counted by Verilator |
| `rtl/mapper_fetch.sv` | 170-173 | `pair_entry`, decode of the same codes | early `return` in a function, not counted by Verilator |
| `rtl/mapper_back.sv` | 479 | clear of the sweep maximum | no case writes the clear-counters control |
| `rtl/mapper_back.sv` | 812-814 | `count_of`, idle, with and without the entry | early `return` in a function, not counted by Verilator |
| `rtl/mapper_back.sv` | 921 | `floor_after`, saturation at 511 | early `return` in a function, not counted by Verilator |
| `rtl/mapper_back.sv` | 1351 | urgent span of four or more | not reached in any case |
| `rtl/mapper_back.sv` | 1650-1651 | trace drop counter, clear and count | no clear written, and the trace FIFO never fills |
| `rtl/mapper_back.sv` | 1696-1698 | clear of the counter path | no case writes the clear-counters control |
| `rtl/service_counters.sv` | 224 | read of an unmapped address | no case reads one |
| `rtl/tx_header_crc.sv` | 11-29 | `serial_crc` and `crc_masks` | constant functions, evaluated only at elaboration for the localparams |
| `rtl/egress_framer.sv` | 308-313 | counter clear | no case writes the clear-counters control |
| `rtl/egress_framer.sv` | 316-317 | aborted-frame and late-command counts | no frame is aborted and no share command is late |
| `rtl/egress_framer.sv` | 479 | read of the frames-built count | no case reads it |
| `rtl/egress_framer.sv` | 481-482 | reads of the aborted and late counts | no case reads them |
| `rtl/tx_lane_serializer.sv` | 98-100 | start slip, frame start missing at its offset | the egress pacing never slips |
| `rtl/tx_lane_serializer.sv` | 114-116 | counter clear | no case writes the clear-counters control |
| `rtl/tx_lane_serializer.sv` | 119 | start slip count | the egress pacing never slips |
| `rtl/tx_lane_serializer.sv` | 139 | read of the lane inversion register | no case reads it |

## Checks of the table script

Each bad input was run through `scripts/coverage_table.py --root .
--rtl-list syn/rtl_files.f`, and each one failed:

| Input | Exit | Printed |
|---|---:|---|
| merged data cut after 100,000 bytes | 2 | `line 584: unparsed line 'C '...arrival_timestamper.sv...` |
| a line `C 'broken line` put in at line 21 | 2 | `line 21: unparsed line 'C 'broken line'` |
| a data file that does not exist | 2 | `missing.dat: no such file` |
| data with a point in a deleted source file | 2 | `coverage point in tb/coverage/coverage_save.sv, which does not exist` |
| the good data with `--min 98` | 1 | `FAIL line coverage 97.1% is below 98%` |

## Weak spots

- Several register read paths (about a dozen lines) and every counter
  clear are reached by no case. One top-level case that reads every
  register once and writes the clear-counters control would cover them.
- Error paths that need a fault the testbenches cannot make today stay
  open: a deskew failure, a realign request, a QSPI transaction that
  ends before its response, a bridge reset in the idle wait, a command
  retried outside its multiframe and a start slip on the egress lanes.

## Run on da9adb6

`make -C tb/coverage -j2` on da9adb6, 24 runs, every one with status 0
(top-level full 685 s, r2 214 s, short 92 s, resets 87 s, r6 65 s, c4 and
r8 44 s each, the unit benches below 52 s). The resets case now passes
every class, so the target exits without error. Line coverage is 97.3%
(3,889 of 3,996 lines), and 718 of 734 decision points within lines are
reached.

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/fgotn_pkg.sv` | 0 | 0 | no logic |
| `rtl/pin_map_pkg.sv` | 0 | 0 | no logic |
| `rtl/sync_bits.sv` | 7 | 7 | 100.0 |
| `rtl/reset_sync.sv` | 3 | 3 | 100.0 |
| `rtl/pulse_sync.sv` | 21 | 21 | 100.0 |
| `rtl/async_fifo.sv` | 29 | 29 | 100.0 |
| `rtl/reset_leaf.sv` | 4 | 4 | 100.0 |
| `rtl/async_fifo_ahead.sv` | 46 | 46 | 100.0 |
| `rtl/secded.sv` | 44 | 43 | 97.7 |
| `rtl/clock_reset.sv` | 68 | 68 | 100.0 |
| `rtl/clock_monitor.sv` | 50 | 50 | 100.0 |
| `rtl/frame_timer.sv` | 40 | 40 | 100.0 |
| `rtl/qspi_target.sv` | 65 | 60 | 92.3 |
| `rtl/reg_bridge.sv` | 103 | 91 | 88.3 |
| `rtl/command_processor.sv` | 320 | 319 | 99.7 |
| `rtl/host_interface.sv` | 116 | 111 | 95.7 |
| `rtl/rx_lane_align.sv` | 94 | 93 | 98.9 |
| `rtl/rx_frame_align.sv` | 284 | 265 | 93.3 |
| `rtl/lvds_rx.sv` | 0 | 0 | no logic |
| `rtl/container_delineator.sv` | 90 | 90 | 100.0 |
| `rtl/ingress_delineation.sv` | 117 | 116 | 99.1 |
| `rtl/store_pool.sv` | 123 | 122 | 99.2 |
| `rtl/arrival_timestamper.sv` | 438 | 436 | 99.5 |
| `rtl/loop_filter.sv` | 72 | 72 | 100.0 |
| `rtl/loop_engine.sv` | 252 | 248 | 98.4 |
| `rtl/mapper_fifo.sv` | 9 | 9 | 100.0 |
| `rtl/mapper_fetch.sv` | 132 | 125 | 94.7 |
| `rtl/mapper_pack.sv` | 135 | 129 | 95.6 |
| `rtl/mapper_front.sv` | 227 | 227 | 100.0 |
| `rtl/mapper_back.sv` | 650 | 638 | 98.2 |
| `rtl/justification_mapper.sv` | 0 | 0 | no logic |
| `rtl/service_counters.sv` | 80 | 79 | 98.8 |
| `rtl/tx_header_crc.sv` | 17 | 2 | 11.8 |
| `rtl/tx_frame_pacer.sv` | 111 | 111 | 100.0 |
| `rtl/egress_framer.sv` | 159 | 153 | 96.2 |
| `rtl/tx_lane_serializer.sv` | 66 | 58 | 87.9 |
| `rtl/lvds_tx.sv` | 0 | 0 | no logic |
| `rtl/converter_top.sv` | 24 | 24 | 100.0 |
| total | 3996 | 3889 | 97.3 |

Decision points within lines (ternary arms, implicit else): 718 of 734 reached.

Uncovered lines on da9adb6. Most groups are those of the table above,
moved by the changes since. The new or changed groups are marked.

| File | Lines | What | Reason |
|---|---|---|---|
| `rtl/secded.sv` | 30 | `stored_bit`, check-bit position | early `return` in a function, not counted by Verilator |
| `rtl/qspi_target.sv` | 140, 164-167 | stale response and frozen timeout status | no case ends a transaction before its response |
| `rtl/reg_bridge.sv` | 123-130, 152-158, 236 | reset or expiry before the request, stale acknowledge, `default` | no case makes them, and the `default` is unreachable |
| `rtl/command_processor.sv` | 793 | `default` of the command state machine | unreachable |
| `rtl/host_interface.sv` | 365, 368-369, 471, 474 | refused push and clear, reads of the reset count and load registers | the harness waits for ready and reads neither |
| `rtl/rx_lane_align.sv` | 216 | `default` of the lane state machine | unreachable |
| `rtl/rx_frame_align.sv` | 295-298, 338-344, 448-449, 528-534, 542 | deskew restart, `default`, realign request, counter clear, deskew failure count | no skew beyond the window, no realign or clear written |
| `rtl/ingress_delineation.sv`, `rtl/store_pool.sv`, `rtl/service_counters.sv` | 315, 295, 225 | read of an unmapped address | no case reads one |
| `rtl/arrival_timestamper.sv` | 1122, 1134 | read of the snapshot index, unmapped address | no case reads them |
| `rtl/loop_engine.sv` | 115-116, 127, 471 | loop tick held while a scan runs, `default` | every scan ends before the next tick; unreachable |
| `rtl/mapper_fetch.sv` | 182-184, 191-194 | `pair_code` and `pair_entry` | early `return` in a function, not counted by Verilator |
| `rtl/mapper_pack.sv` | 193-195, 198-200 | new: a frame start while the queue still drains the frame before, and the buffer switch after it | no case starts a frame before the queue is empty (README known issue 4) |
| `rtl/mapper_back.sv` | 449, 1662-1663, 1708-1710 | clears of the sweep maximum, trace drop count and counter path | no case writes the clear-counters control |
| `rtl/mapper_back.sv` | 767-769, 875, 909 | `count_of` idle and the saturations of the floor and of `move_after` (909 is new) | early `return` in a function, not counted by Verilator |
| `rtl/mapper_back.sv` | 1362 | urgent span of four or more | not reached in any case |
| `rtl/tx_header_crc.sv` | 11-29 | `serial_crc` and `crc_masks` | constant functions, evaluated only at elaboration |
| `rtl/egress_framer.sv` | 314-316, 472, 474-475 | aborted and late counts and their reads, read of the frames-built count | no frame is aborted, no share command is late, no case reads them |
| `rtl/tx_lane_serializer.sv` | 98-100, 114-116, 119, 139 | start slip, counter clear, slip count, inversion read | the egress pacing never slips, no clear written, no read |

The counter clears of `egress_framer.sv` now use the flip-flops'
synchronous reset, so its clear lines are counted with the reset and no
longer appear. The mapper bench ran all 136 of its tests, `hold_drain`
and `early_tick` among them. The top-level cases owed, held, heldhold,
split and the other cases outside `CASES` of `tb/coverage/Makefile` are
not among the coverage runs.

## Run on 3227dde

`time make -C tb/coverage -j2` on 3227dde, in 20 min 26 s of wall time on
a shared machine. 19 runs, every one with status 0 (top-level full 925 s,
r2 305 s, short 116 s, resets 108 s, r6 83 s, c4 62 s, r8 58 s, host 59 s,
the other unit benches below 8 s). Line coverage is 96.8% (4,078 of 4,212
lines), and 762 of 779 decision points within lines are reached. The
lowest files:

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/tx_header_crc.sv` | 17 | 2 | 11.8 |
| `rtl/container_delineator.sv` | 102 | 87 | 85.3 |
| `rtl/ingress_delineation.sv` | 129 | 113 | 87.6 |
| `rtl/reg_bridge.sv` | 103 | 91 | 88.3 |
| `rtl/tx_lane_serializer.sv` | 69 | 61 | 88.4 |

The two delineation files now hold the constant functions that build the
CRC masks, which run only at elaboration and count as uncovered lines, as
those of `tx_header_crc.sv` did before. The list of uncovered lines above
was not redone for this run.

## Run on f3125b1

`make -C tb/coverage` in a clean clone of f3125b1 (31 minutes) gave the
same totals as on 3227dde: 4,078 of 4,212 lines (96.8%), and 787 of 804
decision points within lines reached. The per-file table was not compared
line by line with the one above.
