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
It runs, in order: the pin check, lint of the shared primitives and of the
whole design (Verilator, Icarus, Yosys read_slang), the model build, the
model's unit tests, the short statistics run, every unit testbench under
`tb/unit/`, the short top-level testbench, synthesis of the whole design,
packing for the device, and the planted faults of `tests/mutants/table.csv`.
A stage listed in `syn/stages_misses.txt` still runs and is reported as a
miss.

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
  (`runs/tb-top-cases.md`, on the RTL of 48866f7 and, for short, full and
  resets, of 41895e4). The full case carries 512 services at 4.0000 Gb/s
  over 28,739 frames, 40,651 egress frames compared and 17,129,463 stream
  checks, 23 of 23 passed. The short case (24 of 24) and the review cases
  r2 (480 services added in one frame at full load), r6 (misaligned
  timestamp), r8 (lane order and swaps on both sides) and c4 (a stopped
  ingress clock) pass. Every one of the 32 planted faults of the testbench
  is caught (`runs/tb-top-planted.md`).
- The whole design fits the device: 68,944 of 83,640 LUT positions (82.4%),
  72,291 TRELLIS_COMB (86.4%), 49,952 flip-flops, 207 of 208 DP16KD and 16
  MULT18X18D at pack (`make synth pack` on 41895e4; the cuts that got it
  there are in `runs/synth-fit.md`, with 48866f7 at 67,170 LUT positions).
- An I/O trial with the real gearing and PLL primitives on the frozen pins
  routes, meets every clock and packs (`make io-trial`, `runs/io-trial.md`).

Unit timing out of context (target x 1.33):

| Unit | Clock, target | Fmax | Record |
|---|---|---|---|
| loop engine, with the event age rule | loop, 107 MHz | 138 to 145 MHz | `runs/ooc-loop_engine.md` |
| store pool, 72 block RAMs | core, 133 MHz | 126 to 133 MHz (static placer), missed | `runs/ooc-ingress.md` |
| mapper, trimmed back | loop 107, core 133 MHz | 117 to 120, 135 to 141 MHz | `runs/ooc-justification_mapper.md` |
| mapper, trimmed front | loop 107, core 133 MHz | 110 to 118, 128 to 136 MHz (core missed on one seed of five) | `runs/ooc-loop_engine.md` |
| delineation (shared CID table), timestamper | core, 133 MHz | 137 to 149 MHz | `runs/ooc-ingress.md` |
| lvds_rx | rx_sclk, 200 MHz | 199 to 216 MHz | `runs/ooc-lvds.md` |
| egress framer, lvds_tx | tx_sclk, 200 MHz | 184 to 214 MHz | `runs/ooc-lvds.md` |
| host interface | ctrl, 67 MHz | 83 to 86 MHz | `runs/ooc-host.md` |
| counters | core, 133 MHz | 175 to 177 MHz | `runs/ooc-host.md` |

What is not met:

- The whole design does not fit the device yet. Synthesis needs 236 DP16KD
  against 208 with the former 81-RAM store and 65,108 LUT4 plus 6,811 carry
  cells and 1,819 distributed RAM cells (`make synth` in a clean clone of
  d57b789 through `.ci/run`); the 72-RAM store of e1336f9 takes nine of those
  away (227 in a synthesis of the same tree with it, on 91bc03e; the first
  run is in `runs/synth-first.md`),
  so `make pack` stops and no place and route of the whole design exists.
- The top-level cases other than short have not been rerun since the
  power-up fix, and the resets case found two faults of the loop reset.

## Known issues

1. The design does not fit: 227 block RAMs against 208 and about 95% of the
   combinational cells at pack. The mapper is the largest unit, with 22 block
   RAMs and about 14,000 logic cells each, against a plan of 3 RAMs and 2,500
   LUT4. The loop engines
   were brought from 12 to 5 block RAMs each; the counters need 16 for one
   event per cycle on every input with any counter id.
2. No place and route of the whole design has run, so no clock of the full
   die is known to close, hold included, and no seed sweep exists.
3. The top-level resets case fails: during a loop reset the mapper sends
   code 0 from one frame earlier than the specification's reset frames, and
   events released during a loop reset are used after it instead of being
   dropped.
4. The largest line framer wait at full load was 39 slots against the
   assumed 40. Services at standard rates that start together, for example
   after a restart of the line framer, realign about once a second and wait
   far beyond 40 slots (15,521 bytes of underflow in the aligned-grid case,
   which applies no bar).
5. The store pool in 72 block RAMs misses the 133 MHz out-of-context aim
   (126 to 133 MHz), because the bank select follows the RAM's clock-to-out
   in one cycle; a fifth read cycle reached 144 to 151 MHz in a timing trial.
   The egress side met 200 MHz on one seed of three, limited by the flag
   path of the dual-clock FIFO; its real clock of 150 MHz is met.
6. After 16 re-centers of one service without a write to a word, an old word
   can pass the epoch and lap test. A lost run of more than 64 containers
   re-centers to avoid the same aliasing on the lap field.
7. After a loop reset the integral restarts from 0, and services below
   2.1 Mb/s were still up to 95 ppm off at the end of the faults case, with
   their fill inside the band.
8. The host cannot reach a domain in its first cycle after a reset through
   QSPI; the earliest access measured is 592 to 1,110 of the domain's
   cycles after release (17,250 for core because of the store clear).
9. Line coverage of the testbench has not been measured, the smoke test has
   not been run on the synthesized netlist, and the host testbench did not
   finish under Icarus within 8 minutes.
10. The I/O timing budgets of both LVDS buses and the 300 MHz edge-clock side
    of the gearboxes are not analysed by nextpnr and not yet written. The bit
    order of IDDRX2F and ODDRX2F follows the primitives' documentation and
    has not been confirmed on hardware.
11. A command delivered to one domain whose other domain stays in reset past
    the resend deadline can remain on one side only.
12. A host counter read can wait while both inputs of its counter group carry
    an event every cycle.
13. The statistics runs contain no store bit errors and no re-rate or share
    command under traffic, and the driver's timing inside a frame is its own
    assumption rather than the RTL's.
14. Four planted faults survive the host testbench and are listed as
    surviving in `tests/mutants/table.csv`: the QSPI status window (M020), the
    reset value of the bridge's unit select (M021), the reset of the shadow
    write address (M022) and the clock monitor's upper limit (M023).
15. The top-level cases r2, r6, r8, c4 and full have not been rerun since the
    power-up fix of the timestamper. The short case passes on e1336f9's tree.
16. The top-level testbench has no case yet for a share moved between groups
    with a re-rate under traffic, for two core resets in a row, or for a
    delete and re-add through the pins.
17. `.ci/run` took 42 minutes in a clean clone of d57b789 (synthesis 14,
    planted faults 18), against an aim of 20.
