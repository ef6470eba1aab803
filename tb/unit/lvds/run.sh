#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/lvds/tb}
HERE=$ROOT/tb/unit/lvds
mkdir -p "$BUILD"

COMMON="$RTL_DIR/fgotn_pkg.sv $RTL_DIR/pin_map_pkg.sv $RTL_DIR/sync_bits.sv $RTL_DIR/reset_sync.sv $RTL_DIR/pulse_sync.sv $RTL_DIR/async_fifo.sv $RTL_DIR/async_fifo_ahead.sv $RTL_DIR/reset_leaf.sv"
RX_RTL="$COMMON $RTL_DIR/rx_lane_align.sv $RTL_DIR/rx_skew_calc.sv $RTL_DIR/rx_frame_align.sv $RTL_DIR/lvds_rx.sv"
TX_RTL="$COMMON $RTL_DIR/frame_timer.sv $RTL_DIR/tx_header_crc.sv $RTL_DIR/tx_frame_pacer.sv \
  $RTL_DIR/egress_framer.sv $RTL_DIR/tx_lane_serializer.sv $RTL_DIR/lvds_tx.sv"
MODELS="$ROOT/sim/ecp5/IDDRX2F.v $ROOT/sim/ecp5/ODDRX2F.v $ROOT/sim/ecp5/ECLKSYNCB.v \
  $ROOT/sim/ecp5/CLKDIVF.v $ROOT/sim/ecp5/EHXPLLL.v"

passed=0
failed=0

# Counts one result line per run; a run without one counts as failed.
tally() {
  local log=$1 name=$2 line
  line=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line (see $log)"
    failed=$((failed + 1))
    return
  fi
  echo "$line"
  passed=$((passed + $(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')))
}

# LINT
lint_log=$BUILD/lint.log
: > "$lint_log"
lint_ok=1
for top in lvds_rx frame_timer egress_framer lvds_tx; do
  if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps "$HERE/lint.vlt" $MODELS \
       $RX_RTL $RTL_DIR/frame_timer.sv $RTL_DIR/tx_header_crc.sv $RTL_DIR/tx_frame_pacer.sv \
       $RTL_DIR/egress_framer.sv $RTL_DIR/tx_lane_serializer.sv $RTL_DIR/lvds_tx.sv \
       --top-module $top >> "$lint_log" 2>&1; then
    lint_ok=0
  fi
done
if [ $lint_ok = 1 ]; then
  echo "lint: 1 passed, 0 failed"
  passed=$((passed + 1))
else
  grep -E "^%(Warning|Error)" "$lint_log" | head -20
  echo "lint: 0 passed, 1 failed"
  failed=$((failed + 1))
fi

# OTHER FRONT ENDS
# The RTL must also elaborate in Icarus and in the Yosys SystemVerilog front end.
ALL_RTL="$RX_RTL $RTL_DIR/frame_timer.sv $RTL_DIR/tx_header_crc.sv $RTL_DIR/tx_frame_pacer.sv \
  $RTL_DIR/egress_framer.sv $RTL_DIR/tx_lane_serializer.sv $RTL_DIR/lvds_tx.sv"
if iverilog -g2012 -o "$BUILD/icarus.vvp" -s lvds_rx -s lvds_tx -s egress_framer -s frame_timer \
     $ALL_RTL $MODELS > "$BUILD/icarus.log" 2>&1; then
  echo "icarus: 1 passed, 0 failed"
  passed=$((passed + 1))
else
  grep -v sorry "$BUILD/icarus.log" | head -10
  echo "icarus: 0 passed, 1 failed"
  failed=$((failed + 1))
fi
slang_ok=1
for top in lvds_rx lvds_tx egress_framer frame_timer; do
  yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $ALL_RTL --top $top; hierarchy -top $top" \
    > "$BUILD/slang_$top.log" 2>&1 || slang_ok=0
done
if [ $slang_ok = 1 ]; then
  echo "slang: 1 passed, 0 failed"
  passed=$((passed + 1))
else
  echo "slang: 0 passed, 1 failed"
  failed=$((failed + 1))
fi

# BUILD
# Flops without a reset start from random values, as in the top-level
# testbench, so a reset that is needed and missing shows up here too.
build() {
  local top=$1; shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    --x-assign unique --x-initial unique \
    --timescale 1ns/1ps -O2 -j ${JOBS:-8} --top-module "$top" -Mdir "$BUILD/$top" "$@" \
    > "$BUILD/$top.build.log" 2>&1
}

if ! build tb_lvds_rx $MODELS $RX_RTL "$HERE/tb_lvds_rx.sv"; then
  echo "tb_lvds_rx: build failed (see $BUILD/tb_lvds_rx.build.log)"
  failed=$((failed + 1))
else
  # Variants 2 and 3 put the board's order on the pairs and reset and
  # realign at points spread over the frame.
  for args in "+variant=0 +ppm=150 +seed=1" "+variant=1 +ppm=-150 +seed=2" \
      "+variant=2 +ppm=-100 +seed=3" "+variant=2 +ppm=0 +seed=4" "+variant=2 +ppm=100 +seed=5" \
      "+variant=3 +ppm=-100 +seed=6" "+variant=3 +ppm=100 +seed=7"; do
    log=$BUILD/tb_lvds_rx.$(echo "$args" | tr -c 'a-z0-9-' '_').log
    timeout 600 "$BUILD/tb_lvds_rx/Vtb_lvds_rx" +verilator+rand+reset+2 $args > "$log" 2>&1
    tally "$log" tb_lvds_rx
  done
fi

# The skew measurement against its reference on random indices, including
# lanes that straddle the frame end, ties and skews past the limit.
if ! build tb_skew_calc $RTL_DIR/rx_skew_calc.sv "$HERE/tb_skew_calc.sv"; then
  echo "tb_skew_calc: build failed (see $BUILD/tb_skew_calc.build.log)"
  failed=$((failed + 1))
else
  log=$BUILD/tb_skew_calc.log
  timeout 300 "$BUILD/tb_skew_calc/Vtb_skew_calc" +verilator+rand+reset+2 > "$log" 2>&1
  tally "$log" tb_skew_calc
fi

if [ -f "$HERE/tb_egress.sv" ]; then
  if ! build tb_egress $MODELS $TX_RTL "$HERE/tb_egress.sv"; then
    echo "tb_egress: build failed (see $BUILD/tb_egress.build.log)"
    failed=$((failed + 1))
  else
    log=$BUILD/tb_egress.log
    timeout 1500 "$BUILD/tb_egress/Vtb_egress" +verilator+rand+reset+2 > "$log" 2>&1
    tally "$log" tb_egress
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
