#!/bin/bash
# Check the Murphi models with rumur: every model must pass, and every variant
# with one rule switched off must fail with its own message.

set -u
out=${1:-build/model}
threads=${NUM_THREADS:-4}
limit=300
here=$(cd "$(dirname "$0")" && pwd)
failures=0

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"
summary=$out/summary.txt
printf "%-28s %-6s %12s %12s %8s  %s\n" run result states rules seconds message > "$summary"

# run NAME MODEL THREADS EXPECTED SED_SCRIPT
# EXPECTED is empty for a run that must pass, else the error it must end on.
run() {
  local name=$1 model=$2 run_threads=$3 expected=$4 edits=$5
  local base=$out/$name
  local result=PASS message

  sed -e "$edits" "$here/$model" > "$base.m"
  if ! rumur --threads "$run_threads" --deadlock-detection off --output "$base.c" "$base.m" > "$base.rumur" 2>&1 ||
     ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc" 2>&1; then
    echo "FAIL: $name does not build, see $base.rumur and $base.cc"
    failures=$((failures + 1))
    return
  fi

  local start=$(date +%s)
  timeout $limit "$base" > "$base.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local states=$(sed -n 's/^\s*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$base.log" | tail -1)
  local rules=$(sed -n 's/^\s*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' "$base.log" | tail -1)
  message=$(grep -m1 "violated" "$base.log" ||
            grep -A3 "error trace for the error" "$base.log" | sed -n '2,$p' | grep -v '^\s*$' | head -1)
  message=$(echo "$message" | sed -e 's/^\s*//' -e 's/:$//')

  if [ $status -eq 124 ]; then
    result=FAIL
    message="time-out after $limit s"
  elif [ -z "$expected" ]; then
    if [ $status -ne 0 ] || ! grep -q "No error found" "$base.log"; then
      result=FAIL
    else
      message="no error"
    fi
  elif [ $status -eq 0 ] || [[ "$message" != *"$expected"* ]]; then
    result=FAIL
    message="expected \"$expected\", got \"${message:-no error}\""
  fi
  if [ $result = FAIL ]; then
    failures=$((failures + 1))
  fi
  printf "%-28s %-6s %12s %12s %8s  %s\n" "$name" $result "${states:--}" "${rules:--}" $seconds "$message" | tee -a "$summary"
}

# Variants run on one thread, so that the breadth-first search gives the
# shortest trace, and without the cover properties, which a broken variant
# may not reach.
off() {
  echo "s/^  FIX_$1: true;/  FIX_$1: false;/;/^cover/,/;\$/d"
}
far_page='s/^  PAGES: 2;/  PAGES: 3;/;s/^  RING_WRITES: true;/  RING_WRITES: false;/'

run messages                 rpf_messages.m $threads "" ""
run pipeline-set             rpf_pipeline.m $threads "" ""
run pipeline-slots           rpf_pipeline.m $threads "" "$far_page"

run messages-epoch-drop      rpf_messages.m 1 "fill for a slot that is not fetching" "$(off EPOCH_DROP)"
run messages-credits-kept    rpf_messages.m 1 "credit returned beyond the count" "$(off CREDITS_KEPT)"
run messages-cam-authority   rpf_messages.m 1 "test-and-set on a free slot" "$(off CAM_AUTHORITATIVE)"
run messages-evict-waits     rpf_messages.m 1 "eviction applied while its page fills" "$(off EVICT_WAITS)"
run messages-hold-behind     rpf_messages.m 1 "read looked up while an older eviction" "$(off HOLD_BEHIND_EVICT)"
run messages-snoop-waits     rpf_messages.m 1 "snoop of a filling page answered" "$(off SNOOP_WAITS)"
run messages-free-after-reads rpf_messages.m 1 "staging read of a free slot" "$(off FREE_AFTER_READS)"
run messages-ring-refused    rpf_messages.m 1 "a fetching slot owns its entry" "$(off RING_REFUSED)"

run pipeline-forward-misses  rpf_pipeline.m 1 "one slot per page" "$(off FORWARD_MISSES)"
run pipeline-row-forward     rpf_pipeline.m 1 "table write loses an older update" "$(off ROW_FORWARD)"
run pipeline-bank-wait       rpf_pipeline.m 1 "table write loses an older update" "$(off BANK_WAIT)"
run pipeline-clear-freed     rpf_pipeline.m 1 "test-and-set on a free slot" "$(off CLEAR_FREED_MATCH)"
run pipeline-free-after-reads rpf_pipeline.m 1 "staging read of a free slot" "$(off FREE_AFTER_READS)"
run pipeline-cam-authority   rpf_pipeline.m 1 "test-and-set on a free slot" "$(off CAM_AUTHORITATIVE)"
run pipeline-wait-pointer    rpf_pipeline.m 1 "wait entry handed out while in use" "$(off WAIT_POINTER_MASK)"
run pipeline-fill-bypass     rpf_pipeline.m 1 "no read waits on a landed line" "$(off FILL_BYPASS)"
run pipeline-ring-refused    rpf_pipeline.m 1 "a slot's page is filling in that slot" "$(off RING_REFUSED)"

# A deadlock shows only in the liveness check, after the whole search, so
# this variant gets every thread.
run pipeline-replay          rpf_pipeline.m $threads "every read is answered" "$far_page;$(off REPLAY)"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures model runs, see $summary"
  exit 1
fi
echo "PASS: all model runs, see $summary"
