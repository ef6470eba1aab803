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
- The model decides word validity from positions as the mapper does. Its
  unit tests, written from the specification, pass 25960 of 25960
  (`make -C tests/model test` on 3fa686c).
- Every RTL unit at full size with its own self-checking testbench. The
  mapper's passes 136 of 136 with the store word without tags, the
  packer write queue, its test of a hold after the finish and its test of
  an early tick during the sweep (`runs/mapper-ram.md`).
- Top-level cases through the pins against the model, on the RTL of 294c2c3
  (`make -C tb/top build`, then `build/tb-top/obj/tb_top
  +verilator+rand+reset+2 --case <name>`, `runs/tb-top-cases.md`): short
  27/27, admit 26/26 (R3), move 28/28 (R4), readd 25/25 (C3), d1 25/25,
  accept 28/28 (duplicate, stale, out-of-window and a lost run of more than
  64 containers), secded 25/25, clocks 28/28, epochs 25/25 (20 re-centers
  of one service), resets 29/29, c4 28/28, r2 25/25, r6 25/25 and r8 26/26.
  On a0cdf57 with the testbench and model fixes for the tx holdover, the
  timestamper's cycle count, the lost wait word, forced releases, the
  counters and the command cancels, held 29/29, heldhold 30/30 and split
  24/24 pass, and every case above passed again with the same counts
  (section "Held, heldhold and split passing" of `runs/tb-top-cases.md`).
  The model's unit tests then pass 25963 of 25963, and the full case (512
  services, 4.0000 Gb/s) passes 26/26 on the same build.
  With the command processor's owed cancel kept through a ctrl reset, owed
  passes 24/24 (22/24 on the RTL before, `tables` and `commands` failing),
  and split, c4, resets, short, admit and move pass with the counts above
  (section "Cancel owed across a ctrl reset" of `runs/tb-top-cases.md`).
- First-cycle accesses after a lone reset of rx, core, loop, tx and ctrl
  pass, and after an rx reset every ingress pair takes the marker of the
  first frame (`make -C tb/first_cycle`, `runs/tb-first-cycle.md`).
- Four-state run under Icarus after reset (`runs/fourstate.md`, in CI).
- Planted faults: the CI table (`tests/mutants/table.csv`) fails on any
  surviving fault not argued equivalent; the testbench plants of
  `make -C tb/top planted` are in `runs/tb-top-planted.md`.
- Clock crossings, clock and reset plan, I/O budgets and floorplan are
  written (`doc/crossings.rst`, `doc/clocks_resets.rst`, `doc/io_budget.rst`,
  `doc/floorplan.rst`).

Unit timing out of context (target x 1.33):

| Unit | Clock, target | Fmax | Record |
|---|---|---|---|
| loop engine, integral held at the clamp | loop, 107 MHz | 127.2 and 132.3 MHz (two seeds) | `runs/ooc-loop_engine.md` |
| store pool, 64 block RAMs, five read cycles | core, 133 MHz | 151.2 to 154.5 MHz | `runs/ooc-ingress.md` |
| timestamper | core, 133 MHz | 137.6 and 138.0, 132.94 on seed 3 (missed) | `runs/ooc-ingress.md` |
| mapper, registered issue path | loop 107, core 133 MHz | 117.5 to 118.2, 135.0 to 136.2 MHz | `runs/ooc-justification_mapper.md` |
| mapper, one packer bank, position copy in distributed RAM | loop 107, core 133 MHz | 116.95 and 117.19, 135.28 and 133.19 MHz (two seeds, 61cc461) | `runs/mapper-ram.md` |
| rx_frame_align | rx, 200 MHz | 205.9 to 214.5 MHz | `runs/tb-first-cycle.md` |
| egress framer, lvds_tx | tx_sclk, 200 MHz | 201.5, 227.8, 197.6 (missed on seed 3) | `runs/ooc-lvds.md` |
| host interface | ctrl, 67 MHz | 83 to 86 MHz | `runs/ooc-host.md` |

What is not met:

- Area. The die packs at 71,397 of 83,640 LUT positions (85%) and 195 of
  208 DP16KD on 294c2c3, against 70% and 176 (`runs/pnr-reset-leaves.md`,
  run C). Each mapper there took 19 DP16KD. With the position copy in
  distributed RAM and one packer bank behind a write queue it takes 16
  DP16KD and 10,087 LUT positions out of context, against its budget of 8
  and 5,000 and a die share of 14 (`runs/mapper-ram.md`, dc4327c). `make
  synth` on b46c42d gives 183 DP16KD and 75,675 LUT positions for the die
  (not placed). `doc/spec.rst` (Mapper structure, Cost against the budget)
  derives the memories and why the two-bank ring that would reach 14 was
  rejected.
- Timing of the whole die. No run of the current RTL has routed. On 294c2c3
  three of four seeds hung in strict legalisation with the floorplan, and
  the fourth was stopped at 314,629 arcs left after 8,197 s of router1
  (`runs/pnr-reset-leaves.md`). The last routed figures are those of
  fc69a34: core_clk 80.9 MHz against 100, loop_clk 79.6 against 80,
  rx_sclk 139.4 against 150 and tx_sclk 122.6 against 150, ctrl_clk and
  ref_clk met, no hold violation (`runs/pnr-fc69a34.md`).

