# Crossing weaknesses and the routed crossing check

Commits: base + 448471c (RTL and cdc benches), 9d72e58 (SDF check, table,
`make crossings`, planted faults), a1e36f2 (form of the lock level check)
and the commits of this record.

## Bridge request after a pause of rx_sclk

A bridge access ends with timeout after 256 ctrl cycles, and the clock
monitor flagged a stopped clock only at its window check, up to 41 us later.
A pause of rx_sclk between the two left the request in the rx end's
synchronizer, and the rx end carried it out when the clock came back.

The monitor (`rtl/clock_monitor.sv`) now counts a heartbeat in each measured
domain (bit 4 of a free-running 5-bit count) and samples it in ctrl. When it
has not moved for 32 ctrl cycles (640 ns), `clock_lost` rises at once.
`clock_lost` already resets the domain end of the bridge asynchronously, so
the access ends with reset and the request is dropped while the clock is
still stopped. The flag falls as soon as the heartbeat moves again, and the
window check is unchanged. `rtl/reg_bridge.sv` was not changed.

`tb/unit/cdc/tb_bridge_pause.sv` wires the bridge and the monitor as
`host_interface` does, stops rx_sclk for 8 us while the request sits
between the two synchronizer flops, and then runs 12 trials that start the
next access at steps of 170 ns across the return of the clock. On base:

```
FAIL access caught by an 8 us pause ends with reset (status 1)
FAIL access caught by the pause not carried out (1 times)
FAIL trial 0: caught access ends with reset (status 1)
FAIL trial 0: caught access carried out 1 times
...
34 passed, 22 failed
```

On 448471c: `56 passed, 0 failed`. The double execution of the next
access, the other half of the weakness, needs the return to fall within
one ctrl cycle of the next start and was not seen in the 12 trials on base.
Each trial checks it.

## rx lock level

`rx_lock_level` was the decode `lock_state == LOCKED`. Yosys extracts that
state machine and recodes it one-hot (`rx.yosys.log` of the rx OOC run:
"mapping auto encoding to `one-hot` for this FSM"), so the synchronizer
happened to sample a flop. It is now a flop of its own in
`rtl/rx_frame_align.sv`, set and cleared with each transition into and out
of LOCKED, with the same timing as the decode. A simulation check in the
same file compares it with the decode in every rx cycle.

The new `sources` target of `tb/unit/cdc` (`sync_sources.py`) synthesizes
`rx_frame_align`, `frame_timer` and `clock_monitor` as the flow does and
again with FSM extraction off (`setattr -set fsm_encoding "none" w:*`), and
requires the first flop of every `sync_bits` to sample a flop, a port or a
constant. On base the run without FSM extraction fails:

```
FAIL u_lock_sync.meta[0] samples the output of LUT4 rx_lock_level_LUT4_Z, not a flop
12 synchronizer bits sample a flop, port or constant, 1 failed
```

and the flow run passes, as above. On 448471c both pass (13 bits each).

## Frame toggle

The toggle of `rtl/frame_timer.sv` has no reset, and its enable was the
decode of the cycle counter, which `tx_rst` clears asynchronously. The
decode is now taken one cycle early into `advance`, a flop without reset,
and the toggle uses it. Only `advance` can catch the reset in its setup
window. Starts keep their timing: 18 tx cycles after a reset release, then
every 300.

`tb/unit/cdc/tb_frame_timer.sv` asserts tx_rst 0.1 to 0.45 ns before the
edge that ends a frame (8 times), before the edge after `FRAME_TX - 2`
(8 times) and at 20 points across the frame, and requires that the toggle's
enable never changes within 0.5 ns before a tx edge. It also checks the
start spacing and that core and loop ticks take the tx number. On base:

```
FAIL toggle enable still 0.5 ns before a tx edge (8 edges)
7 passed, 1 failed
```

On 448471c: `8 passed, 0 failed`.

## Routed crossing check

`scripts/crossing_check.py --sdf` finds the worst routed delay into every
flop input clocked by another domain, using the SDF reader of
`scripts/sdf_paths.py` behind a line check that stops on any SDF line of an
unknown form. The table "Routed bounds" of `doc/crossings.rst` has a fifth
column: `all` for the 26 pair rows, and instance paths for 86 new crossing
rows, one per crossing of the document and clock pair. `make crossings`
writes the SDF of `$(BUILD)/pnr/seed$(SEED)` and runs the check.

