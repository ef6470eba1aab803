# OSU-to-fgOTN reverse interworking converter

FPGA image for the LFE5U-85F, speed grade 8, CABGA381, built with the open
flow (Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus). The converter takes
512 services at up to 4.0 Gb/s in total from the line framer on eight 600 Mb/s
LVDS lanes, writes each container into its service's page of an elastic
store, recovers each service's rate with a per-service digital PLL, and sends
every service on the fgOTN sub-slot bus on eight LVDS lanes timed from the
board's 25 MHz reference.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | behaviour, bus formats, loop arithmetic, resets, sizes and margins, model files |
| `doc/units.rst` | buses between the units and the register address map |
| `doc/interface.rst` | top-level ports, QSPI protocol, registers, colliding requests |
| `doc/pins.rst` | frozen pin and bank plan, board lane order and swaps |
| `doc/clocks_resets.rst` | clock and reset plan, reset leaves, start sequence |
| `doc/crossings.rst` | every clock crossing with its synchronizer and bound |
| `doc/io_budget.rst` | timing budgets of both LVDS buses, the host port and the reset and interrupt pins |
| `doc/floorplan.rst` | regions of the pre-place script and their reasons |
| `doc/flow.rst` | implementation flow and run records |
| `doc/design_review.rst` | faults found in the plan and in the changed design, fixes and covering tests |
| `model/README.md` | the bit-exact model, loop profiles and statistics driver |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

`.ci/run` installs what is missing and runs this command with an empty HOME.
It runs three lanes side by side. The checks lane runs the pin check, lint of
the shared primitives and of the whole design (Verilator, Icarus, Yosys
read_slang), the model build, the model's unit tests, the short statistics
run, every unit testbench under `tb/unit/` and the short top-level
testbench. The flow lane runs synthesis of the whole design and packing for
the device, and the faults lane the planted faults of
`tests/mutants/table.csv`. A stage listed in `syn/stages_misses.txt` still
runs and is reported as a miss.

Full-size runs are outside CI: `make -C model stats-full` (statistics),
`make -C tb/top release` (every top-level case), `make pnr`, `make seeds` and
`make release` (everything).

## Status

Every figure below names its record in `runs/`, and each record names its
commit and command. Where a commit is given here, the command is the one of
that record.

What is built and passes:

- Bit-exact model with its statistics driver. At full size (512 services,
  4.0 Gb/s, mixed rates 1.5 to 50 Mb/s, sources over +-100 ppm, ingress clock
  at +100 and -100 ppm, freely drifting phases, 20 s each) the worst
  `|fill - S|` at releases in steady state is 8 bytes against the 16-byte bar,
  with no overflow, underflow or segment overrun, and the largest line framer
  wait is 39 slots (`runs/stats-full.md`). Holdover of 1 s and of 30.2 s
  with relock, timestamp wrap, a group at its admission limit, delete and
  re-add, store bit errors, commands under traffic and late waits are in
  `runs/stats-cases.md`.
- The model's unit tests, written from the specification, pass
  26019 of 26019 (`make -C tests/model test` on da9adb6).
- Every RTL unit at full size with its own self-checking testbench. The
  mapper's passes 236 of 236, with the tests of the frame after an early
  tick (early_tick_next), the packer queue's worst case of 63 waiting words
  and a start while it drains with every service fed (queue_peak), a hold
  after the finish (`runs/area-pack.md`) and the largest admissible group
  load (fetch_limit, `runs/mapper-peak.md`), and a check of every store
  read against its service's ring window (`runs/m062.md`). The receive side's skew measurement has a unit test
  of 4,000 random snapshots against a reference (`runs/area-rx.md`).
