#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../../.." && pwd)
HERE=$ROOT/tb/unit/lvds/ooc
OUT=${OUT:-$ROOT/build/lvds/ooc}
SEEDS=${SEEDS:-"1 2 3"}
UNITS=${UNITS:-"rx egress"}
R=$ROOT/rtl
mkdir -p "$OUT"

COMMON="$R/fgotn_pkg.sv $R/pin_map_pkg.sv $R/sync_bits.sv $R/reset_sync.sv $R/pulse_sync.sv $R/async_fifo.sv \
  $R/async_fifo_ahead.sv"
RX_FILES="$COMMON $R/rx_lane_align.sv $R/rx_skew_calc.sv $R/rx_frame_align.sv"
EGRESS_FILES="$COMMON $R/reset_leaf.sv $R/frame_timer.sv $R/tx_header_crc.sv $R/tx_frame_pacer.sv \
  $R/egress_framer.sv $R/tx_lane_serializer.sv $HERE/ooc_egress_top.sv"

for unit in $UNITS; do
  rm -f "$OUT/$unit".seed*.nextpnr.log "$OUT/$unit".seed*.report.json
  case $unit in
    rx)     files=$RX_FILES;     top=rx_frame_align ;;
    egress) files=$EGRESS_FILES; top=ooc_egress_top ;;
    *)      echo "unknown unit $unit"; exit 1 ;;
  esac
  yosys -q -l "$OUT/$unit.yosys.log" \
    -p "read_slang $files --top $top; synth_ecp5 -top $top -json $OUT/$unit.json" || exit 1
done

pids=""
for unit in $UNITS; do
  for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json "$OUT/$unit.json" --pre-pack "$HERE/clocks_$unit.py" --seed "$seed" \
      --report "$OUT/$unit.seed$seed.report.json" --log "$OUT/$unit.seed$seed.nextpnr.log" \
      > /dev/null 2>&1 &
    pids="$pids $!"
  done
done
status=0
for pid in $pids; do wait "$pid" || status=1; done

for unit in $UNITS; do
  for seed in $SEEDS; do
    echo "== $unit seed $seed"
    grep -E "Max frequency for clock|Info: +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_COMB|TRELLIS_RAMW):" \
      "$OUT/$unit.seed$seed.nextpnr.log" | tail -12
  done
done
exit $status
