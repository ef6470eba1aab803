# Closure of the release RTL: committed seed, router time and the pacer decode

Release run 5 (`runs/release-1.0.md`) placed and routed a24cfc2 on seeds
5, 6, 1 and 4. Only seed 1 routed within the 3 h limit, and it missed
tx_sclk by 0.196 ns; the committed seed 5 was stopped with 21,417 arcs of
overuse. This record gives what was changed for the next release run and
why. The result of that run is run 6 of `runs/release-1.0.md`.

## What the earlier runs show

Wire length after placement (the last refinement line of the static
placer) against the outcome of router1, from the seed logs of release runs
4 and 5:

| Netlist | Seed | Wire length | Router1 |
|---|---|---:|---|
| 508603b | 5 | 555,666 | routed in 3,295 s, every clock met |
| 508603b | 1 | 579,466 | stopped at 3 h, 61,201 arcs left |
| 508603b | 6 | 620,272 | stopped at 3 h, 9,362 arcs left |
| 508603b | 4 | 665,379 | stopped at 3 h, 54,931 arcs left |
| a24cfc2 | 1 | 573,420 | routed in 5,878 s, tx_sclk -0.196 ns |
| a24cfc2 | 6 | 584,513 | stopped at 3 h, 187,329 arcs left |
| a24cfc2 | 4 | 609,215 | stopped at 3 h, 246,426 arcs left |
| a24cfc2 | 5 | 628,301 | stopped at 3 h, 21,417 arcs left |

On both netlists the one seed that routed is the one with the least wire.
The ranking is loose: seed 6 of 508603b placed to 620,272 and came down to
9,362 arcs, while seed 1 of the same netlist placed to 579,466 and stopped
at 61,201. Two of the stopped seeds (9,362 and 21,417 arcs) were still
coming down when they were stopped; seed 1 of a24cfc2 took 1,326 s of
router1 from 21,189 arcs to none.

## Changes

1. `tx_frame_pacer`: the kind of the slot at the current position
   (marker, header, justification control, zero) was decoded from the 9-bit
   position through four LUT levels into the sync set and reset of the
   `pos_kind` flop. The placer pulls that flop towards the 64-bit idle word
   that it selects, and on seed 1 of a24cfc2 the last net of the decode
   crossed the die (3.06 ns from (124,38) to (75,62)). Three flags that
   describe the position (is 0, is at most 2, is below the first zero word)
   are now registered with the position from the value before each step,
   so `pos_kind` has one LUT in front of it. Its value is the same in every
   cycle. A simulation check in the pacer compares the flags with the
   position in every cycle after the first word start.
2. `make placements` places a list of seeds without routing, with the
   options of `pnr`, and `scripts/placements.py` tables the wire length and
   the estimated clock rates, least wire first. The seed with the least
   wire was committed for release run 6; after that run the table is a
   diagnostic only (Outcome, below).
3. `PNR_TIMEOUT` is 3.5 h instead of 3 h, within the 4 h of a release
   stage, for the seeds that were still coming down at 3 h.
4. A seed's place and route ends in a `status` file that is kept whatever
   it holds. `make bit`, `make crossings` and `make placement` after a
   failed or stopped committed seed report it and no longer start its place
   and route again (run 5 had to stop two such restarts by hand).

The area of the die (known issue 1) is not changed by this record.

## Placement sweep of 465be93

465be93 has the RTL of 94952f0 (change 1). Synthesis in a clean clone
(`make synth`, 10 min), then, from 16:55 beside a CI run of 94952f0 and
with seeds 13 to 24 started at 17:30:

```
make placements
make placements PLACE_SEEDS="13 14 15 16 17 18 19 20 21 22 23 24" PLACE_JOBS=12
python3 scripts/placements.py build/flow/place/seed*/nextpnr.log --clock rx_sclk=150 \
  --clock tx_sclk=150 --clock core_clk=100 --clock loop_clk=80 --clock ctrl_clk=50 --clock ref_clk=25
```

