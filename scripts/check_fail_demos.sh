#!/usr/bin/env bash
# Failure runs of the project's own checks on deliberate faults
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_db=${DEMO_DB:?set DEMO_DB to a placed database with scan stitched and no clock tree}
netlist=${SYNTH_NETLIST:?set SYNTH_NETLIST to the synthesized netlist}
out=build/checks/faults
openroad_run="openroad -no_init -no_splash -exit"
eco_db=${ECO_DB:-}
demos=${*:-scan_cut scan_enable reset reset_first slvt utilization clock outline passthrough spares${eco_db:+ eco_spares eco_scan_select}}
mkdir -p "$out"
[ -f "$source_db" ] || { echo "Demos: FAIL, no database $source_db"; exit 1; }

# Check the ECO database that the ECO demos need
need_eco_db() {
  [ -n "$eco_db" ] && [ -f "$eco_db" ] && return 0
  echo "Demos: FAIL, demo $1 needs ECO_DB, an ECO database, not '${eco_db}'"
  exit 1
}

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
    reset_first)
      # Patch a copy of the RTL for the start flag, then load the flag with the beat and without reset
      rm -rf "$out/rtl_first"
      mkdir -p "$out/rtl_first"
      cp rtl/*.sv "$out/rtl_first/"
      patch -s -d "$out/rtl_first" -p2 --no-backup-if-mismatch < eco/start_flag_rtl.patch \
        || { echo "Demos: FAIL, the start flag patch does not apply"; exit 1; }
      sed -i "s/main_first <= vx_tready ? first_if_ready : first_if_stalled;/if (main_load) main_first <= first_pending;/" \
        "$out/rtl_first/market_pag_stream_out.sv"
      if ! grep -q 'if (main_load) main_first' "$out/rtl_first/market_pag_stream_out.sv"; then
        echo "Demos: FAIL, the start flag fault found nothing to change"
        exit 1
      fi
      echo "Fault: main_first in the patched market_pag_stream_out.sv loads with the beat and has no reset"
      expect_failure reset_first scripts/check_reset_outputs.sh "$out/reset_first" "$out/rtl_first"

      # Require the failure to name the start flag
      if ! grep -q '^Reset: vx_tuser\[1\] FAIL' "$out/reset_first.log"; then
        echo "Demo: reset_first: the vx_tuser[1] item PASSED a bad input"
        passed_bad=$((passed_bad + 1))
      fi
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
    eco_spares)
      need_eco_db eco_spares

      # Copy the change list with one pin on a wrong net
      sed -E 's/^(spare_88_nand2 +B +)rb_ready /\1rst_back /' eco/start_flag.changes > "$out/eco_spares.changes"
      if cmp -s eco/start_flag.changes "$out/eco_spares.changes"; then
        echo "Demos: FAIL, the change list fault found nothing to change"
        exit 1
      fi
      echo "Fault: spare_88_nand2 B listed on rst_back, not rb_ready"
      CHECK_DB=$eco_db ECO_CHANGES="$out/eco_spares.changes eco/scan_enable.changes" \
        expect_failure eco_spares $openroad_run scripts/check_spares.tcl

      # Require the failure to come from the listed pin
      if ! grep -q '^Spares: every listed pin on its listed net: FAIL' "$out/eco_spares.log"; then
        echo "Demo: eco_spares: the listed pin item PASSED a bad input"
        passed_bad=$((passed_bad + 1))
      fi
      ;;
    eco_scan_select)
      need_eco_db eco_scan_select

      # Move the scan select of the skid flag's multiplexer onto its functional input
      cat > "$out/eco_scan_select.tcl" <<'EOF'
source flow/settings.tcl
read_db $::env(FAULT_DB)
set mux [[ord::get_db_block] findInst spare_77_ao22]
set select [$mux findITerm A1]
set functional [[$mux findITerm B2] getNet]
puts "Fault: [$mux getName] A1 moved from [[$select getNet] getName] to [$functional getName]"
$mux setDoNotTouch 0
$select disconnect
$select connect $functional
write_db $::env(FAULT_OUT)
EOF
      FAULT_DB=$eco_db FAULT_OUT=$out/eco_scan_select.odb $openroad_run "$out/eco_scan_select.tcl" \
        > "$out/eco_scan_select_fault.log" 2>&1 || { cat "$out/eco_scan_select_fault.log"; exit 1; }
      grep '^Fault:' "$out/eco_scan_select_fault.log"
      expect_failure eco_scan_select scripts/check_scan_shift.sh "$out/eco_scan_select.odb" "$out/eco_scan_select"

      # Require the trace, not the simulation, to fail
      if ! grep -q '^Scan: chain [0-9]*: FAIL' "$out/eco_scan_select.log"; then
        echo "Demo: eco_scan_select: the chain trace PASSED a bad input"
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
