#!/usr/bin/env bash
# Out-of-context timing of host_interface, ctrl_clk at 67 MHz.
# Usage: ooc.sh SEED [SOURCE_ROOT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:?seed}
src=${2:-$root}
out="$root/build/host/ooc"
mkdir -p "$out"
tag=$(basename "$src")

files=""
for f in fgotn_pkg sync_bits reset_sync pulse_sync async_fifo reg_bridge qspi_target clock_monitor \
         command_processor host_interface; do
  files="$files $src/rtl/$f.sv"
done

# Tristate pins (QSPI IO, IRQ_N) cannot be placed out of context, so
# tribuf -formal makes them plain logic and the pad paths are not timed.
cat > "$out/clocks_host.py" <<'PY'
ctx.addClock("ctrl_clk", 67.0)
ctx.addClock("core_clk", 133.0)
ctx.addClock("loop_clk", 106.5)
ctx.addClock("rx_sclk", 200.0)
ctx.addClock("tx_sclk", 200.0)
ctx.addClock("ref_clk", 33.3)
PY

json="$out/host_interface_$tag.json"
if [ ! -f "$json" ] || [ "$src/rtl/command_processor.sv" -nt "$json" ] || [ "$src/rtl/host_interface.sv" -nt "$json" ]; then
  yosys -q -l "$out/syn_$tag.log" -p "read_slang $files --top host_interface; hierarchy -top host_interface; \
    proc; flatten; tribuf -formal; synth_ecp5 -top host_interface -json $json"
fi

log="$out/pnr_${tag}_s$seed.log"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$json" \
  --pre-pack "$out/clocks_host.py" --seed "$seed" --placer static --log "$log" > /dev/null 2>&1

line=$(grep "Max frequency for clock 'ctrl_clk'" "$log" | tail -1 || true)
[ -n "$line" ] || { echo "ooc: no ctrl_clk frequency in $log"; exit 1; }
echo "$tag seed $seed: $line"
grep -q "PASS at 67.00 MHz" <<< "$line"
