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

Figures below are from the runs named with them. Commits are those of this
repository.

What is built and passes:

- Bit-exact model with its statistics driver. At full size (512 services,
  4.0 Gb/s, mixed rates 1.5 to 50 Mb/s, sources over +-100 ppm, ingress clock
  at +100 and -100 ppm, freely drifting phases, 20 s each) the worst
  `|fill - S|` at releases in steady state is 8 bytes against the 16-byte bar,
  with no overflow, underflow or segment overrun, and the largest line framer
  wait is 39 slots (`make -C model stats-full` on e79ea63 with the model of
  2d644af, `runs/stats-full.md`). The frequency word moves by up to 251 ppm
  from sample to sample through the proportional term, and the held value
  `F_nom + I>>>8` is within 9.1 ppm of the source.
- Holdover of 1 s and of 30.2 s with relock, timestamps crossing 2^31 and
  2^32, a group at its admission limit with every source at +100 ppm
  (no overrun in 5,000,000 frames with M_carry = 4 bytes), and delete and
  re-add with no byte of the former customer sent (`runs/stats-cases.md`).
- Model unit tests written independently from the specification: 25960 of
  25960 pass (`make -C tests/model test` on 8735c7a).
- Every RTL unit at full size with its own self-checking testbench: loop
  engine, mapper, delineation, timestamper and store pool, LVDS edges and
  framer, host interface, clocks and counters, dual-clock FIFO.
- Top-level testbench through the pins with the line framer model, the
  fgOTN receiver and the arrival-event comparison against the model
  (`runs/tb-top-cases.md`). The full case carries 512 services at
  4.0000 Gb/s over 28,739 frames, 40,651 egress frames compared and
  17,129,463 stream checks, 23 of 23 passed, and the short case passes 24
  of 24, on the RTL of fc69a34. The review cases r2 (480 services added in
  one frame at full load), r6 (misaligned timestamp), r8 (lane order and
  swaps on both sides) and c4 (a stopped ingress clock) pass on the same
  RTL. Every one of the 32 planted faults of the testbench is caught on
  b66b9f6 (`make -C tb/top planted`).
- The whole design fits the device: 68,979 of 83,640 LUT positions (82.5%),
  72,334 TRELLIS_COMB (86.5%), 50,004 flip-flops, 207 of 208 DP16KD and 16
  MULT18X18D at pack (`make synth pack` on fc69a34; the cuts that got it
  there are in `runs/synth-fit.md`).
- The whole design places and routes with the committed LPF (all four
  seeds of `make seeds` on 03884ec, seeds 2 and 3 on fc69a34), and ecppack
  writes a bitstream from the routed configuration (`runs/pnr-routed.md`,
  `runs/pnr-fc69a34.md`, timing below).
- An I/O trial with the real gearing and PLL primitives on the frozen pins
  routes, meets every clock and packs (`make io-trial`, `runs/io-trial.md`).

Unit timing out of context (target x 1.33):

| Unit | Clock, target | Fmax | Record |
|---|---|---|---|
| loop engine, with the event age rule | loop, 107 MHz | 138 to 145 MHz | `runs/ooc-loop_engine.md` |
| store pool, 72 block RAMs | core, 133 MHz | 126 to 133 MHz (static placer), missed | `runs/ooc-ingress.md` |
| mapper, trimmed back | loop 107, core 133 MHz | 117 to 120, 135 to 141 MHz | `runs/ooc-justification_mapper.md` |
| mapper, trimmed front | loop 107, core 133 MHz | 110 to 118, 128 to 136 MHz (core missed on one seed of five) | `runs/ooc-justification_mapper.md` |
| delineation (shared CID table), timestamper | core, 133 MHz | 137 to 149 MHz | `runs/ooc-ingress.md` |
| lvds_rx | rx_sclk, 200 MHz | 199 to 216 MHz | `runs/ooc-lvds.md` |
| egress framer, lvds_tx | tx_sclk, 200 MHz | 184 to 214 MHz | `runs/ooc-lvds.md` |
| host interface | ctrl, 67 MHz | 83 to 86 MHz | `runs/ooc-host.md` |
| counters | core, 133 MHz | 175 to 177 MHz | `runs/ooc-host.md` |

What is not met:

