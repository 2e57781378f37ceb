#!/bin/sh
# Reference model self-test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

# Build with Verilator
echo "building model self-test in $build"
verilator --binary -j 4 --Mdir "$build/obj_dir" --top-module market_pag_model_test \
  "$root/model/market_pag_model_pkg.sv" "$root/tests/model/market_pag_model_test.sv" \
  > "$build/verilator.log"

# Run
echo "running model self-test"
"$build/obj_dir/Vmarket_pag_model_test"