Run on the routed netlist of seed 6 of a9fa66a from round 8 of `make seeds`,
placed at `build/flow/pnr/seed6/routed.json` (`make crossings`, 77 s):

```
FAIL     ref_clk -> rx_sclk           7.00     6.67  u_clock_reset.u_rx_rst, u_rx_rst, u_lvds_rx.g_lane_rst[*].u_leaf, u_lvds_rx.u_fifo_rst (12 inputs, ...)
FAIL     ctrl_clk -> rx_sclk          6.78     6.67  u_clock_reset.u_rx_rst, ... (12 inputs, ...)
FAIL     ctrl_clk -> rx_sclk          7.44     6.67  u_host.u_rx_bridge_rst (4 inputs, ...)
MISSING  rx_sclk -> ctrl_clk                  20.00  u_host.u_monitor.g_domain[0].u_beat_sync: no routed path of the pair launched or captured there
MISSING  core_clk -> ctrl_clk                 20.00  u_host.u_monitor.g_domain[1].u_beat_sync: ...
MISSING  loop_clk -> ctrl_clk                 20.00  u_host.u_monitor.g_domain[2].u_beat_sync: ...
MISSING  tx_sclk -> ctrl_clk                  20.00  u_host.u_monitor.g_domain[3].u_beat_sync: ...
FAIL     core_clk -> rx_sclk          6.83     6.67  u_lvds_rx.u_align.u_fifo (7 inputs, ...)
FAIL     core_clk -> rx_sclk          6.83     6.67  all (7 inputs, 0 in no crossing row, ...)
FAIL     ctrl_clk -> async            8.91     8.00  all (9 inputs, 9 in no crossing row, worst ... -> host_irq_n$tr_io.T)
FAIL     ctrl_clk -> rx_sclk          7.44     6.67  all (74 inputs, 12 in no crossing row, ...)
FAIL     ref_clk -> rx_sclk           7.66     6.67  all (15 inputs, 2 in no crossing row, ...)
1103 cross-domain flop inputs in 26 pairs, 86 crossing rows and 26 pair rows in the document, 12 failed
```

78 crossing rows and 22 pair rows pass. The per-pair worst delays of the SDF
equal the `Max delay` lines of that run's log in 25 of 26 pairs; in ref_clk
to async the SDF adds the PLL reset inputs (6.26 against 5.97 ns). The log
mode on the same run (`python3 scripts/crossing_check.py
build/flow/pnr/seed6/nextpnr.log`) fails the same four pairs, 4 of 26.

| Pair | fc69a34 seed 3 (log) | a9fa66a seed 6 (log and SDF) | Bound |
|---|---|---|---|
| core_clk -> rx_sclk | 5.03 | 6.83 | 6.67 |
| ctrl_clk -> async | 6.05 | 8.91 | 8.00 |
| ctrl_clk -> rx_sclk | 2.80 | 7.44 | 6.67 |
| ref_clk -> rx_sclk | 2.02 | 7.66 | 6.67 |

The heartbeat rows are missing because the netlist predates them. The other
failures are real on that netlist and were left as they are: reset
assertions into rx_sclk flops on general routing, and IRQ_N to its pad.
Neither the bounds nor the rows were eased.

The check was seen to fail on its own bad inputs (`build/demo`, each diffed
against the normal output):

- the document with the tx_sclk to core_clk frame number bound lowered
  from 13.3 to 2.0 ns:
  `FAIL     tx_sclk -> core_clk          2.62     2.00  u_frame_timer.core_frame* (64 inputs, ...)`, 13 failed
- the document naming `u_lvds_rx.u_align.u_lock_level_sync` instead of
  `u_lock_sync`:
  `MISSING  rx_sclk -> core_clk                  10.00  u_lvds_rx.u_align.u_lock_level_sync: no routed path of the pair launched or captured there`, 13 failed
