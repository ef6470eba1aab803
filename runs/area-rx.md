# Receive side: lane skews measured one lane at a time

The receive aligner measured the nine lanes' skews in parallel: nine 9-bit
distances to pair 0, two fold compares and a fold adder per lane, a tree of
seven minimum compares, nine lags and eight range compares, about 270 CCU2C
in all. The measurement runs once per acquisition and the sequencer waits
for it, so we moved it into `rtl/rx_skew_calc.sv`, which takes one lane at a
time through one subtractor, one fold and one minimum compare, and then the
delays and range checks one lane per cycle. The acquisition now spends 37
rx_sclk cycles in its calculation state instead of 10 (about 13 byte
times more), and every output of the aligner is unchanged.

## Design

- First pass, one lane every second step: the lane's index is selected
  (registered), its distance to pair 0 is taken, the wrap flags are
  registered, the distance is folded into -75..74 and stored, and its compare
  with the running minimum is registered before the minimum is updated. With
  a lane every second step, the next lane's compare sees that update, so
  every path is a single cycle and none is multicycle.
- Second pass, one lane per step from step 22: the stored distance is
  selected, the lag to the minimum taken, the range checks registered and
  the delay, the bad flag or the frame window written.
- Equal distances keep the lowest pair, as the compare tree did.
- The module raises `done` at step 36, and the sequencer goes to its apply
  state on it. The last output is written at step 34 and `deskew_usable` is
  registered from it at step 35.
- The frame-lane flag is now sampled with the frame lane's lag, about ten
  cycles before the apply state, where the parallel form sampled it
  continuously. The flag changes at most once per frame.
- The ring read address `write_ptr - 1 - delay` became `write_ptr + ~delay`,
  one adder per lane. The two chained subtractions had become the unit's
  critical path once the measurement was smaller (194.7 to 197.5 MHz).

## Area

`yosys -p "read_slang <syn/rtl_files.f without converter_top> --top rx_frame_align;
synth_ecp5 -top rx_frame_align -nowidelut -json rx.json"`, then
`python3 scripts/area_by_unit.py rx.json --top rx_frame_align --depth 1`:

| Netlist | LUT positions | LUT4 | CCU2C | DPR16X4 | FF |
|---|---:|---:|---:|---:|---:|
| 4d64971 | 4,078 | 2,726 | 460 | 72 | 2,892 |
| this change | 3,545 | 2,647 | 224 | 75 | 2,618 |

The instance is used once, so the die gains 533 LUT positions.

## Timing out of context

`UNITS=rx SEEDS="1 2 3" tb/unit/lvds/ooc/run_ooc.sh` (rx_sclk at 200 MHz,
core_clk at 133 MHz), routed Fmax:

| Netlist | rx_clk seed 1 | seed 2 | seed 3 | core_clk, lowest |
|---|---:|---:|---:|---:|
| 4d64971 | 207.73 | 205.93 | 214.45 | 296.1 |
| this change | 227.22 | 237.93 | 209.42 | 284.1 |

The intermediate steps missed 200 MHz on the paths named above: the step
count's compare in front of the lane select (150.6 to 157.1 MHz), the fold
compare and adder in one cycle (174.6 to 177.2), the minimum compare and
update in one cycle, and the lag compare with the frame flag (194.7 to
198.5).

## Checks

- `make -C tb/unit/lvds` passes 4,126 of 4,126: `tb_lvds_rx` 35 and 35
  (both skew variants), `tb_egress` 53 and the new `tb_skew_calc` 4,000.
  `tb_skew_calc` compares the module with a reference written from the
  specification's rule on 4,000 random snapshots that straddle the frame
  end, hold ties, put the latest pair at either end and go past the skew
  limit.
- `tb_skew_calc` fails on each of three planted faults, while `tb_lvds_rx`
  passed the first two of them on an earlier step:

  | Plant | Result |
  |---|---|
  | fold of a distance below -75 subtracts 150 | 380 of 4,000 fail |
  | second pass starts at step 14, before the minimum is final | 1,158 fail |
  | a later equal distance replaces the minimum | 1,004 fail |

- Every top-level case passes on 4fdfca9, the commit of this change
  (`make -C tb/top build`, then `build/tb-top/obj/tb_top
  +verilator+rand+reset+2 --case <case>`): full 26/26, resets 29/29, r2
  25/25, r6 25/25, r8 26/26, c4 28/28, short 27/27, admit 26/26, move 27/27,
  readd 25/25, d1 25/25, accept 28/28, secded 25/25, clocks 28/28, epochs
  25/25, held 29/29, heldhold 30/30, split 24/24, owed 24/24.
- `make -C tb/first_cycle` passes every domain. rx_locked rises in core in
  frame 5.053 after the rx release, as before.

The planted faults of `make -C tb/top planted` and the CI fault table were
not run on this change alone.