| Seed | Wire length | SA refinement s | rx_sclk | tx_sclk | core_clk | loop_clk | ctrl_clk | ref_clk |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 24 | 580,673 | 1,321 | 162.79 | 129.05 | 75.06 | 89.18 | 70.30 | 81.46 |
| 1 | 584,862 | 840 | 149.48 | 109.73 | 71.40 | 96.17 | 80.21 | 84.89 |
| 21 | 585,113 | 1,362 | 161.00 | 92.70 | 80.74 | 67.78 | 84.41 | 98.35 |
| 22 | 596,336 | 1,536 | 155.11 | 109.66 | 71.46 | 77.92 | 65.02 | 73.99 |
| 4 | 596,487 | 727 | 169.12 | 111.02 | 79.31 | 84.37 | 86.26 | 84.45 |
| 13 | 600,456 | 1,344 | 116.89 | 125.05 | 74.99 | 91.72 | 71.66 | 99.56 |
| 6 | 600,602 | 1,165 | 135.45 | 164.12 | 76.79 | 74.64 | 69.29 | 91.64 |
| 16 | 600,946 | 1,172 | 178.86 | 104.80 | 69.95 | 83.24 | 66.90 | 79.85 |
| 20 | 601,446 | 1,046 | 180.86 | 105.43 | 63.49 | 85.45 | 78.65 | 79.45 |
| 17 | 603,259 | 1,205 | 130.94 | 108.26 | 66.91 | 69.20 | 85.71 | 80.24 |
| 12 | 609,143 | 936 | 161.00 | 161.32 | 72.83 | 78.35 | 83.97 | 108.25 |
| 14 | 609,644 | 1,394 | 150.49 | 129.05 | 78.30 | 73.38 | 70.41 | 85.34 |
| 19 | 611,226 | 1,251 | 154.82 | 150.74 | 73.14 | 85.86 | 85.76 | 100.81 |
| 5 | 620,671 | 902 | 153.89 | 116.88 | 68.67 | 93.85 | 72.30 | 76.80 |
| 15 | 621,343 | 1,223 | 129.89 | 133.32 | 81.10 | 85.80 | 73.29 | 77.92 |
| 11 | 627,202 | 862 | 146.76 | 169.29 | 83.00 | 67.75 | 68.32 | 129.03 |
| 8 | 629,796 | 1,071 | 133.10 | 139.04 | 77.96 | 75.69 | 61.99 | 89.61 |
| 2 | 630,382 | 1,136 | 128.95 | 151.77 | 78.08 | 68.64 | 80.42 | 108.25 |
| 10 | 641,290 | 930 | 161.29 | 122.20 | 76.09 | 85.43 | 85.70 | 76.80 |
| 9 | 641,981 | 876 | 143.66 | 153.21 | 66.38 | 90.79 | 78.27 | 84.45 |
| 23 | 646,498 | 1,417 | 159.41 | 104.61 | 71.34 | 95.96 | 59.28 | 90.61 |

Rates are nextpnr's estimates before routing, in MHz, and no sign-off.
Seeds 3, 7 and 18 did not finish placing: the static placer's strict
legalisation of 73,645 cells ran for 68, 68 and 40 minutes without an end
and the three runs were stopped. The SA refinement times are those of a
machine that ran 12 to 21 placements and a CI run at once.

Seed 24 has the least wire and was committed for release run 6 (66ed062). The sweep keeps
seeds 6, 1 and 4 of the earlier releases; they are not chosen by this
table. No seed of this netlist comes near the 555,666 of seed 5 of
508603b; the least is 7,253 above seed 1 of a24cfc2, the one seed of
run 5 that routed. The commit message of 66ed062 gives 580,925 and
681,926, which were the figures of seeds 24 and 23 at an earlier
refinement iteration; the table gives the final figures.

### Checks of the new scripts

- `scripts/placements.py` failed (exit 1) on the seed-5 log of run 5,
  which a restart had written over and which was stopped before its
  placement finished ("placement not finished or estimate missing"), and on
  a log path without a seed number.