- Every top-level case through the pins against the model passes on
  a9fa66a, f3125b1 and 6433e4b (`runs/timing-fixes-6433e4b.md`), and on
  6055d37, 3227dde and the commits before them named in
  `runs/tb-top-cases.md` (`make -C tb/top build`, then
  `build/tb-top/obj/tb_top +verilator+rand+reset+2 --case <name>`):

  | Case | Classes | Case | Classes |
  |---|---|---|---|
  | short | 27 of 27 | c4 | 28 of 28 |
  | admit | 26 of 26 | r2 | 25 of 25 |
  | move | 27 of 27 | r6 | 25 of 25 |
  | readd | 25 of 25 | r8 | 26 of 26 |
  | d1 | 25 of 25 | held | 29 of 29 |
  | accept | 28 of 28 | heldhold | 30 of 30 |
  | secded | 25 of 25 | split | 24 of 24 |
  | clocks | 28 of 28 | owed | 24 of 24 |
  | epochs | 25 of 25 | full | 26 of 26 |
  | resets | 29 of 29 | | |

  full carries 512 services at 4.0000 Gb/s. admit is R3, move R4, readd C3,
  accept covers duplicate, stale, out-of-window and a lost run of more than
  64 containers, epochs has 20 re-centers of one service, held and heldhold
  drive the held-drop branches of the acceptance check and read register
  0x021, split keeps the loop domain in reset past the resend deadline, and
  owed resets ctrl while a cancel is still owed to the loop
  (`runs/tb-top-cases.md`). `make -C tb/top planted` catches 44 of 44
  plants on ba1d1e5, on 6433e4b and on the trees of the fetch rate fix, the
  loop engine cut, the registered store grant and the fetch's stage two.
- First-cycle accesses after a lone reset of rx, core, loop, tx and ctrl
  pass, every planted late release is caught, and after an rx reset every
  ingress pair takes the marker of the first frame (`make -C
  tb/first_cycle`, `runs/tb-first-cycle.md`; run again on 3394473 and
  f3125b1).
- Line coverage of the RTL over the top-level cases and unit testbenches is
  96.8% (4,078 of 4,212 lines) on 3227dde and again on f3125b1, against
  the bar of 90% (`make -C tb/coverage`, `runs/coverage.md`).
- The synthesized netlist runs the smoke case and equals the RTL on every
  egress edge and QSPI edge (`make -C tb/netlist`, `runs/netlist-smoke.md`,
  3227dde; `runs/timing-fixes-6433e4b.md`, 6433e4b and f3125b1).
- Four-state run under Icarus after reset (`runs/fourstate.md`, in CI).
- Planted faults: the CI table (`tests/mutants/table.csv`) fails on any
  surviving fault not argued equivalent; the testbench plants of
  `make -C tb/top planted` are in `runs/tb-top-planted.md`.
- Clock crossings, clock and reset plan, I/O budgets and floorplan are
  written (`doc/crossings.rst`, `doc/clocks_resets.rst`, `doc/io_budget.rst`,
  `doc/floorplan.rst`).

- Closure. On a9fa66a, the RTL of this release, the committed seed 6
  meets every clock with no hold violation (core_clk 105.83 MHz, rx_sclk
  168.07, tx_sclk 170.44, loop_clk 92.15, ctrl_clk 84.25, ref_clk 170.44)
  and `ecppack` packs its bitstream; of the sweep seeds, 1 and 4 meet every
  clock and 5 misses tx_sclk (141.78 MHz); seed 2 missed core_clk (95.99)
  and seed 3 was stopped (`make seeds`, round 8 of `runs/pnr-d9fc4bf.md`,
  known issue 2). On f3125b1 seeds 6, 1, 5 and 2 met every clock and
  seeds 3 and 4 missed rx_sclk and core_clk (round 7).

Unit timing out of context (target x 1.33):

