#!/usr/bin/env bash
# Proof that lane 3's compare sees bit 0 of run B at zero
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/formal/compare_bit0
limit=${FORMAL_TIMEOUT:-1200}
passed=0
failed=0

fail() {
  echo "COMPARE BIT0 FAIL: $*"
  exit 1
}

for tool in yosys sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for file in rtl/market_pag_lane.sv rtl/market_pag_bank.sv rtl/market_pag_bank_ports.sv sram/fakeregfile_128x64.v; do
  [ -f "$root/$file" ] || fail "no file $file"
done
mkdir -p "$out/bad" || fail "cannot make $out"

# Make each bad copy and check that exactly one line changed
bad_copy() {
  local file=$1 expression=$2
  local name
  name=$(basename "$file")
  sed "$expression" "$root/$file" > "$out/bad/$name"
  [ "$(diff "$root/$file" "$out/bad/$name" | grep -c '^>')" -eq 1 ] \
    || fail "the bad copy of $file does not change exactly one line"
}

echo "Compare bit 0: making the bad copies in $out/bad"
bad_copy rtl/market_pag_lane.sv "/3'd4:/s/3'b0}/3'b1}/"
bad_copy rtl/market_pag_bank.sv "s/\.wdata_in  (wr_data)/.wdata_in  (wr_data | 64'd1)/"
bad_copy rtl/market_pag_bank_ports.sv "/localparam logic \[63:0\] PAD/s/0000;/0001;/"

# Run one sby task and print its result lines
run_task() {
  local link=$1 task=$2
  local log=$out/${link}_${task}.log
  local start=$SECONDS
  echo "Compare bit 0: $link $task started"
  (cd "$here" && timeout "$limit" sby -f -d "$out/${link}_${task}" "$link.sby" "$task") > "$log" 2>&1
  status=$?
  grep -E 'summary: (engine_0 \(|successful|  (failed|reached))|DONE' "$log" | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] /  /' | head -n 12
  echo "Compare bit 0: $link $task finished in $((SECONDS - start)) s"
  return $status
}

# Every link must pass as a proof
for link in lane bank network; do
  if run_task "$link" proof && grep -q 'DONE (PASS, rc=0)' "$out/${link}_proof.log"; then
    passed=$((passed + 1))
  else
    echo "Compare bit 0: $link proof did not pass (see $out/${link}_proof.log)"
    failed=$((failed + 1))
  fi
done

# The kept compare must be reachable under the network's assumptions
if run_task network cover && grep -q 'DONE (PASS, rc=0)' "$out/network_cover.log"; then
  passed=$((passed + 1))
else
  echo "Compare bit 0: network cover not reached (see $out/network_cover.log)"
  failed=$((failed + 1))
fi

# Every bad copy must fail its proof with a trace from reset, on each named assertion
check_bad() {
  local link=$1
  shift
  local log=$out/${link}_bad.log
  local label
  local missing=""
  run_task "$link" bad
  grep -q 'DONE (FAIL, rc=2)' "$log" || missing="a failed proof"
  grep -q 'counterexample trace \[basecase\]' "$log" || missing="$missing a trace from reset"
  for label in "$@"; do
    cat "$log" "$out/${link}_bad/FAIL" 2> /dev/null | grep -qE "failed assertion .*\.$label " \
      || missing="$missing $label"
  done
  if [ -z "$missing" ]; then
    passed=$((passed + 1))
  else
    echo "Compare bit 0: $link bad copy lacks$missing (see $log)"
    failed=$((failed + 1))
  fi
}

check_bad lane lane_word
check_bad bank bank_row
check_bad network compare_b0 mutant_same

echo "compare_bit0: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
echo "COMPARE BIT0 PASS"
