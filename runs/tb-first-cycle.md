# First-cycle access after a reset of one domain

We ran the top-level first-cycle testbench on main at ceef9e7 plus the
uncommitted testbench (`tb/first_cycle/`):

```
make -C tb/first_cycle            # builds, then runs rx, core, loop, tx and ctrl one after the other
make -C tb/first_cycle planted    # the same five runs with the release held past the access
```

Verilator 5.046 builds the bench in about 60 s on three cores, and the five
runs take 25 s together (each about 240 us simulated, core about 400 us).
Icarus was tried first through `tb/top`'s four-state target and had not
reached the end of the power-up reset after about five minutes, so it was
stopped and not used.

Each run powers up through RESET_N with ingress frames on the lanes (a data
container with a good HEC in every slot, for CIDs that are not in the
table), waits for the store clear and 12 more frames, and then resets one
domain alone through SOFT_RESET. The reset vector is checked to show that
domain only, and a host read of the domain during its reset must end with
status reset. The register bus of a domain is driven by the testbench at
the domain end of the bridge (`rb_<domain>_*` of `converter_top`), because
the bridge's own domain end leaves reset three cycles after the domain and
then waits to see the request low, so it can never present a request in
the first cycle. Each access is read back from the pins afterwards.

## Results

| Domain | Port | Release | Arrival | Outcome | Result |
|---|---|---|---|---|---|
| rx | rx register bus, lvds_rx SCRATCH write | SOFT_RESET bit 0 | cycle 1 | one acknowledge after 2 cycles, reads back | pass |
| rx | lanes, frame whose word 0 starts in the first cycle | SOFT_RESET bit 0, line framer restarted at the release | bits 0 to 3 of word 0 in cycle 1 | pairs 0, 1, 3, 4, 6, 7 and the frame lane aligned in frame 2.019, pairs 2 and 5 in frames 4.018 and 3.019 | fail |
| core | core register bus during the store clear, one request to each of the 12 core unit selects and one write | SOFT_RESET bit 1 | inside the clear | select 0x0B (egress_framer) acknowledged | fail |
| core | container, store write and event ports during the store clear | SOFT_RESET bit 1 | inside the clear | no transfer | pass |
| core | core register bus, CID table address write, after the store clear | SOFT_RESET bit 1, first cycle with the core hold low | cycle 1 | one acknowledge after 1 cycle, reads back 0x5C3 | pass |
| loop | loop register bus, loop_engine 0 Kp of profile 7 write | SOFT_RESET bit 2 | cycle 1 | one acknowledge after 2 cycles, reads back | pass |
| tx | tx register bus, lvds_tx SCRATCH write | SOFT_RESET bit 3 | cycle 1 | one acknowledge after 1 cycle, reads back | pass |
| ctrl | QSPI pins, SCRATCH write with CS_N low in the first cycle | SOFT_RESET bit 4 | CS_N sampled in cycle 1, first SCK rise 2.5 cycles later | status OK, one access issued, reads back | pass |

No release was forced in the clean runs. Each transfer is timed to the
falling edge of the domain reset that the logic sees (`rx_rst`, `core_hold`,
`loop_rst`, `tx_rst`, `ctrl_rst`), which in simulation follows the QSPI
write deterministically.

```
FAIL rx: outcome, lanes: every pair aligned at the marker of the third frame (pairs late 000100100)
note: unit select 0x0b acknowledged during the store clear
FAIL core: core register bus during the store clear: 1 acknowledge(s) from 13 requests, none expected
first_cycle loop: passed
first_cycle tx: passed
first_cycle ctrl: passed
```

## Causes

The two late pairs are the pairs that the board inverts (RX_BOARD_INVERT
bits 2 and 5). The marker search needs the byte before the marker, which
is 0x00 on the wire and 0xFF on an inverted pair. That byte was sent during
the reset, and the gearbox and the aligner's history reset to zeros, which
stand in for the idle byte of a straight pair only. The inverted pairs
therefore find their first marker one frame later, and pair 2 also caught
a false match in the payload of frame 1. We tried to mask the bits that
came from the reset in a scratch copy of `rx_lane_align.sv`, and that
attempt made the straight pairs late as well, so the fix is not settled.

