#!/usr/bin/env bash
# Lint and elaboration of the periphery modules, and the unit testbenches
set -euo pipefail

cd "$(dirname "$0")/.."
out="${BUILD:-build}/units"
mkdir -p "$out"
failed=0

for tool in verilator yosys iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(
  rtl/rpf_sync.sv rtl/rpf_reset_sync.sv rtl/rpf_clock_gate.sv rtl/rpf_clock_mux.sv
  rtl/rpf_sram_256x256.sv rtl/rpf_sram_256x128.sv rtl/rpf_regfile_64x64.sv
  rtl/rpf_async_fifo.sv rtl/rpf_rsp_fifo.sv rtl/rpf_host_if.sv rtl/rpf_core_reset.sv rtl/rpf_ring_node.sv
)
models=(rtl/macros/fakeram7_256x256.v rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_64x64.v)

# Lint and elaboration
for file in "${sources[@]}"; do
  top=$(basename "$file" .sv)
  if ! verilator --lint-only -Wall "${sources[@]}" "${models[@]}" --top-module "$top" >"$out/lint_$top.log" 2>&1; then
    echo "FAIL: lint $top"
    failed=1
  fi
  if ! yosys -q -l "$out/elab_$top.log" -p "read_slang ${sources[*]} ${models[*]} --top $top; hierarchy -check -top $top; proc" \
      >/dev/null 2>&1; then
    echo "FAIL: elaboration $top"
    failed=1
  fi
done

# Verilator testbenches, one build each, run with the given arguments
run_bench() {
  local bench=$1
  shift
  local files=$1
  shift
  local dir="$out/$bench"
  if ! verilator --binary --timing -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      "tests/unit/$bench.sv" $files -Mdir "$dir" -o sim >"$dir.build.log" 2>&1; then
    echo "FAIL: build $bench"
    failed=1
    return
  fi
  local args
  for args in "$@"; do
    local log="$dir/run_${args//[^a-z0-9=]/_}.log"
    if timeout 600 "$dir/sim" $args >"$log" 2>&1 && grep -q "^UNIT PASS" "$log"; then
      echo "pass: $bench $args"
    else
      echo "FAIL: $bench $args (see $log)"
      failed=1
    fi
  done
}

run_bench rpf_clock_mux_tb "rtl/rpf_clock_mux.sv" \
  "+verilator+seed+1 +verilator+rand+reset+2" "+verilator+seed+2 +verilator+rand+reset+2" \
  "+verilator+seed+3 +verilator+rand+reset+2" "+verilator+seed+4 +verilator+rand+reset+2"

host_files="rtl/rpf_host_if.sv rtl/rpf_core_reset.sv rtl/rpf_async_fifo.sv rtl/rpf_rsp_fifo.sv rtl/rpf_sync.sv rtl/rpf_reset_sync.sv
  rtl/rpf_regfile_64x64.sv rtl/macros/fakeregfile_64x64.v"
run_bench rpf_host_if_tb "$host_files" \
  "+core_ps=1111 +stall_pct=0 +verilator+seed+1 +verilator+rand+reset+2" \
  "+core_ps=1667 +stall_pct=0 +verilator+seed+2 +verilator+rand+reset+2" \
  "+core_ps=1111 +stall_pct=30 +verilator+seed+3 +verilator+rand+reset+2" \
  "+core_ps=1667 +stall_pct=30 +verilator+seed+4 +verilator+rand+reset+2" \
  "+core_ps=1111 +stall_pct=60 +verilator+seed+5 +verilator+rand+reset+2" \
  "+core_ps=1667 +stall_pct=80 +reset_cycles=8 +verilator+seed+6 +verilator+rand+reset+2" \
  "+core_ps=1111 +stall_pct=80 +reset_cycles=8 +verilator+seed+7 +verilator+rand+reset+2"

run_bench rpf_ring_node_tb "rtl/rpf_ring_node.sv rtl/rpf_sync.sv rtl/rpf_reset_sync.sv" \
  "+verilator+seed+1 +verilator+rand+reset+2" "+verilator+seed+2 +verilator+rand+reset+2" \
  "+reset_cycles=1 +verilator+seed+3 +verilator+rand+reset+2"

# Host reset copies, on the whole block
block_files=$(sed -n '/"files"/,/]/p' design.json | grep -o '"rtl/[^"]*"' | tr -d '"' | tr '\n' ' ')
run_bench rpf_host_reset_copies_tb "$block_files" \
  "+verilator+seed+1 +verilator+rand+reset+2" "+verilator+seed+2 +verilator+rand+reset+2" \
  "+verilator+seed+3 +verilator+rand+reset+2"

# The same bench with the copy held low must fail
log="$out/rpf_host_reset_copies_tb/run_stuck_copy.log"
if [ -x "$out/rpf_host_reset_copies_tb/sim" ]; then
  timeout 600 "$out/rpf_host_reset_copies_tb/sim" +stuck_copy +verilator+seed+1 +verilator+rand+reset+2 >"$log" 2>&1
  if grep -q "^UNIT FAIL" "$log"; then
    echo "pass: rpf_host_reset_copies_tb +stuck_copy fails as it must"
  else
    echo "FAIL: rpf_host_reset_copies_tb +stuck_copy did not fail (see $log)"
    failed=1
  fi
fi

# Four-state reset check
if iverilog -g2012 -o "$out/periph_reset" -s rpf_periph_reset_tb tests/unit/rpf_periph_reset_tb.sv \
    rtl/rpf_sync.sv rtl/rpf_reset_sync.sv rtl/rpf_clock_mux.sv rtl/rpf_regfile_64x64.sv rtl/rpf_async_fifo.sv \
    rtl/rpf_rsp_fifo.sv rtl/rpf_host_if.sv rtl/rpf_core_reset.sv rtl/rpf_ring_node.sv rtl/macros/fakeregfile_64x64.v \
    >"$out/periph_reset.build.log" 2>&1 &&
    vvp -n "$out/periph_reset" >"$out/periph_reset.log" 2>&1 && grep -q "^UNIT PASS" "$out/periph_reset.log"; then
  echo "pass: rpf_periph_reset_tb"
else
  echo "FAIL: rpf_periph_reset_tb (see $out/periph_reset.log)"
  failed=1
fi

# Macro models
if iverilog -g2012 -o "$out/macro_models" -s rpf_macro_models_tb tests/unit/rpf_macro_models_tb.sv \
    rtl/rpf_sram_256x128.sv rtl/rpf_regfile_64x64.sv "${models[@]}" >"$out/macro_models.build.log" 2>&1 &&
    vvp -n "$out/macro_models" >"$out/macro_models.log" 2>&1 && grep -q "^UNIT PASS" "$out/macro_models.log"; then
  echo "pass: rpf_macro_models_tb"
else
  echo "FAIL: rpf_macro_models_tb (see $out/macro_models.log)"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "UNIT TESTS FAIL"
  exit 1
fi
echo "UNIT TESTS PASS"
