#!/bin/sh
# Back-end unit testbenches: reducer, stream out, pass-through, reset
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/back"
rtl="$root/rtl"
bench="$root/tests/unit/back"
flags="--binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-LATCH --x-assign unique --x-initial unique"
failed=0
seed=${SEED:-1}

# Lint the units
echo "linting the back-end units"
mkdir -p "$build"
for unit in reset passthru stream_out; do
  verilator --lint-only -Wall "$rtl/market_pag_$unit.sv" --top-module "market_pag_$unit"
done
verilator --lint-only -Wall -Wno-LATCH "$rtl/market_pag_reducer.sv" "$rtl/market_pag_clock_gate.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.v" --top-module market_pag_reducer

# Build and run one testbench
run_bench() {
  name=$1
  shift
  echo "building $name in $build/$name"
  mkdir -p "$build/$name"
  verilator $flags --Mdir "$build/$name/obj_dir" --top-module "market_pag_${name}_tb" "$@" \
    "$bench/market_pag_${name}_tb.sv" > "$build/$name/verilator.log" 2>&1
  echo "running $name"
  "$build/$name/obj_dir/Vmarket_pag_${name}_tb" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$build/$name/run.log" | grep -v '^- '
  if ! grep -q "^PASS" "$build/$name/run.log"; then
    failed=1
  fi
}

run_bench reset "$rtl/market_pag_reset.sv"
run_bench passthru "$rtl/market_pag_passthru.sv"
run_bench stream_out "$rtl/market_pag_reset.sv" "$rtl/market_pag_stream_out.sv"
run_bench reducer "$rtl/market_pag_reducer.sv" "$rtl/market_pag_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_R.v"

if [ $failed -ne 0 ]; then
  echo "back-end unit tests FAILED"
  exit 1
fi
echo "back-end unit tests passed, seed $seed"
