#!/bin/sh
# Network unit test at W = 8 and W = 4
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/network
sources="$root/rtl/market_pag_network.sv $root/rtl/market_pag_fill.sv $root/rtl/market_pag_sorter.sv
  $root/rtl/market_pag_sched.sv $root/rtl/market_pag_tile_fifo.sv $root/rtl/market_pag_merger.sv
  $root/rtl/market_pag_merge_queue.sv $root/rtl/market_pag_partial_merger.sv $root/rtl/market_pag_compare.sv
  $root/rtl/market_pag_bank_ports.sv $root/rtl/market_pag_bank.sv $root/rtl/market_pag_clock_gate.sv
  $root/sim/ICGx1_ASAP7_75t_R.v $root/sram/fakeregfile_128x64.v $root/tests/unit/network/tb_network.sv"
seeds=${SEEDS:-"1 2 3"}
status=0

for width in 8 4; do
  echo "building W = $width"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_network -GW=$width \
    --Mdir "$build/obj_w$width" -o tb_network $sources > "$build/verilate_w$width.log" 2>&1
  for seed in $seeds; do
    echo "running W = $width, seed $seed"
    "$build/obj_w$width/tb_network" +verilator+seed+$seed +seed=$seed > "$build/run_w${width}_s$seed.log" 2>&1 || true
    grep -E "^(W =|tiles checked|sort cycles|words accepted|PASS|FAIL)" "$build/run_w${width}_s$seed.log" || true
    grep -q "^PASS" "$build/run_w${width}_s$seed.log" || status=1
  done
done
exit $status
