#!/bin/sh
# Interpolator and lane unit testbenches
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/arith
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
cd "$root"

# build the interpolator bench
echo "run.sh: building interp_tb"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-LATCH -Wno-WIDTHEXPAND \
  --top-module interp_tb -Mdir "$build/interp_obj" -o interp_tb \
  rtl/market_pag_interp.sv rtl/market_pag_pose_multiplier.sv rtl/market_pag_booth_tree.sv \
  rtl/market_pag_booth_encoder.sv rtl/market_pag_clock_gate.sv \
  rtl/market_pag_pose_table.sv sram/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_R.v \
  tests/unit/arith/interp_tb.sv > "$build/interp_build.log" 2>&1

# build the lane bench
echo "run.sh: building lane_tb"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-LATCH -Wno-WIDTHEXPAND \
  --top-module lane_tb -Mdir "$build/lane_obj" -o lane_tb \
  rtl/market_pag_lane.sv rtl/market_pag_booth_tree.sv rtl/market_pag_booth_encoder.sv \
  rtl/market_pag_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v \
  tests/unit/arith/lane_tb.sv > "$build/lane_build.log" 2>&1

# run every seed and stop at the first failure
for seed in $seeds; do
  echo "run.sh: interp_tb seed $seed"
  "$build/interp_obj/interp_tb" +seed="$seed" | tee "$build/interp_seed$seed.log" | grep -E "^(FIGURE|PASS|FAIL|ERROR)"
  grep -q "^PASS" "$build/interp_seed$seed.log"
  echo "run.sh: lane_tb seed $seed"
  "$build/lane_obj/lane_tb" +seed="$seed" | tee "$build/lane_seed$seed.log" | grep -E "^(FIGURE|PASS|FAIL|ERROR)"
  grep -q "^PASS" "$build/lane_seed$seed.log"
done
echo "run.sh: all seeds passed"
