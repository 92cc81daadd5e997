#!/usr/bin/env bash
# Bad input for tests/liberty_check.sh: a hold model that is a copy of the
# setup model, so its clock to output arcs carry the late delays.
# Usage: late_hold_model.sh SETUP.lib HOLD.lib
set -euo pipefail
sed '1s/^library (\(.*\)_setup) {$/library (\1_hold) {/' "$1" > "$2"
grep -q '^library (.*_hold) {$' "$2"
