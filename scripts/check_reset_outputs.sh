#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -uo pipefail

out=${1:-build/checks/reset}
rtl=${2:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "RESET OUTPUTS FAIL: $*"
  exit 1
}

# Take design.json's files from the RTL folder
# A folder on the command line wins over RTL_FILES, which the Makefile exports
# for release 1.1. A patched copy keeps the file names of rtl/.
if [ $# -ge 2 ] || [ -z "${RTL_FILES:-}" ]; then
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  RTL_FILES=$(python3 -c '
import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(path)) for path in json.load(open("design.json"))["files"]))
' "$rtl") || fail "cannot read the file list of design.json"
  source="$rtl"
else
  source="the named files"
fi
models="sram/fakeregfile_128x64.v sram/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_R.v"
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for file in $RTL_FILES $models; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out"
rm -f "$out"/market_pag_rtl.v "$out"/reset_outputs.vvp "$out"/*.log

# Elaborate the RTL into plain Verilog
# Icarus cannot parse some of the RTL's SystemVerilog, so the project's
# front end elaborates it, and proc turns each process into registers and
# multiplexers without optimizing. Flip-flops keep their unknown start state.
echo "Reset: elaborating $(echo $RTL_FILES | wc -w) RTL files from $source"
yosys -q -l "$out/elaborate.log" -p "
  read_slang --top market_pag --ignore-assertions \
    --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeregfile_64x64 \
    --blackboxed-module ICGx1_ASAP7_75t_R $RTL_FILES $models
  hierarchy -check -top market_pag
  proc
  opt_clean
  write_verilog -noattr $out/market_pag_rtl.v" > /dev/null 2>&1 \
  || fail "elaboration failed (see $out/elaborate.log)"

# Compile with the memory and clock gate models
echo "Reset: compiling with Icarus"
if ! iverilog -g2012 -s reset_outputs_tb -o "$out/reset_outputs.vvp" \
    scripts/reset_outputs_tb.sv "$out/market_pag_rtl.v" $models > "$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  fail "compile failed (see $out/compile.log)"
fi

# Simulate, with a time limit
timeout 300 stdbuf -oL vvp -n "$out/reset_outputs.vvp" 2>&1 | tee "$out/simulation.log" | grep --line-buffered -v '\$finish called'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q '^RESET OUTPUTS PASS$' "$out/simulation.log" || fail "see $out/simulation.log"