| Unit | Clock, target | Fmax | Record |
|---|---|---|---|
| loop engine, due table of n0[15:9], K x e in 36 bits | loop, 107 MHz | 136.6 and 131.4 MHz (two seeds) | `runs/area-due.md` |
| loop engine, event FIFO selecting among registered pointers (6433e4b) | loop 107, core 133 MHz | 136.39 and 143.14, 193.69 and 215.80 MHz | `runs/timing-fixes-6433e4b.md` |
| store pool, registered read grant | core, 133 MHz | 146.95 and 149.70 MHz (two seeds) | `runs/ooc-grant.md` |
| timestamper, header on the first flag (a9fa66a) | core, 133 MHz | 151.40 and 151.03 MHz (151.88 and 153.73 on 6433e4b) | `runs/timing-fixes-6433e4b.md` |
| mapper, registered queue empty flags (f3125b1) | loop 107, core 133 MHz | 121.01 and 119.70, 146.71 and 142.35 MHz (seeds 1 and 2) | `runs/timing-fixes-6433e4b.md` |
| counters | core, 133 MHz | 156.6 and 160.6 MHz | `runs/area-units.md` |
| rx_frame_align, serial skew measurement | rx, 200 MHz | 209.4 to 237.9 MHz (three seeds) | `runs/area-rx.md` |
| egress framer | tx_sclk 200, core 133 MHz | 201.3 and 203.5, 143.8 and 143.7 MHz | `runs/area-units.md` |
| host interface, cancel kept over a ctrl reset | ctrl, 67 MHz | 85.3 and 83.3 MHz | `runs/tb-top-cases.md` |

What is not met:

- Area. On a9fa66a the die packs at 66,681 of 83,640 LUT positions
  (79.7%) and 183 of 208 DP16KD, against 70% and 176 (`make synth pack`,
  known issue 1). Each mapper takes 16 DP16KD and about 9,700 LUT
  positions against its budget of 8 and 5,000. `doc/spec.rst` (Mapper
  structure, Cost against the budget) derives the memories, the parts that
  keep the LUT positions there, and why the two-bank ring that would reach
  14 DP16KD was rejected.

## Known issues

1. The die misses both area targets: 66,681 of 83,640 LUT positions (79.7%)
   and 183 DP16KD against 70% and 176 on a9fa66a (`make synth pack`). The
   mappers take 38,729 LUT positions and 64 DP16KD, the loop engines 7,017
   and 20, the timestampers 5,522 and 16 (`scripts/area_by_unit.py` on
   a9fa66a). Five attempts have missed the targets: the fit of fc69a34
   (82.5% and 207 DP16KD, `runs/pnr-fc69a34.md`), the tagless store and
   reset leaves (85.4% and 195, `runs/pnr-reset-leaves.md`), the mapper
   memories with the unit cuts of da9adb6 (87.5% and 183,
   `runs/mapper-ram.md`, `runs/area-units.md`), the unit cuts of a3a9917
   (79.9% and 183, `runs/area-rx.md`, `runs/area-back.md`,
   `runs/area-fetch.md`, `runs/area-pack.md`, `runs/area-loop.md`,
   `runs/area-ts.md`), and the loop engine's due table and filter widths
   (-1,000 positions, `runs/area-due.md`), which the fetch rate fix of
   review row M22 (+550, `runs/mapper-peak.md`) and the timing fixes of
   this release took back. The mapper limits both. It takes about 9,700 LUT
   positions and 16 DP16KD against its budget of 5,000 and 8, and
   `doc/spec.rst` (Cost against the budget) gives the parts that keep it
   there. Moving its tables to distributed RAM trades about 530 LUT
   positions for each DP16KD. The two-bank ring that would reach 14 DP16KD
   cannot send what the model sends (review row M15). Review rows M1, M2,
   M3, M9 and M15 of `doc/design_review.rst` stay open.
2. Closure holds on the committed seed and two of the three sweep seeds of
   a9fa66a, with thin margins on some: seed 1 of f3125b1 met core_clk by
   +0.004 ns. The paths that still fail on other seeds are the fetch's
   stage-two flag loop (`two_ready` or `two_hit` through the issue select
   to `two_end_room` or `two_end_full`: -0.418 ns on seed 2 of a9fa66a,
   -0.262 ns on seed 4 of f3125b1), the single reset leaf of the tx pins
   (`u_pins_tx_rst` to the output registers of `tx_data[7]` and
   `tx_data[6]`, -0.387 ns on seed 5 of a9fa66a), and on 6433e4b the
   framer's FIFO read to the pacer's head flags (tx_sclk, -0.12 ns on seeds
   1 and 4). Seven rounds since d9fc4bf removed the other classes, each
   with its cause and fix in `runs/pnr-d9fc4bf.md`; round 6 (6433e4b)
   missed core_clk on all six seeds after a counter index fix added a
   decode in front of a RAM read, which f3125b1 took back. About two thirds
   of every failing path is routing at 80% of the LUT positions, and
   router1 takes 700 to 3,800 s with the seed; seed 3 of a9fa66a was
   stopped unrouted after 3,780 s.
