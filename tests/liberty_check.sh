#!/usr/bin/env bash
# Liberty models against the block's own timing. Usage: liberty_check.sh [FLOW_DIR [VIEW_DIR]]
# LIBERTY_CHECK_MODES and LIBERTY_CHECK_CORNERS narrow the run.
set -uo pipefail

cd "$(dirname "$0")/.."
flow=${1:-${BUILD:-build}/flow}
views=${2:-$flow/views}
out=${CHECKS_DIR:-${BUILD:-build}/checks}/liberty
modes=${LIBERTY_CHECK_MODES:-400g 200g shift}
corners=${LIBERTY_CHECK_CORNERS:-SS FF}

fail() {
  echo "FAIL liberty: $*"
  exit 1
}

for tool in openroad sta; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$flow/final.odb" ] || fail "no $flow/final.odb"

# Output load of the SDC, which the model is read at
load=$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$/\1/p' constraints/isonoe_rpf_common.sdc)
[ -n "$load" ] || fail "no set_load on all outputs in constraints/isonoe_rpf_common.sdc"

status=0
for mode in $modes; do
  for corner in $corners; do
    run=$out/${mode}_$corner
    rm -rf "$run" && mkdir -p "$run"
    spef=$flow/final_$corner.spef
    for file in "$views/isonoe_rpf_${mode}_${corner}_setup.lib" "$views/isonoe_rpf_${mode}_${corner}_hold.lib" "$spef" \
        "constraints/isonoe_rpf_$mode.sdc"; do
      [ -f "$file" ] || { echo "FAIL liberty $mode $corner: no $file"; status=1; continue 2; }
    done

    CHECK_ROLE=block CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$run CHECK_DB=$flow/final.odb \
      CHECK_SPEF=$spef SDC_FILE=constraints/isonoe_rpf_$mode.sdc BUILD_DIR=$flow \
      timeout 1800 openroad -exit -no_init -threads 1 -log "$run/block.log" tests/liberty_check.tcl \
      >"$run/block.out" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$run/block.txt" ] || [ ! -s "$run/wrapper.v" ]; then
      echo "FAIL liberty $mode $corner: the block session did not finish (see $run/block.out)"
      status=1
      continue
    fi

    for model in setup hold; do
      result=$run/$model.out
      CHECK_ROLE=model CHECK_MODEL=$model CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$run \
        CHECK_LIB=$views/isonoe_rpf_${mode}_${corner}_$model.lib CHECK_LOAD=$load \
        timeout 600 sta -no_init -no_splash -exit tests/liberty_check.tcl >"$result" 2>&1
      model_status=$?
      grep -E '^(PASS|FAIL|NOTE|FIGURE)' "$result"
      if [ $model_status -ne 0 ]; then
        grep -q '^FAIL' "$result" || echo "FAIL liberty $mode $corner $model: the model session stopped (see $result)"
        status=1
      elif ! grep -q '^PASS' "$result"; then
        echo "FAIL liberty $mode $corner $model: no path compared (see $result)"
        status=1
      fi
    done
  done
done

if [ $status -eq 0 ]; then
  echo "PASS liberty: every path within 1% of the setup and hold models in $modes at $corners"
else
  echo "FAIL liberty: see the lines above"
fi
exit $status
