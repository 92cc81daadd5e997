#!/usr/bin/env bash
# Mode-switch run of the testbench with its event log, then the pulse and line accounting
set -uo pipefail

cd "$(dirname "$0")/.."
out=${CHECKS_DIR:-${BUILD:-build}/checks}/mode_switch
mkdir -p "$out"
rm -f "$out/run.log" "$out/slots.txt"

fail() {
  echo "FAIL mode_switch: $*"
  exit 1
}

for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "design.json not readable"

# The bench's own build, with tests/mode_switch_check.sv as the top above it. The
# time precision is 10 fs so that the clocks keep their real half periods
# (555.5 ps and 833.5 ps), which 1 ps would round.
verilator --binary --timing -Itests --timescale-override 1ns/10fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${NUM_THREADS:-4}" \
  --Mdir "$out/obj" --top-module mode_switch_check -o sim $rtl model/rpf_ref_pkg.sv tb/isonoe_rpf_tb.sv \
  tests/mode_switch_check.sv >"$out/build.log" 2>&1 || fail "Verilator could not build the run (see $out/build.log)"

timeout 300 "$out/obj/sim" +verilator+seed+1 +test=mode_switch +period_ns=1.111 >"$out/run.log" 2>&1
run_status=$?
[ $run_status -eq 0 ] || fail "the simulation stopped with status $run_status (see $out/run.log)"
grep -q '^BENCH PASS' "$out/run.log" || fail "the testbench did not pass the run (see $out/run.log)"

python3 tests/mode_switch_check.py "$out/run.log" --slots "$out/slots.txt"
