#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/host/${1:-verilator}"
mkdir -p "$build"
cd "$root"
files=$(cat tb/unit/host/files.txt)

case "${1:-verilator}" in
  verilator)
    # -O1 builds in about half the time of the default -Os and runs as fast.
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
      --top-module tb_host -Mdir "$build/obj" -o tb_host $files > "$build/build.log" 2>&1 \
      || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
    "$build/obj/tb_host" ${TB_ARGS:-} | tee "$build/run.log" || true
    ;;
  icarus)
    iverilog -g2012 -s tb_host -o "$build/tb_host.vvp" $files > "$build/build.log" 2>&1 \
      || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
    vvp -n "$build/tb_host.vvp" | tee "$build/run.log" || true
    ;;
  *)
    echo "unknown simulator $1"
    exit 2
    ;;
esac

# The closing line decides. A run without it, or with a failure, fails.
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ -z "$result" ]; then
  echo "no result line"
  exit 1
fi
failed=$(echo "$result" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
[ "$failed" -eq 0 ]