The egress framer's register port is reset by the core reset alone, as
`doc/units.rst` states, so it answers during the store clear, against the
rule in `doc/spec.rst` that no core port accepts a transfer until the clear
ends. Through the host this cannot happen, because the core bridge's domain
end is held by the core hold. Gating the framer and store requests with the
hold in a scratch copy of `converter_top.sv` (`&& !core_hold` on both
`reg_req` connections) made the core run pass, 10 of 10 checks.

## Planted late release

Under `+plant` the reset the logic sees is forced high again at its
release and let go just after a later clock edge, one cycle later for rx,
core, loop and tx and six cycles later for ctrl. Each run must then fail a
check of the access's outcome, and all five do:

```
planted rx: caught, FAIL rx: outcome, rx register bus (lvds_rx SCRATCH write): 0 acknowledge(s) in 16 cycles, first after 0 cycle(s); exactly one after 1 to 4 expected
planted core: caught, FAIL core: outcome, core register bus (CID table address write): 0 acknowledge(s) in 16 cycles, first after 0 cycle(s); exactly one after 1 to 4 expected
planted loop: caught, FAIL loop: outcome, loop register bus (loop_engine 0 Kp of profile 7 write): 0 acknowledge(s) in 16 cycles, first after 0 cycle(s); exactly one after 1 to 4 expected
planted tx: caught, FAIL tx: outcome, tx register bus (lvds_tx SCRATCH write): 0 acknowledge(s) in 16 cycles, first after 0 cycle(s); exactly one after 1 to 4 expected
planted ctrl: caught, FAIL ctrl: outcome, QSPI: SCRATCH write from the first cycle ends with status 15
```

With a hold of three ctrl cycles the QSPI write still passed, because the
target oversamples SCK and still sees a rise whose high phase outlasts the
reset. The plant for ctrl is therefore six cycles.

## Not covered

- The runs use `+verilator+seed+1`. With the default seed and with seed 6
  the random start values tripped the `mapper_pack` assertion "push of 17
  bytes" (18 with seed 6) at 177.5 us, about 1.3 us after the power-up
  clear, and the run stopped. The cause and its fix are in
  `runs/mapper-ram.md` (power-up write of the position table).
- The FIFO ports between domains (rx-to-core words, events, counts, tx
  words) and the command messages were not driven in a first cycle. Only
  their absence during the store clear is checked (containers, store
  writes, event pushes).
- No service was configured, so the ingress containers are dropped as
  unknown CIDs and the store, the mappers and the loop engines carry no
  service traffic during the resets.
- The lock after the rx reset (frame 7.05) is only checked to come within
  12 frames. The specification gives no frame count for frame lock.

## After the hold leaves (57d65f0)

`make -C tb/first_cycle` on 57d65f0, where the bench follows the core hold
leaf (`dut.delineation_hold`) and the store and framer register requests are
gated by the host hold (04f70bb):

| Domain | Result |
|---|---|
| rx | fail, the inverted pairs 2 and 5 still miss the first marker |
| core | pass, no acknowledge during the store clear |
| loop | pass |
| tx | pass |
| ctrl | pass |

The rx line stays a listed miss of CI (`syn/stages_misses.txt`).

## Inverted pairs after an rx reset

We ran everything below on the working tree of a0cdf57 plus this
change. The a0cdf57 figures come from the same commands on a clean checkout of
a0cdf57.

The marker search of `rx_lane_align` compares a 16-bit window that starts
with the idle byte ahead of the marker. After an rx reset that byte was sent
during the reset, so the aligner's history must stand in for it. The history
reset to zeros, which is the idle byte of a straight pair only. The gearbox
adds one more zero word, because the IDDRX2F output register is reset with
the lane, so the first word the aligner takes after the release is zeros and
the first marker bits arrive in the word after it.

