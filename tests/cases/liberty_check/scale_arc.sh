#!/usr/bin/env bash
# Bad input for tests/liberty_check.sh: a copy of one model with the clock to
# get_valid rise delay scaled by 1.2. Usage: scale_arc.sh IN.lib OUT.lib
set -euo pipefail
awk '
  /pin\("get_valid"\)/ { in_pin = 1 }
  in_pin && /cell_rise/ { in_rise = 1 }
  in_pin && in_rise && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    line = ""
    for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * 1.2)
    sub(/"[^"]*"/, "\"" line "\"")
    in_rise = 0
    in_pin = 0
    scaled = 1
  }
  { print }
  END { if (!scaled) exit 1 }
' "$1" > "$2"
