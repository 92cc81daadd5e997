#!/usr/bin/env bash
# Four-state reset check of isonoe_rpf in Icarus. Usage: reset_x_check.sh [RTL_DIR]
set -uo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
out=${CHECKS_DIR:-${BUILD:-build}/checks}/reset_x
mkdir -p "$out"
rm -f "$out"/*.log

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$rtl_dir/isonoe_rpf.sv" ] || fail "no $rtl_dir/isonoe_rpf.sv"
slots=$(sed -n 's/^ *parameter int SLOTS = \([0-9]*\).*/\1/p' "$rtl_dir/isonoe_rpf.sv")
[ -n "$slots" ] || fail "no SLOTS default in $rtl_dir/isonoe_rpf.sv"

# Icarus 13 cannot elaborate rpf_retire: it indexes arrays of two unpacked
# dimensions with loop variables (class_bank[c][k], open_row[c][b]) and takes
# a bit of an int loop variable (c[0]). Yosys reads it for us and writes plain
# Verilog at the top's slot count, with the parameter put back so that the
# top's override is accepted. Its if and case become ?: muxes, so that module
# is simulated with X pessimism where the rest has the usual RTL X optimism.
translated=(rpf_retire)
sources=()
for file in "$rtl_dir"/*.sv; do
  module=$(basename "$file" .sv)
  if [[ " ${translated[*]} " == *" $module "* ]]; then
    yosys -q -l "$out/translate_$module.log" \
      -p "read_slang $file $rtl_dir/rpf_clock_gate.sv --top $module -G SLOTS=$slots" \
      -p "proc" -p "bwmuxmap" -p "opt_clean" -p "write_verilog -noattr $out/$module.v" >/dev/null 2>&1 ||
      fail "Yosys could not translate $module (see $out/translate_$module.log)"
    awk -v slots="$slots" '{print} !done && /\);$/ {print "  parameter SLOTS = " slots ";"; done = 1}' \
      "$out/$module.v" >"$out/$module.tmp" && mv "$out/$module.tmp" "$out/$module.v"
    sources+=("$out/$module.v")
  else
    sources+=("$file")
  fi
done

iverilog -g2012 -o "$out/sim.vvp" -s reset_x_check tests/reset_x_check.sv "${sources[@]}" "$rtl_dir"/macros/*.v \
  >"$out/build.log" 2>&1 || fail "Icarus could not build the testbench (see $out/build.log)"

# Full reset at its minimum with two sets of clock phases, then each reset alone
status=0
run() {
  local name=$1
  shift
  local log="$out/$name.log"
  timeout 600 vvp -n "$out/sim.vvp" "$@" >"$log" 2>&1
  grep -E '^(PASS|FAIL|NOTE)' "$log"
  if ! grep -q '^DONE reset_x' "$log"; then
    echo "FAIL reset_x $name: the simulation did not finish (see $log)"
    status=1
  elif grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
    status=1
  fi
}

run full +scenario=full
run full_phases +scenario=full +name=full_phases +slow_phase=1.03 +host_phase=0.71 +ring_phase=7.9
run alone +scenario=alone
exit $status
