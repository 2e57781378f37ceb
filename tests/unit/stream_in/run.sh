#!/bin/sh
# Build and run the stream-in unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/stream_in
seeds=${SEEDS:-"1 2 3 4 5"}
cycles=${CYCLES:-400000}

echo "building the testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-LATCH -Wno-UNUSEDSIGNAL \
  --top-module tb_stream_in --Mdir "$build/obj" -o tb_stream_in \
  "$root/sim/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/market_pag_clock_gate.sv" \
  "$root/rtl/market_pag_skid_buffer.sv" \
  "$root/rtl/market_pag_point_queue.sv" \
  "$root/rtl/market_pag_stream_in.sv" \
  "$root/tests/unit/stream_in/tb_stream_in.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  exit 1
}

for seed in $seeds; do
  echo "running seed $seed"
  "$build/obj/tb_stream_in" +seed="$seed" +cycles="$cycles" | tee "$build/seed_$seed.log"
done
