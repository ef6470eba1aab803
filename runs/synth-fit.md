# Synthesis that fits the device

The whole design now packs for the LFE5U-85F, speed grade 8, CABGA381. We
synthesized it with `make synth` (Yosys `synth_ecp5 -nowidelut`, flattened,
576 s) and packed it with `make pack` (nextpnr-ecp5 `--pack-only` with the
committed LPF), on a copy of the tree whose RTL is that of 48866f7.

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| LUT4 positions at pack | 67,170 | 83,640 | 80.3% |
| TRELLIS_COMB at pack | 70,501 | 83,640 | 84.3% |
| TRELLIS_FF | 49,712 | 83,640 | 59.4% |
| DP16KD | 207 | 208 | 99.5% |
| MULT18X18D | 16 | 156 | 10.3% |
| I/O | 29 | 365 | 7.9% |
| EHXPLLL | 2 | 4 | 50% |

```
Info:     Total LUT4s:     67170/83640    80%
Info:         logic LUTs:  45630/83640    54%
Info:         carry LUTs:  11154/83640    13%
Info:           RAM LUTs:   6924/10455    66%
Info:          RAMW LUTs:   3462/20910    16%
```

The first synthesis of the complete design (d57b789) needed 227 DP16KD
and about 95% of the combinational cells, and one at the start of this work
84,497 LUT positions. A LUT position is a LUT4, one of the two LUTs of a
CCU2C carry cell, or one of the six that a TRELLIS_DPR16X4 takes (four RAM
LUTs and two RAMW LUTs). Distributed RAM is therefore dear, and several cuts
moved tables from it into flops counted by a row valid bit or into block RAM
that had spare width.

## By instance

`python3 scripts/area_by_unit.py build/flow/synth/converter_top.json --depth 1`
on the same netlist (the four groups together):

| Instance | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|
| g_group[*] | 51454 | 34258 | 4134 | 1488 | 38674 | 116 | 16 |
| u_host | 4261 | 3101 | 412 | 56 | 3384 | 4 | 0 |
| u_lvds_rx | 4065 | 2713 | 460 | 72 | 2534 | 0 | 0 |
| u_framer | 2356 | 1678 | 186 | 51 | 919 | 0 | 0 |
| u_counters | 1837 | 1325 | 160 | 32 | 1541 | 12 | 0 |
| u_delineation | 1529 | 1029 | 154 | 32 | 1300 | 3 | 0 |
| u_store | 1404 | 1326 | 39 | 0 | 1022 | 72 | 0 |
| u_clock_reset | 139 | 111 | 14 | 0 | 88 | 0 | 0 |
| u_lvds_tx | 60 | 60 | 0 | 0 | 164 | 0 | 0 |
| u_frame_timer | 39 | 13 | 13 | 0 | 67 | 0 | 0 |
| (top) | 25 | 15 | 5 | 0 | 17 | 0 | 0 |
| u_core_hold | 1 | 1 | 0 | 0 | 2 | 0 | 0 |
| total | 67170 | 45630 | 5577 | 1731 | 49712 | 207 | 16 |

Within the groups (`--depth 2`) the four mappers take 33,297 positions and
80 DP16KD, the four timestampers 10,580 and 16, and the four loop engines
7,577, 20 and all 16 multipliers.

## Cuts and what they gained

| Unit | Change | Gain |
|---|---|---|
| mapper | two packer banks instead of three, one kept descriptor, trace only in simulation, first-visit count instead of a flag vector, ring epochs in one block RAM | 22 to 20 DP16KD, about 1,300 LUT positions each |
| mapper back | shared statistics counter RAM, flag rows in distributed RAM, ring read a stage later, narrower queue words | 9,471 to 7,449 LUT positions each |
| loop engine, front | flag words in distributed RAM, one table copy per read port, narrower clamp | 2,813 to 1,922 and 1,498 to 1,127 each |
| timestamper | service table in three block RAMs, one restore, TS +- 120 once | 5 to 4 DP16KD, 3,233 to 2,877 TRELLIS_COMB each |
| delineation | one CID table on the two ports of the block RAM | 6 to 3 DP16KD |
| host interface | 72-bit shadow word, one read multiplexer for the group sums | 5 to 4 DP16KD, 4,126 to 2,556 LUT4 |
| counters | one counter per service on each mapper input | 16 to 12 DP16KD |

Every cut kept the unit's outputs bit for bit in a lock-step comparison
with the former RTL on random traffic, and the unit testbenches and the
top-level cases passed (`runs/tb-top-cases.md`). The comparison harnesses
were build products and are not in the repository. A cut of the LVDS
receive side (4,036 to 3,314 LUT positions) missed the 200 MHz
out-of-context aim of rx_sclk (161.9 to 199.7 MHz) and was not taken.