3. A fetch queue entry that waits through its service's next commit still
   applies its skip to the window as moved by that commit, which can leave
   a valid word unread and send it as replacement bytes. Only the engine's
   rate of one entry per cycle keeps the queues short enough: under the
   unit test fetch_limit, the largest admissible group load, the normal
   queue peaks at 41 entries. Nothing detects a backlog of more than a
   frame (`runs/mapper-peak.md`).
4. Margins and checks of this release that rest on reasoning alone:
   the count intake's arrived flags complete one core cycle later than
   before, with a margin of about 12 core cycles derived from the pipeline
   depths, and no test moves the loop tick against the core tick
   (`runs/ooc-mapper-core.md`); the simulation check that a post never
   writes the pending-release slot that stage V0 reads in the same cycle
   was never seen to fire on a bad input (`runs/area-back.md`); the fetch's
   good rule at 32 words below the written end is covered by an exhaustive
   script, not by a test (`runs/area-fetch.md`); two ticks in a row
   without a sweep keep the buffer parity and are not detected, which only
   a core reset can cause, and its read reset clears the flags.
5. For the ingress frame in which a core hold ends, the testbench takes the
   timestamper's flag of a lost wait word, because it cannot place the end
   of the hold against word 1 to the cycle. It applies that rule only after
   a core hold, although the specification gives it for a return of frame
   lock too. The counter check does not allow for events still queued in
   the counter unit at a core reset, and of the cases with a core reset
   only heldhold reads the counters.
6. Only the cancel of an add occurs in a case (split, owed). A cancel sent
   after n0 has passed cannot be followed by the model, because the command
   was in force on one side for part of a multiframe. After a ctrl reset the
   host has no status bit that shows a cancel still owed, because STATUS bit
   14 reads 0. A re-rate applied late after a core reset restarts the
   holdover timeout in the step that applies it, which no case reaches.
7. After an rx reset the lane aligner takes the first gearbox word as the
   zero word of the IDDRX2F output register and skips it for the inverted
   match. This holds for the simulation model, which gives one such word. If
   the primitive gave more zero words after its reset, a straight pair whose
   marker came with the first data would match inverted and align one frame
   late (`runs/tb-first-cycle.md`). It has not been checked on hardware.
8. The router's time varies with the seed by a factor of three or more, and
   two runs of one seed once placed differently, so a rerun of `make seeds`
   may not reproduce the routed seeds of the records.
9. The largest line framer wait at full load was 39 slots against the
   assumed 40. Services at standard rates that start together realign about
   once a second and wait far beyond 40 slots. The aligned-grid statistics
   cases apply the per-class bars of the specification's wait table
   (`runs/stats-cases.md`).
10. The host reaches a domain through QSPI no earlier than 592 to 1,110 of
    the domain's cycles after its release (17,250 for core because of the
    store clear). The first-cycle bench drives each domain's port directly.
11. The bit order of IDDRX2F and ODDRX2F follows the primitives'
    documentation and has not been confirmed on hardware. The 300 MHz edge
    clocks are covered by `doc/io_budget.rst`, not by nextpnr.
12. A counter read completes within the specification's bound of 6 core
    cycles only while its input's queue of 32 displaced events has room. If
    32 reads met one unbroken run of events on an input (at least 50,000
    core cycles through QSPI), the bound would not hold. No case reaches it.
13. The clock monitor case forces the monitors' internal counts to reach
    the off-frequency limits in a short run; it does not run a clock off
    frequency for a whole window.