- the SDF with one `SETUPHOLD` line rewritten as `(SETUP (posedge M) (posedge CLK) (0:0:0))`:
  `FAIL 1 unparsed SDF lines, the first: build/demo/unparsed.sdf:422694: ...`

## Checks

| Check | Command | Result |
|---|---|---|
| cdc unit | `make -C tb/unit/cdc` | fifo 5, sync 6, ahead 3, bridge 56, frame 8 passed, 0 failed; sources 13, 13, 2, 2, 13 and 13 bits, 0 failed |
| lvds unit | `JOBS=1 make -C tb/unit/lvds` | 4126 passed, 0 failed (tb_lvds_rx 35 and 35, tb_egress 53) |
| host unit | `make -C tb/unit/host` | 356 passed, 2 failed, see below |
| lint | `make lint` | passes |
| top cases | `make -C tb/top build JOBS=2`, then `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <case>` | short 27, clocks 28, resets 29, r2 25, full 26 passed, 0 failed |
| planted faults, new | `python3 scripts/mutants.py run M083 M084 M086 --workers 1` | 3 caught (M083 and M084 by the bridge bench, M086 by the frame bench) |
| planted faults, rows of these files | `python3 scripts/mutants.py run M016 M033 M085 M023 --workers 1` | M016, M033, M085 caught by unit/lvds; M023 not judged, its check (unit/host) fails without the fault. In the copy with the host bench changed as below, M023 is caught. |
| table | `python3 scripts/mutants.py verify` | every row matches exactly one line |

The top cases ran on the build of 448471c. a1e36f2 changed only the form of
the simulation check in `rx_frame_align`. After a rebuild on a1e36f2
(`make -C tb/top build JOBS=1`) all five passed again with the same counts
(short 27, clocks 28, resets 29, r2 25, full 26 passed, 0 failed).

The host unit bench stops rx_sclk just after a monitor check and expects
the two reads of the stopped rx to end with timeout (0xA1). With the pause
check the monitor flags the clock within 640 ns and the reads end with reset
(0xA2), as `doc/interface.rst` gives for a loss of the clock during an
access:

```
FAIL at 18169227 ns: read of stopped rx: status 0xa2
FAIL at 18185627 ns: second read of stopped rx: read 0x1004 status 0xa2 data 0x00000000, want 0xa1 0x00000000
356 passed, 2 failed
```

The bench is outside this change and stays as it is, a listed miss. A copy
of the tree with the two expected statuses changed to `ST_RESET` (lines
1021 and 1024 of `tb/unit/host/tb_host.sv`) passes, 358 passed, 0 failed,
so nothing else in that bench changes.

## Unit timing out of context

rx and egress with `OUT=... SEEDS=<n> UNITS=rx bash
tb/unit/lvds/ooc/run_ooc.sh` (and `UNITS=egress`), one seed at a time, on
base and on 448471c. host_interface with the commands of
`runs/ooc-host.md` (`tribuf -formal`, `clocks_host.py` at x 1.33, `--placer
static`), on base and on 448471c. Fmax from the last report of each log:

| Unit, clock | Base, seeds 1 and 2 | Now, seeds 1 and 2 | README |
|---|---|---|---|
| rx_frame_align, rx_clk (200 MHz) | 219.49, 220.75 | 231.21, 224.97 | 209.4 to 237.9 |
| host_interface, ctrl_clk (66.5 MHz) | 88.61, 87.67 | 86.10, 86.84 | 85.3 and 83.3 |
| egress, tx_sclk (200 MHz) | 199.36, 205.51 | 192.90, 228.78 | 201.3 and 203.5 |
| egress, core_clk (133 MHz) | 158.60, 158.93 | 148.04, 144.18 | 143.8 and 143.7 |

The host change (heartbeat and pause flag) costs about 1.5% of ctrl_clk
on these seeds and stays above the README figure. The egress unit holds
`frame_timer`, whose change is one flop in the tx domain. Its critical paths
on these runs are in the framer and the pacer (`u_framer.u_pacer.word_start`
to `send` for tx_sclk on seed 1, `u_framer.stage_word` and `u_framer.frame`
for core_clk), not in the frame timer, so we take the spread as placement
noise. It was not run on more seeds.