The fix keeps a second copy of the history for the inverted match
(`history_ones`). It resets to ones and does not take the first word after
the release. The normal match still reads the zero history, and after four
words the two copies hold the same bits. The RTL still learns the polarity
from the markers alone, as `doc/pins.rst` requires, and `lvds_rx.sv` is
unchanged. `doc/spec.rst` now states that the bits held from the reset count
as the idle byte of either polarity.

The skip of the first word is needed. In a scratch copy where `history_ones`
also took that word, every straight data pair went late, because the four
gearbox zeros and the first one of its marker form the inverted pattern
behind the ones of the reset:

```
FAIL rx: outcome, lanes: every pair aligned at the marker of the third frame (pairs late 011111111)
```

The scratch copy was run with
`make -C tb/first_cycle RTL_ROOT=<copy> BUILD=<copy>/build rx`.

### Commands

```
make -C tb/first_cycle
make -C tb/first_cycle planted
JOBS=3 make -C tb/unit/lvds
make lint
make -C tb/top build JOBS=3
build/tb-top/obj/tb_top +verilator+rand+reset+2 --case short      # also resets and r8
make -C tb/top fourstate
JOBS=3 python3 scripts/mutants.py run M015 --workers 1
taskset -c 0-2 env SEEDS="1 2 3" UNITS=rx tb/unit/lvds/ooc/run_ooc.sh
python3 scripts/stages.py list
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 +verilator+seed+<n> +domain=<domain>
```

`tb/unit/lvds/Makefile` has no `ooc` target, so `make ooc` would report that
folder as failed. We ran its script directly with three seeds, pinned to
three cores.

### Results

| Check | a0cdf57 | with the change |
|---|---|---|
| first-cycle rx | fail, pairs 2 and 5 aligned in frames 4.018 and 3.019 | pass, every pair aligned in frame 2.019 |
| rx_locked in core after the rx release | frame 7.048 | frame 5.053 |
| first-cycle core, loop, tx, ctrl | pass | pass |
| first-cycle planted | rx, core, tx, ctrl caught, loop missed | rx, core, tx, ctrl caught, loop missed |
| `tb/unit/lvds` | not run | 126 passed, 0 failed |
| `make lint` | not run | passes |
| top-level short, resets, r8 | not run | 27/27, 29/29, 26/26 |
| four-state run | not run | passed, 833077 samples, 0 with X or Z |
| mutant M015 (`found` tied low) | not run | caught by unit/lvds |
| rx_clk out of context, seeds 1 / 2 / 3 (MHz) | 209.07 / 200.48 / 201.69 | 207.73 / 205.93 / 214.45 |
| rx core_clk out of context, seeds 1 / 2 / 3 (MHz) | not read | 311.43 / 296.12 / 313.87 |
| rx_frame_align LUT4 / TRELLIS_FF / TRELLIS_DPR16X4 | 2757 / 2756 / 72 | 2751 / 2892 / 72 |

```
a0cdf57: FAIL rx: outcome, lanes: every pair aligned at the marker of the third frame (pairs late 000100100)
change: PASS rx: outcome, lanes: every pair aligned at the marker of the third frame (pairs late 000000000)
change: rx.seed1: Info: Max frequency for clock   'rx_clk': 207.73 MHz (PASS at 200.00 MHz)
change: rx.seed2: Info: Max frequency for clock   'rx_clk': 205.93 MHz (PASS at 200.00 MHz)
change: rx.seed3: Info: Max frequency for clock   'rx_clk': 214.45 MHz (PASS at 200.00 MHz)
```

The a0cdf57 timing matches the figures of `runs/ooc-lvds.md` on every seed. The
flip-flop count rises by 136, which is the 15 bits of the copy in each of the
nine lanes plus one, so the nine first-word flags appear to have been merged.
The worst rx path is still the deskew ring read (`write_ptr` through the read
pointer to the ring output, 1.96 ns logic and 2.85 ns routing on seed 1), not
the marker match. The lanes of the first-cycle rx run also lock two frames
sooner, because the inverted pairs no longer hold the frame lock back.

