#!/usr/bin/env bash
# Failure runs of the project's own checks on deliberate faults
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_db=${DEMO_DB:?set DEMO_DB to a placed database with scan stitched and no clock tree}
netlist=${SYNTH_NETLIST:?set SYNTH_NETLIST to the synthesized netlist}
out=build/checks/faults
openroad_run="openroad -no_init -no_splash -exit"
demos=${*:-scan_cut scan_enable reset slvt utilization clock outline passthrough spares}
mkdir -p "$out"
[ -f "$source_db" ] || { echo "Demos: FAIL, no database $source_db"; exit 1; }

# Write a database with one fault
make_fault() {
  FAULT_DB=$source_db FAULT_KIND=$1 FAULT_OUT=$out/$1.odb $openroad_run scripts/check_fault.tcl \
    > "$out/$1_fault.log" 2>&1 || { cat "$out/$1_fault.log"; return 1; }
  grep '^Fault:' "$out/$1_fault.log"
}

# Run a check that must fail, showing its output
passed_bad=0
expect_failure() {
  local name=$1
  shift
  echo "Demo: $name: running $*"
  "$@" 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1140' | tee "$out/$name.log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "Demo: $name: the check PASSED a bad input"
    passed_bad=$((passed_bad + 1))
  else
    echo "Demo: $name: the check failed, as it must"
  fi
}

for demo in $demos; do
  case $demo in
    scan_cut | scan_enable)
      make_fault "$demo" || exit 1
      expect_failure "$demo" scripts/check_scan_shift.sh "$out/$demo.odb" "$out/$demo"
      ;;
    reset)
      # Copy the RTL and drop the reset of the voxel stream's valid flag
      rm -rf "$out/rtl"
      mkdir -p "$out/rtl"
      files=""
      for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
        cp "$file" "$out/rtl/"
        files="$files $out/rtl/$(basename "$file")"
      done
      sed -i "s/main_valid <= 1'b0;/main_valid <= main_valid;/" "$out/rtl/market_pag_stream_out.sv"
      if cmp -s rtl/market_pag_stream_out.sv "$out/rtl/market_pag_stream_out.sv"; then
        echo "Demos: FAIL, the reset fault found nothing to change"
        exit 1
      fi
      echo "Fault: main_valid in market_pag_stream_out.sv keeps its value through reset"
      RTL_FILES=$files expect_failure reset scripts/check_reset_outputs.sh "$out/reset"
      ;;
    slvt | outline | spares)
      make_fault "$demo" || exit 1
      CHECK_DB=$out/$demo.odb expect_failure "$demo" $openroad_run "scripts/check_$demo.tcl"
      ;;
    utilization)
      make_fault utilization || exit 1
      CHECK_DB=$out/utilization.odb SYNTH_NETLIST=$netlist \
        expect_failure utilization $openroad_run scripts/check_utilization.tcl
      ;;
    passthrough)
      make_fault passthrough || exit 1
      FLOORPLAN_DB=$out/passthrough.odb expect_failure passthrough $openroad_run scripts/check_floorplan.tcl
      ;;
    clock)
      echo "Fault: $source_db has no clock tree"
      CHECK_DB=$source_db CLOCK_JSON=$out/clock.json expect_failure clock $openroad_run scripts/check_clock_tree.tcl

      # Require the skew item on the worst network paths to fail as well
      if ! grep -q '^Clock: slow worst-path skew .*: FAIL$' "$out/clock.log"; then
        echo "Demo: clock: the worst-path skew item PASSED a bad input"
        passed_bad=$((passed_bad + 1))
      fi
      ;;
    *)
      echo "Demos: FAIL, no demo $demo"
      exit 1
      ;;
  esac
done

if [ "$passed_bad" -gt 0 ]; then
  echo "Demos: FAIL, $passed_bad checks passed a bad input"
  exit 1
fi
echo "Demos: PASS, every check failed on its bad input"
