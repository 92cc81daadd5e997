#!/usr/bin/env bash
# Mode-switch run on the routed netlist with the clock mux path's SDF delays at SS and FF.
# Usage: mode_switch_routed.sh [FLOW_DIR]
set -uo pipefail

cd "$(dirname "$0")/.."
flow=${1:-${FLOW_DIR:-${BUILD:-build}/flow}}
out=${CHECKS_DIR:-${BUILD:-build}/checks}/mode_switch_routed
threads=${NUM_THREADS:-3}
corners="SS FF"
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/*.out "$out"/model

fail() {
  echo "FAIL mode_switch_routed: $*"
  exit 1
}

for tool in openroad verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in final.odb final.v final_SS.spef final_FF.spef; do
  [ -f "$flow/$file" ] || fail "no $flow/$file"
done
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no kit cell models in $kit"

# SDF of each corner
for corner in $corners; do
  SDF_CORNER=$corner SDF_DB=$flow/final.odb SDF_SPEF=$flow/final_$corner.spef SDF_FILE=$out/final_$corner.sdf \
    SDC_FILE=constraints/isonoe_rpf_400g.sdc \
    timeout 600 openroad -exit -no_init -threads 1 -log "$out/sdf_$corner.log" flow/sdf.tcl >"$out/sdf_$corner.out" 2>&1 &
done
wait
for corner in $corners; do
  grep -q "^SDF $corner:" "$out/sdf_$corner.out" && [ -s "$out/final_$corner.sdf" ] ||
    fail "no SDF written for $corner (see $out/sdf_$corner.out)"
done

# Netlist with delay elements on the mux path, and the kit models. Verilator
# ignores SDF and specify blocks, so the script checks the whole SDF against
# the netlist and turns the mux path's cell and wire delays into a table. The
# slow corner takes the late values of the SDF and the fast corner the early ones.
python3 tests/mode_switch_routed.py "$flow/final.v" --kit "$kit" --macros rtl/macros/*.v --out "$out/model" \
  --sdf "SS=$out/final_SS.sdf:max" "FF=$out/final_FF.sdf:min" | tee "$out/model.out"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# One build serves both corners, since the delays are read at run time. The
# time precision is 1 fs so that the clocks keep their real half periods.
verilator --binary --timing -Itests --timescale-override /1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j "$threads" -CFLAGS -O1 \
  --Mdir "$out/obj" --top-module mode_switch_routed -o sim "$out/model/cells.v" "$out/model/isonoe_rpf.v" \
  rtl/macros/*.v model/rpf_ref_pkg.sv tb/isonoe_rpf_tb.sv tests/mode_switch_routed.sv >"$out/build.log" 2>&1 ||
  fail "Verilator could not build the run (see $out/build.log)"

# Runs, from the first switch to 200G until 1,000 core cycles after the switch back
stop_cycles=1000
open_end_ns=3000
for corner in $corners; do
  timeout 1500 "$out/obj/sim" +verilator+seed+1 +test=mode_switch +period_ns=1.111 +stop_cycles=$stop_cycles \
    +sdf_delays="$out/model/delays_$corner.hex" >"$out/run_$corner.log" 2>&1 &
done
wait

status=0
for corner in $corners; do
  log=$out/run_$corner.log
  name=mode_switch_routed_$corner
  loaded=$(sed -n 's/^SDF loaded .* checksum \([0-9]*\)$/\1/p' "$log")
  expected=$(sed -n 's/^checksum //p' "$out/model/corner_$corner.txt")
  if [ -z "$loaded" ] || [ "$loaded" != "$expected" ]; then
    echo "FAIL $name sdf: delay table checksum '${loaded}' in the run, '${expected}' written"
    status=1
    continue
  fi
  if ! grep -q '^ROUTED stop' "$log"; then
    echo "FAIL $name: the run did not reach its stop point (see $log)"
    grep -m 3 -E '^(BENCH|FAIL)' "$log"
    status=1
    continue
  fi
  errors=$(grep -c '^BENCH ERROR' "$log")
  if [ "$errors" -ne 0 ]; then
    echo "FAIL $name bench: $errors testbench errors, the first:"
    grep -m 3 '^BENCH ERROR' "$log" | sed 's/^/    /'
    status=1
  else
    echo "PASS $name bench: no testbench error up to $(sed -n 's/^ROUTED stop \([0-9]*\) .*/\1/p' "$log") fs"
  fi
  python3 tests/mode_switch_check.py "$log" --name "$name" --open-end-ns $open_end_ns \
    --slots "$out/slots_$corner.txt" >"$out/check_$corner.out" 2>&1 || status=1
  grep -E '^(PASS|FAIL)' "$out/check_$corner.out"
  grep -E "^FIGURE ${name}_(switches|pulse_min_high_ps|pulse_min_low_ps|pulse_switch_min_ps|pulse_steady_min_high_ps|pulse_steady_min_low_ps|gets|fills|retire_lines|lines_lost|lines_duplicated|lines_in_flight) " \
    "$out/check_$corner.out"
done
exit $status