14. `doc/crossings.rst` lists three weaknesses that have no fix: a bridge
    request seen after a pause of rx_sclk shorter than the monitor's window,
    the decode of `rx_lock_level`, and the frame toggle of the frame timer
    without a reset. nextpnr reports only the worst path of each clock pair,
    and the routed check of the crossings was made on fc69a34 and not
    repeated on the netlists routed since.
15. The area cuts of the earlier fit were checked by lock-step comparison
    against the former RTL on random traffic. Those harnesses were build
    products and are not in the repository, and they are simulation, not a
    proof of equivalence. The unit cuts of `runs/area-units.md` and of this release rest on the
    unit and top-level testbenches.
16. A cut of the LVDS receive side (-18% LUT positions) missed the rx_sclk
    aim of 200 MHz out of context and was left out. The serial skew
    measurement of this release is a different, smaller cut (-13%) that
    meets it (`runs/area-rx.md`).
17. A timestamper's store address and data stay set for one cycle after a
    core reset that lands in a write, with the write enable already low. It
    is safe because one reset request holds all four groups, and no check or
    assertion covers it.
18. A ctrl reset from the reset pin or from a loss of PLL lock during a
    command batch does not wait for the batch, unlike one from SOFT_RESET,
    so the entry in flight can be taken by core, by loop or by both without
    the shadow recording it (`doc/interface.rst`, Colliding requests). No
    case drives it.
19. Behaviour that moved without a change at the pins: register 0x004 of
    each mapper reads the fixed sweep length of 141 cycles once a sweep has
    ended, not a measured one (a simulation check counts every sweep); the
    loop engine's trace gives e saturated to 16 bits; the receive aligner
    samples the frame lane's alignment flag about ten cycles before it
    applies the skews; a timestamper's walk step can land a cycle earlier or
    later and its snapshot is ready one cycle later; the packer's `fr_data`
    clears at the first clock edge of a read reset instead of at once.
20. The timestamper's unit testbench restarts its cycle count at a core
    reset, while the RTL count has no reset, as specified. A header sent
    before the first tick after a reset gets a release frame one off from
    the testbench's (`runs/area-ts.md`).
21. Synthesis merges registers and logic that are equal in the four engine
    groups into one copy that drives all four, which then crosses the die.
    The copies that showed in the routed paths carry keep (the mapper's
    120 - S, the core register request of each group, the tick and frame
    copies). `keep` does not stop one path: Yosys turns a case of constants
    into a ROM, moves a register in front of it behind it and merges the
    equal ROM registers of the groups; the mapper's counter read did this
    until f3125b1, which addresses the counter RAM without a decode
    (`runs/pnr-d9fc4bf.md`, round 6). Other data registers are still shared
    across groups (the timestampers' beat data and stage-0 fields, the
    mappers' arrival words) and were not seen failing.
22. The store read port grants one cycle after the request since the grant
    is registered, so a read arrives one cycle later after its issue. The
    margins that count cycles from issue to arrival are derived again in
    `runs/ooc-grant.md` and `doc/spec.rst` (Fetch), but no test moves a
    read to the edge of its margin. The mapper bench's check of store reads
    against the ring window (`runs/m062.md`) has one cycle of margin on
    the side of planted fault M062 and catches only the stale reads that
    leave the new window.
23. The netlist simulation models a non-zero INITVAL of a block RAM only in
    the 36-bit pseudo dual port, and its layout was not checked by a
    planted fault. From 6ab3ff2 to 3227dde the netlist smoke run stopped
    in its first cycle on the loop engine's initial state RAM and was not
    run (`runs/netlist-smoke.md`).
24. A routed seed can still miss rx_sclk or tx_sclk through a reset leaf
    placed far from its loads: seed 2 of c3c46a4 missed rx_sclk by 0.85 ns
    and tx_sclk by 0.16 ns, seed 3 of f3125b1 rx_sclk by 0.51 ns (the rx
    FIFO, which a9fa66a gives a leaf of its own), and seed 5 of a9fa66a
    tx_sclk by 0.39 ns (the one leaf of all tx pins, not yet split per pin)
    (`runs/pnr-d9fc4bf.md`).
