#!/bin/sh
# Build and run the Market-PAG testbench with Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the width (w8, w8_ones, w4 or all), then any runs as plusargs strings
width=${1:-all}
[ $# -gt 0 ] && shift

runs_default="+test=workload
+test=distinct
+test=backpressure
+test=columns
+test=pose_write
+test=reset
+test=tiles
+test=config
+test=saturation
+test=stall
+test=random +seed=1
+test=random +seed=2"
runs_ones="+test=reset"
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
  runs_ones=$runs
else
  runs=$runs_default
fi

sources="rtl/*.sv sram/*.v sim/ICGx1_ASAP7_75t_R.v model/market_pag_model_pkg.sv tb/market_pag_tb_pkg.sv tb/market_pag_bench.sv"

# Build one top with any extra Verilator options
build() {
  top=$1
  dir=build/tb/$2
  shift 2
  mkdir -p "$dir"
  echo "building $top in $dir"
  if ! verilator --binary --timing -j 4 --assert -Wno-fatal --timescale 1ns/1ps "$@" \
      --top-module "$top" --Mdir "$dir/obj" $sources "tb/$top.sv" > "$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log"
    echo "BUILD FAIL $top (see $dir/build.log)"
    exit 1
  fi
}

# Run every plusargs entry with any extra plusargs, and report its last bench line and its time
failures=0
run_all() {
  top=$1
  variant=$2
  dir=build/tb/$variant
  list=$3
  shift 3
  while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$dir/$name.log"
    start=$(date +%s.%N)
    "$dir/obj/V$top" $plusargs +period_ns=1 "$@" > "$log" 2>&1 < /dev/null
    status=$?
    end=$(date +%s.%N)
    result=$(grep '^BENCH' "$log" | tail -1)
    bad=$(grep -c -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')
    [ "$result" = "BENCH PASS" ] && [ "$bad" -eq 0 ] && [ $status -eq 0 ] || result="FAIL ($result, exit $status)"
    printf '%-7s %-26s %-40s %6.2f s  %s\n' "$variant" "$name" "$result" "$(awk "BEGIN { print $end - $start }")" "$figures"
    if [ "$result" != "BENCH PASS" ]; then
      failures=$((failures + 1))
      grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
    fi
  done <<EOF
$list
EOF
}

if [ "$width" = w8 ] || [ "$width" = all ]; then
  build market_pag_tb w8
  run_all market_pag_tb w8 "$runs"
fi

# Start every flip-flop, latch and SRAM word at 1 before the first reset
# Inlining is turned off because Verilator keeps some flip-flops behind
# instance array ports (the bank read data, the merge queue heads) in port
# copies that start at 0 whatever +verilator+rand+reset selects.
if [ "$width" = w8 ] || [ "$width" = w8_ones ] || [ "$width" = all ]; then
  build market_pag_tb w8_ones --x-initial unique -fno-inline
  run_all market_pag_tb w8_ones "$runs_ones" +verilator+rand+reset+1
fi

if [ "$width" = w4 ] || [ "$width" = all ]; then
  build market_pag_w4_tb w4
  run_all market_pag_w4_tb w4 "$runs"
fi

# Fail when any run failed
if [ $failures -gt 0 ]; then
  echo "runs failed: $failures"
  exit 1
fi