- Timing of the whole die. On the RTL of this commit (fc69a34's netlist)
  two of four seeds of `make seeds` route, and core_clk reaches 79.8 and
  80.9 MHz against 100, loop_clk 79.6 and 75.8 against 80, rx_sclk 133.8
  and 139.4 against 150 and tx_sclk 107.6 and 122.6 against 150, on seeds 2
  and 3 (`runs/pnr-fc69a34.md`). ctrl_clk and ref_clk meet, and nextpnr
  reports no hold violation. On the earlier netlist of 03884ec all four
  seeds route, loop_clk meets on three and tx_sclk on two, and core_clk
  (83.0 MHz at best) and rx_sclk (137.0 MHz at best) miss on all four
  (`runs/pnr-routed.md`).
- The top-level resets case fails 1 of 27 classes (`runs/tb-top-cases.md`,
  known issue 2).

## Known issues

1. No clock of the data path closes on the full die. core_clk (80.9 MHz at
   best on fc69a34) misses in the issue engine of the mapper's prefetch,
   whose 12 to 15 LUT levels meet the spread of each mapper over the die, or
   in the core register read across the mappers. The mappers take half of
   the LUT positions and 80 of the 207 block RAMs, so each is placed in two
   or three patches. A pipeline stage between the sweep's commit and the
   issue engine, fewer RAMs per mapper and a registered read multiplexer are
   the next steps. loop_clk misses by the route of the loop tick to the four
   loop engines (0.06 ns on one seed), rx_sclk by the bridge address through
   the receive side's read multiplexer, and tx_sclk by the tx reset, which
   is not on a global line, across the die. The die is at 82.5% of the LUT
   positions and 99.5% of the block RAMs, and two of four seeds of
   fc69a34 did not finish routing in 5,500 s.
2. The top-level resets case fails 1 of 27 classes. After a tx reset the
   far end sees zeros on the lanes for about 24 us, and the receiver model
   needs markers in three frames in a row before it takes a frame, so it
   misses frames ne to ne+2 (4395 to 4397), which the RTL sends on time.
   Whether the far end must take frame ne is not stated by the
   specification. The held drop of the timestampers occurs once in the
   cases (during the tx reset), so the acceptance check's handling of a
   container near a change of rx_locked or of the tick, or inside the 255
   cycles after a core hold, has not run, and register 0x021 is not checked.
3. The largest line framer wait at full load was 39 slots against the
   assumed 40. Services at standard rates that start together, for example
   after a restart of the line framer, realign about once a second and wait
   far beyond 40 slots (15,521 bytes of underflow in the aligned-grid case,
   which applies no bar).
4. The store pool in 72 block RAMs misses the 133 MHz out-of-context aim
   (126 to 133 MHz), because the bank select follows the RAM's clock-to-out
   in one cycle; a fifth read cycle reached 144 to 151 MHz in a timing trial.
   The egress side met 200 MHz on one seed of three, limited by the flag
   path of the dual-clock FIFO; its real clock of 150 MHz is met. The
   trimmed mapper front missed core_clk on one seed of five out of context
   (127.7 MHz), in a path of the back.
5. A cut of the LVDS receive side (4,036 to 3,314 LUT positions, same
   outputs) missed the rx_sclk aim of 200 MHz (161.9 to 199.7 MHz), limited
   by the write loop of the dual-clock FIFO and a path of the lane aligner,
   and was left out.
6. The area cuts were checked by lock-step comparisons against the former
   RTL on random traffic. Those harnesses were build products and are not
   in the repository, and they are simulation, not a proof of equivalence.
7. After 16 re-centers of one service without a write to a word, an old word
   can pass the epoch and lap test. A lost run of more than 64 containers
   re-centers to avoid the same aliasing on the lap field.
8. After a loop reset the integral restarts from 0, and services below
   2.1 Mb/s were still up to 95 ppm off at the end of the faults case, with
   their fill inside the band.
9. The host cannot reach a domain in its first cycle after a reset through
   QSPI; the earliest access measured is 592 to 1,110 of the domain's
   cycles after release (17,250 for core because of the store clear).
10. Line coverage of the testbench has not been measured, the smoke test has
    not been run on the synthesized netlist, and the host testbench did not
    finish under Icarus within 8 minutes.
11. The I/O timing budgets of both LVDS buses and the 300 MHz edge-clock side
    of the gearboxes are not analysed by nextpnr and not yet written. The bit
    order of IDDRX2F and ODDRX2F follows the primitives' documentation and
    has not been confirmed on hardware.
12. A command delivered to one domain whose other domain stays in reset past
    the resend deadline can remain on one side only.
13. A host counter read can wait while both inputs of its counter group carry
    an event every cycle.
14. The statistics runs contain no store bit errors and no re-rate or share
    command under traffic, and the driver's timing inside a frame is its own
    assumption rather than the RTL's.
15. Four planted faults survive the host testbench and are listed as
    surviving in `tests/mutants/table.csv`: the QSPI status window (M020), the
    reset value of the bridge's unit select (M021), the reset of the shadow
    write address (M022, now harmless because the address is loaded every
    cycle) and the clock monitor's upper limit (M023).
16. The top-level testbench has no case yet for a share moved between groups
    with a re-rate under traffic, for two core resets in a row, or for a
    delete and re-add through the pins.
17. The read reset of the framer asserts through a loop of asynchronous
    resets (`read_busy` is cleared by `read_rst`, which waits for
    `read_busy`), which Yosys reports as a logic loop. It settles in one
    state by construction, and no timing arc of nextpnr runs through it, but
    it is not a plain reset tree.
18. An event that reaches the loop engine after a newer pending one still
    replaces it even when it is old and then dropped, so the service loses
    both; old events dropped at their visit are not counted.
19. nextpnr gives a global line that drives logic only lines 0 to 7, and the
    six clocks take lines 0 to 5, so only two resets can be global. The
    core hold and the loop reset are. Every other reset (up to 2,391 flops)
    is on general routing.
20. The router's time varies with the seed by a factor of three or more
    (3,416 to 10,803 s on 03884ec), and seeds 1 and 4 of fc69a34 still had
    about 200,000 arcs left when stopped after 5,600 to 5,800 s. Two runs
    of one seed once placed differently, so a rerun of `make seeds` may not
    reproduce the routed seeds of the records.
21. A register stage on the loop tick in each group would remove 4.8 ns of
    the loop_clk path, but Yosys merges the four identical stages into one.