## Known issues

1. The die misses its area targets (85% of LUT positions and 195 DP16KD
   against 70% and 176 on 294c2c3) and no clock of the data path has closed
   on it. The mappers take 34,677 LUT positions and 76 DP16KD, the
   timestampers 10,625 and 16, the loop engines 9,617 and 20
   (`scripts/area_by_unit.py`, `runs/pnr-reset-leaves.md`). The position
   copy and the packer bank have since moved, which brings each mapper to
   16 DP16KD at 953 more LUT positions out of context
   (`runs/mapper-ram.md`), so four mappers would make the die 183 DP16KD.
   The two ring banks with the partly sent word were rejected (review row
   M15). Review rows M1, M2, M3, M9 and M15 of `doc/design_review.rst` stay
   open.
2. The held and heldhold cases pass. For the ingress frame in which the
   core hold ends, the testbench takes the timestamper's flag of a lost wait
   word, because it cannot place the end of the hold against word 1 to the
   cycle. It applies that rule only after a core hold, although the
   specification gives it for a return of frame lock too. The counter check
   does not allow for events still queued in the counter unit at a core
   reset, and the cases with a core reset other than heldhold do not read the
   counters.
3. The split case passes with the command processor's cancels taken into
   the model. Only the cancel of an add whose n0 is still ahead occurs in a
   case. A cancel sent after n0 has passed cannot be followed by the model,
   because the command was in force on one side for part of a multiframe.
4. After an rx reset the lane aligner takes the first gearbox word as the
   zero word of the IDDRX2F output register and skips it for the inverted
   match. This holds for the simulation model, which gives one such word. If
   the primitive gave more zero words after its reset, a straight pair whose
   marker came with the first data would match inverted and align one frame
   late (`runs/tb-first-cycle.md`). It has not been checked on hardware.
5. Closed. The `mapper_pack` assertion "push of 17 bytes" in the
   first-cycle bench came from the first clock edge after power-up, where
   the sweep's commit valid had no value yet and wrote a random state and B
   into one position word per group. A fresh service keeps state and B as
   configuration, so that service was packed as acquiring with B = 18. The
   commit's writes are now gated with the hold. On 2437113 every domain
   passes with the default seed, and rx with seed 4, without the assertion
   (`runs/tb-first-cycle.md`). The bench's target still runs seed 1.
6. With the floorplan, two of four seeds on 88382bd and three of four on
   294c2c3 hung in strict legalisation (`runs/pnr-floorplan.md`,
   `runs/pnr-reset-leaves.md`). The regions leave too little room at 85% of
   the LUT positions.
7. The router's time varies with the seed by a factor of three or more, and
   two runs of one seed once placed differently, so a rerun of `make seeds`
   may not reproduce the routed seeds of the records.
8. The largest line framer wait at full load was 39 slots against the
   assumed 40. Services at standard rates that start together realign about
   once a second and wait far beyond 40 slots. The aligned-grid statistics
   cases apply the per-class bars of the specification's wait table
   (`runs/stats-cases.md`).
9. Closed. The statistics case of re-rates passed 11 of 12 bars, because
   the integral wound up while F sat at its clamp after a re-rate from 50 to
   1.5 Mb/s. The loop now holds the integral while F is at the clamp and
   the sample would push it further in, and the case passes 12 of 12 with
   that service back in its band 73,881 frames after n0 against its
   allowance of 151,328 (`runs/stats-cases.md`, section "Integral held at
   the clamp").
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
13. A cancel still owed by the command processor is kept through a ctrl
    reset and sent once its side is up (case owed). Only the cancel of an
    add owed to the loop occurs in a case. The restart of the holdover
    timeout at a re-rate is now specified (`doc/spec.rst`, Holdover). The
    timestamper did not restart it and was changed to the rule the
    statistics driver already followed. A re-rate applied late after a core
    reset restarts the count in the step that applies it, which no testbench
    case reaches.
14. The clock monitor case forces the monitors' internal counts to reach
    the off-frequency limits in a short run; it does not run a clock off
    frequency for a whole window.
15. Line coverage (97.1%) was measured on the RTL of 79ace3a and the netlist
    smoke test on an earlier netlist (`runs/coverage.md`,
    `runs/netlist-smoke.md`). Neither has been rerun on the current RTL.
16. `doc/crossings.rst` lists three weaknesses that have no fix: a bridge
    request seen after a pause of rx_sclk shorter than the monitor's window,
    the decode of `rx_lock_level`, and the frame toggle of the frame timer
    without a reset. nextpnr reports only the worst path of each clock pair.
17. The area cuts of the earlier fit were checked by lock-step comparison
    against the former RTL on random traffic. Those harnesses were build
    products and are not in the repository, and they are simulation, not a
    proof of equivalence.
18. A cut of the LVDS receive side (-18% LUT positions) missed the rx_sclk
    aim of 200 MHz out of context and was left out.