- The status file: `make pnr-seed-99 PNR_TIMEOUT=5` on the netlist of
  a24cfc2 wrote status 124 and failed. `make bit SEED=99`, `make placement
  SEED=99` and `make crossings SEED=99` then failed within a second each
  without starting nextpnr. With a stand-in nextpnr that writes the routed
  log of seed 1 of run 5, the seed failed with status 1 (tx_sclk missed),
  and with that log edited to a passing tx_sclk it passed with status 0.
  The first form of the rule lost its status file, which make removed as
  an intermediate file; the rule now names it precious.
- The pacer's flag check: with the flag "below the first zero word" off by
  one (`position < ZERO_FROM` for `position < ZERO_FROM - 1`), the lvds
  unit bench stopped on "position flags differ from the position" at
  1,270 ns and wrote no result line, so the run failed. The same change is
  planted fault M095, caught by `unit/lvds` (`python3 scripts/mutants.py
  run M095 M031`, both caught).

## Unit bench and out-of-context run of the egress side

On 94952f0: `JOBS=4 bash tb/unit/lvds/run.sh` passed 4,590 of 4,590, and
the CI run of `.ci/run` with an empty HOME passed 20 of 20 stages in
1,092 s.

```
UNITS=egress SEEDS="1 2" OUT=<folder> bash tb/unit/lvds/ooc/run_ooc.sh
```

| Clock, target (x 1.33) | Seed 1 | Seed 2 |
|---|---|---|
| tx_sclk, 200 MHz | 202.96 MHz | 189.68 MHz |
| core, 133 MHz | 165.70 MHz | 150.74 MHz |

The egress side takes 2,938 TRELLIS_COMB and 1,455 TRELLIS_FF. On both
seeds the worst tx_sclk path is the framer's FIFO read (the write pointer
at the read side into `rd_addr_next` and the FIFO memory), not the pacer.
Seed 2 misses the unit target on that path, as three of four seeds did on
the FIFO read in `runs/f2-txreset.md`; a987bd5 gave 209.82 and 211.82 MHz
on the same seeds.

## Outcome in release run 6

Release run 6 (`make release` on 66ed062, `runs/release-1.0.md`) routed
the netlist of 465be93 on seeds 24, 6, 1 and 4, with the routes of seeds 21
and 22 beside it in another clone (`make -k -j2 pnr-seed-21 pnr-seed-22
PNR_TIMEOUT=12600`):

| Seed | Wire length | Router1 | Result |
|---:|---:|---|---|
| 24 | 580,673 | stopped at 3.5 h, 39,841 arcs at 8,429 s | no routed netlist |
| 1 | 584,862 | stopped at 3.5 h, 41,911 arcs at 4,681 s in its log | no routed netlist |
| 21 | 585,113 | routed in 4,370 s | tx_sclk 127.40 MHz, missed |
| 22 | 596,336 | 55,178 arcs at 4,923 s, then its run ended on the full disk | no result |
| 4 | 596,487 | routed in 4,067 s | every clock met, no hold violation |
| 6 | 600,602 | routed | core_clk 96.02 MHz, missed |

The seed with the least wire is not the one that routed: the wire length
after placement does not rank the seeds of this netlist, so the rule of
the earlier netlists was not a rule. Seed 24 sat between 39,300 and 39,900
arcs from 3,100 s of router1 on, in 1,000-arc steps of 933, 1,353, 2,024
and 937 s. Seed 4 is committed in its place, as the one seed of this netlist
that meets every clock (Makefile, SEEDS).

The disk of the machine filled between 19:53 and 20:09, while the runs
were routing, with the build folders of earlier work and of a CI run.
nextpnr stops writing its log after a failed write, so the logs of seeds 6
and 1 end at 19:58 and 19:59 and hold no final report, and seed 22's run
ended. Seed 6's figure above is that of its `report.json`, written when it
ended at 20:46; seed 21's log holds its final timing, and its `report.json`
and routed netlist were cut. The log of seed 4
was complete at 19:47, before the disk filled. Read again from its routed
netlist (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json
routed.json --lpf constraints/converter.lpf --no-pack --no-place
--no-route`), seed 4 gives the same six clock rates as its own log.
