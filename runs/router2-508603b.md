# Router2 on the sweep seeds of the release netlist

Router1 left sweep seeds 6, 1 and 4 of the release netlist unrouted at the
3 h limit (`runs/release-1.0.md`, run 4), two of them stalled. Router2
negotiates congestion over the whole die, so we ran it on the same three
placements to see whether it routes what router1 does not. It does not:
on every seed the overuse fell to a minimum within 7 to 12 iterations and
then rose again, as it did at 85 to 86% of the LUT positions
(`runs/pnr-placers.md`, runs D and E). This was a diagnostic outside the
Makefile; it gives no Fmax, slack or hold figure, and it wrote no netlist,
so there is no placement picture of it.

## Command

In a checkout of 9781a4c, whose RTL is that of 508603b, on the netlist of
`make synth` (SHA-256 `2d7462f5...4eb4da`, the same as the release build),
the three seeds side by side on the 15-core machine, with a CI run beside
them from 05:24 to 05:44:

```
timeout 5400 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router2 \
  --json build/flow/synth/converter_top.json --lpf constraints/converter.lpf --seed <n> -q -l nextpnr.log
```

They were stopped at 06:17, about 40 minutes into routing.

## Results

The static placer gave each seed the wire length of the release build's
run of the same seed (620,272, 579,466 and 665,379), so the placements are
the ones router1 failed on. Overused wires after each router2 iteration:

| Iteration | 1 | 3 | 5 | 7 | 9 | 10 | 12 | 14 | 16 | 18 | 20 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| seed 6 | 99,704 | 43,984 | 27,491 | 21,682 | 20,412 | **20,403** | 21,945 | 25,785 | | | |
| seed 1 | 96,988 | 39,730 | 21,798 | 14,898 | 12,479 | 11,914 | **10,956** | 11,729 | 13,240 | 15,607 | 18,939 |
| seed 4 | 104,792 | 49,737 | 33,647 | **29,383** | 31,191 | 32,257 | 37,895 | | | | |

The minimum of each seed is in bold. An iteration took about 2 to 3
minutes. Seed 1, which router1 left stalled near 61,000 arcs, came lowest
under router2, and seed 6, which router1 had brought down to 9,362 arcs,
came second.

## What it decides

Router2 does not route these placements: after its minimum the overuse
rises on every seed. Neither router routes them, which points at the fill
(82.7% of LUT positions, 87.0% of TRELLIS_COMB) rather than at the choice
of router. The flow keeps router1.