With the run passing, first-cycle is off `syn/stages_misses.txt`, and
`python3 scripts/stages.py list` still reads the stage lists. The `list`
command does not read the misses file, so that file was read once through
the script's own `load_misses`, which returned no entries.

### Random start values

`mapper_pack` files were not changed. We ran the rx domain with each start
value below on a0cdf57 and on the change, and every domain on the change with
seeds 2, 3 and 5. The assertion fires during the 12 frames of traffic after
power-up, before any domain is reset, so the domain does not matter (the
default start values on core and seed 4 on ctrl trip at the same time and
place as on rx). Each
trip stops the run without a verdict line, which the Makefile counts as a
failure.

| Start values | Result on a0cdf57 and on the change |
|---|---|
| no `+verilator+seed` (default, the same on repeated runs) | "push of 17 bytes" in `g_group[1]` at 177.477 us, run stops |
| seed 4 | "push of 16 bytes" in `g_group[2]` at 177.237 us, run stops |
| seeds 1, 2, 3, 5, 6, 7, 8 | no trip |
| `+verilator+rand+reset+0` | no trip (change only) |

Seed 6 no longer trips on a0cdf57, where the earlier record saw 18 bytes. The
bench keeps seed 1.

### Not checked

- The planted loop run is not caught on a0cdf57 either. The bench forces
  `dut.loop_rst`, but loop engine 0 takes its reset from its group's own
  leaf (`g_group[0].u_loop_rst`), so the access is acknowledged after 2
  cycles and only the arrival check fails. The bench was left as it is.
- The IDDRX2F model gives exactly one zero word after its reset. If the
  primitive gave more, the straight pairs would match inverted once after a
  reset, as in the scratch copy above. This has not been checked on
  hardware.
- The full `make test`, synthesis and place and route of the whole die and
  the other top-level cases were not run. The comment above the history in
  `rx_lane_align.sv` was reworded after the timing, top-level and four-state
  runs. The first-cycle, unit and lint runs were repeated on the final file.

## Loop plant on the group leaf

Since each group took its own loop reset leaf, the loop plant forced a leaf
that loop engine 0 no longer reads, so the plant went uncaught. The bench
now holds `g_group[0].loop_rst`, which releases in the same cycle as
`loop_rst`, for the plant. On e0f809c plus this change, seed 1:

```
make -C tb/first_cycle build
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 +verilator+seed+1 +domain=loop +plant
FAIL loop: outcome, loop register bus (loop_engine 0 Kp of profile 7 write): 0 acknowledge(s) in 16 cycles, first after 0 cycle(s); exactly one after 1 to 4 expected
FAIL loop: outcome, loop_engine 0 Kp of profile 7 reads 0x00000000 status 0, 0x0003a5f1 written in the first cycle
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 +verilator+seed+1 +domain=loop
first_cycle loop: 8 checks, 0 failed
```

## Every domain on 2437113

The RTL of 2437113 has the aligner change, the mapper's commit writes gated
with the hold and the unit area cuts.

```
make -C tb/first_cycle              # seed 1
make -C tb/first_cycle planted
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 +domain=<d>    # default seed
build/first_cycle/obj/tb_first_cycle +verilator+rand+reset+2 +verilator+seed+4 +domain=rx
```

| Run | rx | core | loop | tx | ctrl |
|---|---|---|---|---|---|
| seed 1 | passed | passed | passed | passed | passed |
| seed 1, planted late release | caught | caught | caught | caught | caught |
| default seed | passed | passed | passed | passed | passed |
| seed 4, rx | passed | | | | |

No run printed the `mapper_pack` assertion ("push of"), which the default
seed and seed 4 tripped before the commit writes were gated with the hold.

On da9adb6 `make -C tb/first_cycle` passes every domain on seed 1 and
`make -C tb/first_cycle planted` catches every plant, as on 2437113.
