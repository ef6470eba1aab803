# Repeatability of one seed

Known issue 8 said that two runs of one seed had once placed differently,
so a rerun of `make seeds` might not give the routed seeds of the records.
We ran the committed seed of a9fa66a three more times on the netlist of
round 8 (`runs/pnr-d9fc4bf.md`) and compared every output.

## Runs

The netlist is the one that round 8 routed (SHA-256 `954bc0f4...b232a`).
Every run is

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static \
  --json converter_top.json --lpf constraints/converter.lpf --seed 6 \
  --write routed.json --textcfg converter.config --report report.json -q -l nextpnr.log
```

| Run | Started | Threads | Wall time | Router1 | converter.config SHA-256 |
|---|---|---|---:|---:|---|
| round 8 | a day earlier, in another clone | default | | 1,302 s | same |
| a | together with b and c | default | 32 min 57 s | 1,378 s | same |
| b | together with a and c | default | about 33 min | 1,375 s | same |
| c | together with a and b | `--threads 1` | 36 min 16 s | 1,418 s | same |

All four give the configuration
`22c82f3dde1ad04ddabefdea5e6a4dbfb8758ed51f9b60e92571388aee1c34b1`, and
`ecppack --compress` of run a gives the bitstream of round 8 bit for bit
(`b5b0f9d2c2a3659b3b3e795c315b5b4e09572bf6e73258211f0c99a1519a4f42`).
The placer's log lines, wire lengths and every router iteration's arc
counts agree; only the times differ. Core_clk is 105.83 MHz in each.

The routed JSON files do not all agree, and that is not a difference in the
design: the round-8 file records the LPF path it was given, and run c, with
one thread, numbers one net one higher from packing on (its packing checksum
differs), so every later net number moves by one. Bels, wires and pips are
the same. The release build therefore hashes the configuration and the
bitstream, not the routed JSON.

A second synthesis of a9fa66a in another clone, a day after the first
(`yosys -p "read_slang -v <cells_bb.v> <syn/rtl_files.f> --top converter_top;
synth_ecp5 -nowidelut -top converter_top -json converter_top.json"`, 340 s),
gives the netlist of round 8 byte for byte
(`954bc0f4ec85a5d3b43cab96727bded867ab1812c79a0d6a9ecb1af8073b232a`).

## Result

Synthesis repeats, and with the static placer one seed of one netlist gives the same routed
configuration and bitstream whatever the thread count, the folder or the
start time. The earlier difference was seen with runs whose options are not
all on record; it was not reproduced here and its cause was not found. The
router's time still varies with the seed, from 1,302 s to 3,780 s and more
(round 8), which is why a seed is stopped after `PNR_TIMEOUT` and then
counts as a miss.

## Not checked

- The HeAP placer, which the flow does not use.
- Another machine or another nextpnr build.
