#!/usr/bin/env bash
# Scan shift simulation of a database's netlist
set -uo pipefail

database=${1:?usage: check_scan_shift.sh DATABASE [OUTPUT_DIR]}
out=${2:-build/checks/scan}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools and the database
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$database" ] || fail "no database $database"
mkdir -p "$out"
rm -f "$out"/scan_chains.svh "$out"/market_pag.v "$out"/cells.v "$out"/scan_shift.vvp "$out"/*.log

# Trace the chains and write the netlist with its cell models
echo "Scan: tracing the chains of $database"
SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -exit scripts/scan_netlist.tcl 2>&1 \
  | tee "$out/netlist.log" | grep --line-buffered '^Scan:'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace or netlist failed (see $out/netlist.log)"
[ -f "$out/scan_chains.svh" ] && [ -f "$out/market_pag.v" ] && [ -f "$out/cells.v" ] \
  || fail "netlist step left no output"

# Compile the netlist
echo "Scan: compiling the netlist with Icarus"
start=$(date +%s)
if ! iverilog -g2012 -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
    scripts/scan_shift_tb.sv "$out/cells.v" "$out/market_pag.v" > "$out/compile.log" 2>&1; then
  grep -v 'Timing checks are not supported' "$out/compile.log" | head -20
  fail "compile failed (see $out/compile.log)"
fi
echo "Scan: compiled in $(( $(date +%s) - start )) s"

# Shift, with a time limit
start=$(date +%s)
timeout 900 stdbuf -oL vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulation.log" | grep --line-buffered -v '\$finish called'
status=${PIPESTATUS[0]}
echo "Scan: simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q '^SCAN SHIFT PASS$' "$out/simulation.log" || fail "see $out/simulation.log"
