# Out-of-context timing of the cancel, tx reset and core hold mends

The mends of this release touch the mapper back and front (announcement of
a command that changes nothing, share in force), the egress framer (share
in force), the tx lane serializer (kept soft request) and the frame timer
(frames a frame apart across a tx reset). We placed and routed the mapper
and the egress side alone on a987bd5, whose RTL is that of the release
build run 5 (`runs/release-1.0.md`), with the unit scripts as they are:

```
SEED=1 RESYNTH=1 sh tb/unit/justification_mapper/ooc.sh
SEED=2 sh tb/unit/justification_mapper/ooc.sh
UNITS=egress SEEDS="1 2" bash tb/unit/lvds/ooc/run_ooc.sh
```

| Unit | Clock, target (x 1.33) | Seed 1 | Seed 2 |
|---|---|---|---|
| justification_mapper | core, 133 MHz | 138.35 MHz | 148.79 MHz |
| justification_mapper | loop, 107 MHz | 123.03 MHz | 124.39 MHz |
| egress (framer, frame timer, serializer) | tx_sclk, 200 MHz | 209.82 MHz | 211.82 MHz |
| egress | core, 133 MHz | 156.91 MHz | 156.23 MHz |

Every clock meets its target on both seeds. The mapper takes 10,978
TRELLIS_COMB, 5,039 TRELLIS_FF and 16 DP16KD, the egress side 2,817 and
1,452. The tx_sclk path of seed 1 is the framer's FIFO read
(`u_framer.u_fifo.g_read_register.rd_addr_next` into the FIFO memory), as
before, not the new request or frame spacing logic. The mapper's core
figure of seed 1 is 14 MHz below the 152.04 MHz of 16907a7
(`runs/fetch-stage-one.md`); seed 2 is within 4 MHz of it. The core hold's
tick count in `converter_top` has no out-of-context run of its own and is
timed only in the full design.
