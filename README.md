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
| `doc/release.rst` | release notes for the board and host teams: bring-up, board assumptions, open items |
| `model/README.md` | the bit-exact model, loop profiles and statistics driver |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

`.ci/run` installs what is missing and runs this command with an empty HOME.
It runs four lanes side by side. The checks lane runs the pin check, lint of
the shared primitives and of the whole design (Verilator, Icarus, Yosys
read_slang), the model build, the model's unit tests, the short statistics
run and every unit testbench under `tb/unit/`. The sims lane runs the short
top-level testbench, the first-cycle bench, the four-state run and the
netlist INITVAL check. The flow lane runs synthesis of the whole design and
packing for the device, and the faults lane the planted faults of
`tests/mutants/table.csv`. A stage listed in `syn/stages_misses.txt` still
runs and is reported as a miss, and a planted fault with the status `miss`
in the table is reported on every run with its reason.

Full-size runs are outside CI: `make -C model stats-full` (statistics),
`make -C tb/top release` (every top-level case), `make pnr`, `make seeds`,
`make crossings` (the bounds of `doc/crossings.rst` against the routed
delays of the committed seed) and `make release`. `make release` rebuilds
everything from the committed files in the stages of
`syn/release_stages.txt` (synthesis, the committed seed and the sweep,
ecppack, the crossing check, the placement picture, every top-level case
with the plants and the four-state run, the first-cycle bench, coverage,
the netlist smoke run and the model's full statistics) and writes its
record to `build/flow/release/record.md`, with the hashes of the netlist,
the routed configuration and the bitstream. It fails on any failed stage,
missed clock, hold violation or missing report section.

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
  wait is 39 slots (`runs/stats-full.md`; the same figures again in the
  release build of a4ed8f3, with the integral hold at the clamp and the
  validity rule, all 86 checks passing, `runs/release-1.0.md`). Holdover of 1 s and of 30.2 s
  with relock, timestamp wrap, a group at its admission limit, delete and
  re-add, store bit errors, commands under traffic and late waits are in
  `runs/stats-cases.md`.
- The model's unit tests, written from the specification, pass
  26959 of 26959 (`make -C tests/model test` on 16907a7), with the tests of
  a command held by one side alone and of the services held at an rx reset
  (`runs/f3-holdover.md`).
- Every RTL unit at full size with its own self-checking testbench. The
  mapper's passes 330 of 330 on 1cbbe33 (`make -C
  tb/unit/justification_mapper`), with the test of commands that change
  nothing in the header, among them the cancels of a delete and of a
  re-rate (cancel_quiet, `runs/announce-unit.md`), the
  test of a command resent after a core reset (resend, `runs/f1-mapper.md`) and the tests of the frame after
  an early tick (early_tick_next), the packer queue's worst case of 63
  waiting words and a start while it drains with every service fed
  (queue_peak), a hold after the finish (`runs/area-pack.md`), the largest
  admissible group load with no fetch backlog (fetch_limit,
  `runs/mapper-peak.md`), a check of every store read against its
  service's ring window (`runs/m062.md`), and the tests of the fetch
  backlog, the loop tick against the core tick, the store grant at the edge
  of each read margin and the post and V0 collision (fetch_backlog,
  tick_skew, grant_edges, post_v0, `runs/mapper-margins.md`). The host
  bench passes 393 of 393 with the batch cut by a ctrl reset
  (`runs/ctrl-reset-batch.md`) and the refused push with commit and
  SETPOINT over a ctrl reset (`runs/f4-host.md`), the counters bench checks reads through an
  unbroken run of events (`runs/unit-release-checks.md`), and the crossing
  benches of `tb/unit/cdc` cover the clock pause, the lock level and the
  frame advance (`runs/crossings-release.md`). The receive side's skew
  measurement has a unit test of 4,000 random snapshots against a
  reference (`runs/area-rx.md`), and the lvds benches pass 4,590 checks on
  1cbbe33 with the frame lane in window at -100, 0 and +100 ppm through power-up,
  rx resets and realigns (`runs/f5-rxframe.md`), every frame whole
  across a tx reset written at ten points of a frame (`runs/f2-txreset.md`),
  a SOFT_RESET bit 3 level of 1.6 us cleared before the next frame start
  (`runs/txreset-tests.md`) and shares for the share in force and a
  cancelled share left unannounced (`runs/announce-unit.md`). The frame
  timer bench keeps the frame grid after a tx reset released soon after a
  tick and starts 16 cycles after a late release (`runs/txreset-tests.md`).
- Every top-level case through the pins against the model passes in the
  release build of 66ed062 (`make release`, `runs/release-1.0.md`, run 6),
  27 of 27; short passes in CI. Classes per case:

  | Case | Classes | Case | Classes |
  |---|---|---|---|
  | short | 27 of 27 (CI) | c4 | 28 of 28 |
  | admit | 26 of 26 | r2 | 26 of 26 |
  | move | 27 of 27 | r6 | 25 of 25 |
  | readd | 25 of 25 | r8 | 26 of 26 |
  | d1 | 25 of 25 | held | 30 of 30 |
  | accept | 28 of 28 | heldhold | 31 of 31 |
  | secded | 25 of 25 | split | 24 of 24 |
  | clocks | 28 of 28 | owed | 24 of 24 |
  | epochs | 25 of 25 | full | 27 of 27 |
  | resets | 32 of 32 | batchreset | 28 of 28 |
  | latecancel | 25 of 25 | clockoff | 27 of 27 |
  | acquiring | 28 of 28 | txwhole | 20 of 20 |
  | resend | 27 of 27 | txshort | 20 of 20 |
  | cancelnote | 20 of 20 | corephase | 26 of 26 |

  full carries 512 services at 4.0000 Gb/s and reads no fetch backlog,
  and r2 reads the backlogs of 480 services that start in one frame. admit
  is R3, move R4, readd C3, accept covers duplicate, stale, out-of-window
  and a lost run of more than 64 containers, epochs has 20 re-centers of
  one service, held and heldhold drive the held-drop branches of the
  acceptance check and read register 0x021, split keeps the loop domain in
  reset past the resend deadline, owed resets ctrl while a cancel is still
  owed to the loop, batchreset pulses the board reset in the middle of a
  batch under traffic, latecancel has the loop take its cancel after n0,
  clockoff runs the ingress clock 2% off for whole monitor windows,
  acquiring holds an acquiring service through an rx reset, txwhole writes
  SOFT_RESET bit 3 within a frame and rejects a cut frame, and resend makes
  the processor send an entry again after a core reset lost its
  acknowledge. txshort sends twenty SOFT_RESET bit 3 requests of 1.6 us
  across a frame, cancelnote cancels deletes, re-rates, an add and a share
  at a loop reset and compares the next multiframe's headers, and corephase
  releases 35 core resets at points across the frame. The counter check at the end of a case also reads lvds_rx
  0x00 and 0x0B and requires the frame lane found and no frame-lane error. `make -C tb/top planted` caught 46 of 46 plants in the same
  release build.
- First-cycle accesses after a lone reset of rx, core, loop, tx and ctrl
  pass, every planted late release is caught, and after an rx reset every
  ingress pair takes the marker of the first frame (`make -C
  tb/first_cycle`, `runs/tb-first-cycle.md`; run again on 3394473, f3125b1
  and in the release builds of a4ed8f3, 16907a7, 508603b, a24cfc2 and
  66ed062, `runs/release-1.0.md`).
- Line coverage of the RTL over the top-level cases and unit testbenches is
  96.6% (4,323 of 4,475 lines) in the release build of 66ed062, against
  the bar of 90% (`make -C tb/coverage`, `runs/release-1.0.md`, run 6;
  96.8% on 3227dde, `runs/coverage.md`).
- The synthesized netlist runs the smoke case and equals the RTL on every
  egress edge and QSPI edge (`make -C tb/netlist`, `runs/netlist-smoke.md`,
  3227dde; `runs/timing-fixes-6433e4b.md`, 6433e4b and f3125b1); the
  netlist model's block RAM INITVAL layout is checked word by word, in CI
  (`runs/unit-release-checks.md`). The smoke run passed on the netlist of
  the release build of 66ed062 when run again alone after its stage had
  failed on a full disk (`runs/release-1.0.md`, run 6).
- Four-state run under Icarus after reset (`runs/fourstate.md`, in CI).
- Planted faults: the CI table (`tests/mutants/table.csv`) fails on any
  surviving fault not argued equivalent or listed as a miss; M074 is the one
  listed miss (known issue 3). The testbench plants of `make -C tb/top
  planted` are in `runs/tb-top-planted.md` and `runs/tb-top-release.md`.
- One seed of one netlist routes to the same configuration and bitstream
  in every run, and synthesis repeats byte for byte (`runs/repro-seed6.md`).
- Clock crossings, clock and reset plan, I/O budgets and floorplan are
  written (`doc/crossings.rst`, `doc/clocks_resets.rst`, `doc/io_budget.rst`,
  `doc/floorplan.rst`). `make crossings` checks every bound of
  `doc/crossings.rst` against the SDF of the committed seed and was seen to
  fail on a lowered bound, a missing crossing and an unparsed line
  (`runs/crossings-release.md`).

- Closure of the release RTL. On the netlist of 465be93 the committed
  seed 4 meets every clock with no hold violation (core_clk 107.79 MHz,
  +0.723 ns; rx_sclk 199.56, tx_sclk 160.69, loop_clk 95.73, ctrl_clk
  78.16, ref_clk 129.55), `make crossings` passes on it (0 of 1,111 inputs
  failed) and `ecppack` packs its bitstream (`runs/release-1.0.md`, run 6,
  flow stages on 6903aca). The sweep bar is not met (known issue 2).

Unit timing out of context (target x 1.33):

| Unit | Clock, target | Fmax | Record |
|---|---|---|---|
| egress side, frame pacer's slot kind from position flags (94952f0) | tx_sclk 200, core 133 MHz | 202.96 and 189.68 (seed 2 below 200 on the FIFO read, not the pacer), 165.70 and 150.74 MHz | `runs/closure-seed.md` |
| mapper, announcement of commands that change nothing (a987bd5) | loop 107, core 133 MHz | 123.03 and 124.39, 138.35 and 148.79 MHz | `runs/ooc-mends.md` |
| egress side, kept tx request and frame spacing (a987bd5) | tx_sclk 200, core 133 MHz | 209.82 and 211.82, 156.91 and 156.23 MHz | `runs/ooc-mends.md` |
| mapper, fetch stage one from its own queue-full flag (16907a7) | core, 133 MHz | 152.04 and 144.45 MHz | `runs/fetch-stage-one.md` |
| mapper, done rows of the mapper back | loop 107, core 133 MHz | 126.89, 150.65 MHz (seed 1) | `runs/f1-mapper.md` |
| timestamper, holdover of acquiring services | core, 133 MHz | 150.83 to 165.76 MHz (four seeds) | `runs/f3-holdover.md` |
| host interface, registered ctrl reset request | ctrl, 67 MHz | 82.77 and 84.21 MHz | `runs/f4-host.md` |
| rx_frame_align, frame lane window and registered counter enables (09f6890) | rx, 200 MHz | 230.89 and 226.14 MHz | `runs/release-1.0.md` (run 3) |
| egress framer, tx reset at a frame boundary | tx_sclk 200, core 133 MHz | 167.03 to 213.22 (below 200 on three of four seeds, the FIFO read), 144.68 to 156.23 MHz | `runs/f2-txreset.md` |
| loop engine, due table of n0[15:9], K x e in 36 bits | loop, 107 MHz | 136.6 and 131.4 MHz (two seeds) | `runs/area-due.md` |
| loop engine, event FIFO selecting among registered pointers (6433e4b) | loop 107, core 133 MHz | 136.39 and 143.14, 193.69 and 215.80 MHz | `runs/timing-fixes-6433e4b.md` |
| store pool, registered read grant | core, 133 MHz | 146.95 and 149.70 MHz (two seeds) | `runs/ooc-grant.md` |
| timestamper, header on the first flag (a9fa66a) | core, 133 MHz | 151.40 and 151.03 MHz (151.88 and 153.73 on 6433e4b) | `runs/timing-fixes-6433e4b.md` |
| mapper, registered queue empty flags (f3125b1) | loop 107, core 133 MHz | 121.01 and 119.70, 146.71 and 142.35 MHz (seeds 1 and 2) | `runs/timing-fixes-6433e4b.md` |
| counters | core, 133 MHz | 156.6 and 160.6 MHz | `runs/area-units.md` |
| counters, registered queue flags (300aad7) | core, 133 MHz | 184.50 and 185.43 MHz | `runs/release-1.0.md` |
| mapper, fetch retire and flags from registered sets | loop 107, core 133 MHz | 127.49 and 121.71, 141.62 and 147.23 MHz | `runs/fetch-backlog.md` |
| host interface, record of the entry in flight | ctrl, 67 MHz | 87.31 and 86.28 MHz | `runs/ctrl-reset-batch.md` |
| rx_frame_align, lock level flop | rx, 200 MHz | 231.21 and 224.97 MHz | `runs/crossings-release.md` |
| egress framer, registered FIFO read and pin leaves | tx_sclk 200, core 133 MHz | 238.44 and 200.92, 142.61 and 150.51 MHz | `runs/timing-tx-release.md` |
| rx_frame_align, serial skew measurement | rx, 200 MHz | 209.4 to 237.9 MHz (three seeds) | `runs/area-rx.md` |
| egress framer | tx_sclk 200, core 133 MHz | 201.3 and 203.5, 143.8 and 143.7 MHz | `runs/area-units.md` |
| host interface, cancel kept over a ctrl reset | ctrl, 67 MHz | 85.3 and 83.3 MHz | `runs/tb-top-cases.md` |

What is not met:

- Release 1.0 is not signed off (`runs/release-1.0.md`, run 6). The
  committed seed closes, but the sweep bar of two of three other seeds is
  not met: on the release netlist seeds 24 and 1 were stopped unrouted at
  3.5 h and seed 6 routed with core_clk at 96.02 MHz (known issue 2). The
  release build's netlist smoke stage failed on a full disk and passed when
  run again alone.
- Area. On 66ed062 the die packs at 69,474 of 83,640 LUT positions
  (83.1%) and 183 of 208 DP16KD, against 70% and 176 (`make release`, run 6;
  known issue 1). Each mapper takes 16 DP16KD and about 10,200 LUT
  positions against its budget of 8 and 5,000. `doc/spec.rst` (Mapper
  structure, Cost against the budget) derives the memories, the parts that
  keep the LUT positions there, and why the two-bank ring that would reach
  14 DP16KD was rejected.

## Known issues

1. The die misses both area targets: 68,788 of 83,640 LUT positions (82.2%)
   and 183 DP16KD against 70% and 176 on a4ed8f3 (`make synth pack`,
   `runs/release-1.0.md`); the best figure remains 66,681 (79.7%) on
   a9fa66a. The mappers take 40,696 LUT positions and 64 DP16KD, the loop
   engines 7,005 and 20, the timestampers 5,487 and 16
   (`scripts/area_by_unit.py`). The fetch's retire and backlog counters of
   this release (design review F1, F2) added about 2,000. Five attempts
   have missed the targets: the fit of fc69a34 (82.5% and 207 DP16KD,
   `runs/pnr-fc69a34.md`), the tagless store and reset leaves (85.4% and
   195, `runs/pnr-reset-leaves.md`), the mapper memories with the unit cuts
   of da9adb6 (87.5% and 183, `runs/mapper-ram.md`, `runs/area-units.md`),
   the unit cuts of a3a9917 (79.9% and 183, `runs/area-rx.md`,
   `runs/area-back.md`, `runs/area-fetch.md`, `runs/area-pack.md`,
   `runs/area-loop.md`, `runs/area-ts.md`), and the loop engine's due table
   and filter widths (-1,000 positions, `runs/area-due.md`), which later
   fixes took back. The mapper limits both. It takes about 10,200 LUT
   positions and 16 DP16KD against its budget of 5,000 and 8, and
   `doc/spec.rst` (Cost against the budget) gives the parts that keep it
   there. Moving its tables to distributed RAM trades about 530 LUT
   positions for each DP16KD. The two-bank ring that would reach 14 DP16KD
   cannot send what the model sends (review row M15). Review rows M1, M2,
   M3, M9 and M15 of `doc/design_review.rst` stay open.
2. Closure of the release candidate. The sign-off bar asks the committed
   seed and two of three other seeds to meet every clock. On the release
   netlist (465be93, release run 6 on 66ed062 and its flow stages on
   6903aca) the committed seed 4 meets every clock with no hold violation
   (core_clk 107.79 MHz after 4,067 s of router1), its crossing check
   passes and its bitstream packs; of the sweep, seed 24 was stopped at
   3.5 h with 39,841 arcs of overuse, seed 1 at 3.5 h (its log ends at
   41,911 arcs, cut by a full disk), and seed 6 routed with core_clk at
   96.02 MHz. Six release builds have missed the two-of-three bar. Seed 4
   was committed after run 6 because it is the one seed of this netlist
   that met every clock; seed 24, committed for run 6 as the seed with the
   least wire after placement of 21 placed seeds, stalled, so the wire
   length does not pick a seed that routes (`runs/closure-seed.md`). What
   limits it is router1 on a die at 83.1% of its LUT positions (87.4% of
   TRELLIS_COMB): seeds of one netlist route in about 4,000 s or stall for
   hours, with 1,000-arc steps of router1 of up to 2,024 s against a few
   seconds for most, and the static placer's strict legalisation did not
   finish on 3 of 24 seeds. Router2 on the three unrouted placements of
   run 4 went down to 20,403, 10,956 and 29,383 overused wires and then up
   again (`runs/router2-508603b.md`). About two thirds of every failing
   path seen so far was routing, and the area of known issue 1 is what the
   die would need to give back. The paths that failed on 300aad7 are cut
   (`runs/fetch-stage-one.md`), and the frame pacer's slot kind, on which
   seed 1 of a24cfc2 missed tx_sclk, now has one LUT before its flop
   (`runs/closure-seed.md`).
3. Closed by design review rows F1 and F2. A fetch queue entry with words
   to skip that waits through a later commit of its service is retired
   unread; the queues count their entries queued before the last two sweep
   turns, so the rule holds for a wait of any length (`runs/fetch-backlog.md`).
   Mapper registers 0x011 and 0x012 count and flag waits of more than a
   frame: 0 in the full case, and 109 to 181 per group in r2, where 480
   services start in one frame. The mapper unit test fetch_backlog reaches
   the stale entry only by keeping stage one full with pending re-centers
   (`runs/mapper-margins.md`). Under a held store grant up to three issued
   reads wait in the request queue through their service's commit and are
   read late, as before the fix; no test shows a wrong word from it. The
   retire costs about 560 LUT positions per mapper out of context.
4. Margins that now have tests (`runs/mapper-margins.md`): the count
   intake passes with the loop tick up to 11 core cycles late and fails at
   12 (derived margin about 12; tick_skew, only at the bench's clock
   ratio); the post and V0 collision check fires under planted fault M090
   (post_v0); the store grant at the fetch deadline and five cycles after
   a write passes and one cycle beyond fails (grant_edges). Still on
   reasoning alone: the fetch's good rule at 32 words below the written end
   (an exhaustive script, `runs/area-fetch.md`), and two ticks in a row
   without a sweep, which keep the buffer parity and are not detected; only
   a core reset can cause them, and its read reset clears the flags.
5. The testbench takes the timestamper's flag of a lost wait word for the
   ingress frame in which a core hold ends or frame lock returns, because it
   cannot place either to the cycle. The counter check allows for the events
   traced in the one or two core frames before each core reset; resets,
   heldhold and batchreset read the counters after a core reset, and no
   queued event has been seen lost, so the allowance has not been used
   (`runs/tb-top-release.md`).
6. STATUS bit 15 shows a cancel still owed, also right after a ctrl reset
   (F4). A cancel taken after n0 follows the late-cancel rule of
   `doc/spec.rst` (Service commands), and the model and the testbench
   follow each side on its own (F5); latecancel passes with the loop taking
   its cancel 40 and 568 frames after n0 (`runs/ctrl-reset-batch.md`). The
   model follows the loop side in frames with counts while the sides
   disagree, and no case compares that state with the RTL. The loop
   engine judges an event's age modulo 2^16 frames, so an event held in
   the mapper's queue through a loop reset of a multiple of about 131 ms
   would be taken as fresh. A re-rate applied late after a core reset
   restarts the holdover timeout in the step that applies it, which no case
   reaches.
7. After an rx reset the lane aligner takes the first gearbox word as the
   zero word of the IDDRX2F output register and skips it for the inverted
   match. This holds for the simulation model, which gives one such word. If
   the primitive gave more zero words after its reset, a straight pair whose
   marker came with the first data would match inverted and align one frame
   late (`runs/tb-first-cycle.md`). It has not been checked on hardware.
8. Closed. Three more runs of seed 6 of a9fa66a, with one thread or many
   and at other times, gave its routed configuration and bitstream bit for
   bit, and a second synthesis gave its netlist byte for byte
   (`runs/repro-seed6.md`). The routed JSON records the LPF path and, with
   one thread, numbers nets differently, so the release hashes the
   configuration. The router's time still varies with the seed by a factor
   of three or more; a seed still routing after 2 h is stopped and counts
   as a miss.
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
12. A counter read completes 6 core cycles after its select write while
    the input's queue of displaced events has room. In a cycle with an event
    both ports of the input's counter RAM are busy, so the 32nd read during
    one unbroken run of events on an input waits for the input's first
    cycle without an event; only a second copy of the counters (12 more
    DP16KD) would avoid it. `doc/spec.rst` (Clock monitors and counters)
    gives this bound and derives why the converter never fills the queue
    (F6, `runs/counter-read-bound.md`). The counters unit test checks that
    bound; the bound from the select alone fails as a listed miss (`make -C
    tb/unit/counters strict`, `runs/unit-release-checks.md`). No top-level
    case fills a queue.
13. The case clockoff runs the ingress clock 2% fast and 2% slow at the pin
    for whole monitor windows (`runs/tb-top-release.md`). The core, loop and
    tx clocks come from the PLLs of the bench and are still only forced in
    the clocks case.
14. The three crossing weaknesses of `doc/crossings.rst` are fixed (F7 to
    F9). `make crossings` checks every bound against the routed SDF. The
    bounds of the reset requests, the bridge resets, the ingress FIFO
    flush, the QSPI pins and IRQ_N are derived from their needs in
    `doc/crossings.rst` (Derived bounds, `runs/crossings-bounds.md`), and
    with them the check passes on seeds 6 and 1 of 300aad7 and on seed 5
    of 16907a7, the committed seed of 508603b, in runs 3 and 4 of
    `runs/release-1.0.md`, and on seed 1 of a24cfc2 after run 5, whose
    committed seed did not route (0 of 1,111 inputs failed). Under the former bound of one
    period, seed 5 of 16907a7 would fail on the tx reset request from ref
    (8.11 ns). nextpnr does not constrain these paths, so the placement
    decides them.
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
    core reset that lands in a write, with the write enable already low
    (F13). A simulation check stops the run when a group that is not held
    enables a store write while any group is held; it fired on a planted
    late release of one group and fires only when a write meets a held
    group (`runs/unit-release-checks.md`).
18. Closed by F3: a ctrl reset from the reset pin or from a loss of PLL A
    lock during a batch turns the entry in flight into a cancel owed to
    both sides, with result 4 and STATUS bit 16 (`runs/ctrl-reset-batch.md`,
    case batchreset). The conversion relies on the ctrl reset lasting at
    least three ctrl edges, as the owed cancel already did.
19. Behaviour that moved without a change at the pins: register 0x004 of
    each mapper reads the fixed sweep length of 141 cycles once a sweep has
    ended, not a measured one (a simulation check counts every sweep); the
    loop engine's trace gives e saturated to 16 bits; a timestamper's walk
    step can land a cycle earlier or later and its snapshot is ready one
    cycle later; the packer's `fr_data` clears at the first clock edge of a
    read reset instead of at once.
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
22. The store read port grants one cycle after the request. grant_edges
    puts the first read after a commit at its fetch deadline and a good read
    five cycles after its write, and one cycle beyond each fails
    (`runs/mapper-margins.md`). The margins that count frames (the lead of
    the fourth ring slot, the spread of case R2) have no cycle edge and are
    not tested, and the first three grants after each hold are not checked
    against the ring window.
23. `make -C tb/netlist initval` compares every word of a 36-bit and a
    103-bit wide RAM of the netlist model with the RTL, and `initval-fault`
    catches two wrong layouts (F14, `runs/unit-release-checks.md`; in CI).
    The netlist model still stops the run on a non-zero INITVAL in another
    mode.
24. The tx pins have a reset leaf each since this release (F10), and the
    rx FIFO's write side one of its own since a9fa66a; neither side misses
    on seed 6 of a4ed8f3 or 300aad7. Earlier seeds missed through a leaf
    placed far from its loads (seed 2 of c3c46a4, seed 3 of f3125b1, seed 5
    of a9fa66a, `runs/pnr-d9fc4bf.md`), and the reset assertion paths are
    checked only by `make crossings` (known issue 14).
25. A core reset in the multiframe that announces pending commands loses
    the announcements whose descriptor slots fall in the frames of the store
    clear, so the far end keeps the old B for those services (F15). No fix
    and no case; batchreset starts after that multiframe
    (`runs/tb-top-release.md`).
26. The clock monitor's pause check assumes that a clock either runs near
    its rate or stops; a stuttering clock is caught only by the 41 us
    window. The routed crossing check takes clock skew as zero and checks
    no hold time and no skew between the bits of a bus.
27. The testbench's record of command results reads the internal signal
    `u_host.u_commands.result_we`, and the late-cancel timing of the
    command follower (the frame at which each side applies a late cancel)
    comes from reading the RTL.
28. A cancel is no longer announced (F24): a re-rate to the B in force, a
    delete of an idle service and a share for the share in force change
    nothing in the header and leave no change pending (cancelnote, mapper
    unit test cancel_quiet, egress bench). By the same rule a re-rate that
    keeps B and changes only F_nom or the profile is not announced either.
    The loop engine's snapshot status bit 17 still reads a held cancel as a
    pending command until n0. No case drives a late cancel of a re-rate or
    a share, a cancel under traffic, or a cancelled delete or re-rate that
    the loop never took, and the testbench takes the cancel of a re-rate for
    a resend when the requested F_nom equals the one in force. Read from the
    timestamper's code and not simulated, a cancel captured in the two
    cycles in which the walk applies the held command appears to be lost.
29. The case resend relies on the command processor's entry timing: the
    acknowledge is lost only for a core reset 170 to 190 ns after the commit
    write, and the case fails on its own check if no entry was taken twice.
    A core reset written 0 ns after a commit in frame 2097, on the RTL
    before F16, also gave an egress frame that the RTL sent valid and the
    model not valid. That matches the early end of the core hold after a
    release in the first 16 cycles after a tick, which F27 closes (case
    corephase); the run itself was not repeated.
30. The statistics driver (`model/stats`) puts only active services into
    holdover at an ingress outage and posts no rx reset, so its outage runs
    do not follow F18. After a core reset the loop engine's state register
    reads active while the timestamper reads acquiring.
31. A data pair can still take a false first match after an rx reset,
    because the reset history counts as the idle byte of either polarity;
    the three-frame confirmation rejects it at the cost of a frame, and it no
    longer shows in 0x0B. Should the frame lane's window be taken again while
    locked, that frame could count one error; no case reaches it.
32. After a board reset or a loss of PLL A lock, the frame in flight on the
    egress lanes is cut where it stands, and its markers and header CRC
    still check at a far-end receiver (`doc/spec.rst`, Reset frames). The
    tx reset request from `soft_due`, a tx flop, reaches the tx leaves on
    routes inside one domain that the crossing check does not read.
33. `host_irq_n` is an AND-OR of 16 flops, not a flop: a write that clears
    an enable in the cycle in which its status bit sets can pull the pin low
    for a few ns. A ctrl reset from the pin or PLL A in the cycle of a
    SETPOINT or SHARE write can leave a mix of old and new bits, and a core
    reset gives the core's setpoint copy its default for a few cycles after
    the hold. SOFT_RESET bits 0 to 3 are cleared by a ctrl reset, which
    releases a domain that the host held in reset, as specified.
34. The crossing check: core and loop reset requests keep one period
    without an analysis of their loads; the skew rows use maximum delays
    only; 180 paths of the committed seed of 300aad7 are held only by pair
    rows, mostly bridge registers that nextpnr names after other nets; the
    log mode (without `--sdf`) still holds the worst path of each pair to
    its pair row. A core reset during an rx clock pause, before rx itself
    is reset, re-reads old ingress FIFO words. The wrapper
    `tb/unit/cdc/host_resets.sv` copies the top-level reset wiring.
35. `tb/unit/lvds` and `tb/unit/justification_mapper` have no `ooc` target,
    so `make ooc` fails on them; their scripts (`tb/unit/lvds/ooc/run_ooc.sh`,
    `tb/unit/justification_mapper/ooc.sh`) are run directly. The new logic of
    F16 to F22 has no row in the planted-fault table. F24 to F26 have rows
    M091 to M094 (kept tx request, frame spacing, re-rate to the B in force,
    the framer's share in force), all caught; the core hold's tick count
    (F27) and the mapper front's share rule are checked only by top-level
    cases and have none. `tb/unit/lvds/run.sh` builds with 8 jobs unless
    JOBS is set.
36. Once the timestamper's cycle count stops at 255, the trace of a
    container carries the same frame and cycle on consecutive core edges,
    so the testbench cannot place the held condition of its decision to the
    edge. Where the two candidate edges disagree, which happens only for a
    container decided at the 254th or 255th cycle after the last tick, it
    takes the RTL's decision (44dbb04, after held failed one of 49,915
    acceptance checks in the release build of 16907a7).
37. Closed. CI took 1,766 s on 1fa638c, most of it in the host bench's
    build and in planted-fault rows that started last. The host bench now
    runs its sequence in parts and builds at -O1 (438.6 s to 303.6 s), the
    planted faults share workers with the baselines and start the slowest
    rows first, and the simulations have a lane of their own; `.ci/run`
    took 1,139 s beside a release build and 946 s on an idle machine
    (`runs/ci-time.md`).
38. The tx soft reset cases: txshort prints where the reset starts in frame
    nb but does not check it, and the delay of 16 tx cycles is checked in
    the egress bench only. txshort runs without traffic, so holdover is not
    reached, and requests between 1.62 us and a frame long are not driven.
    corephase releases the core reset at even cycle counts only, with one
    hold length.
39. The release flow has no check of free disk space. In release run 6 the
    disk filled while four seeds routed; nextpnr stops writing its log after
    a failed write and runs on, so the seeds whose logs were cut read as
    failed, and the netlist smoke stage failed on its build. The stage
    driver of `make release` is not detached from the shell that starts it,
    and stopping that shell left the flow stages after seeds unstarted
    (`runs/release-1.0.md`, run 6). The placement-only table of `make
    placements` did not predict which seed routes on the release netlist
    (`runs/closure-seed.md`).
