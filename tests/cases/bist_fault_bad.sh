#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bist_fault_bad.sh  BIST runs with faults on the wrong macros
# ---------------------------------------------------------------------------
# Needs the bench that a signoff bench run built, in BENCH_OUT (make bench
# builds it in build/signoff/bench). Each run below gives the BIST runs'
# cases faults other than the ones they expect, and must fail on the STATUS
# or BIST_FAIL read.

set -u

BENCH_OUT=${BENCH_OUT:-build/signoff/bench}
LOG_DIR=${BIST_BAD_DIR:-build/bist_fault_bad}

cd "$(dirname "$0")/../.." || exit 1
BENCH=$BENCH_OUT/bench/obj/bench
[ -x "$BENCH" ] || { echo "bist_fault_bad: FAIL, no bench in $BENCH_OUT (run make bench first)"; exit 1; }
mkdir -p "$LOG_DIR" || { echo "bist_fault_bad: FAIL, cannot create $LOG_DIR"; exit 1; }

# name, then the plusargs of the spoilt run
RUNS=(
  "no_fault|+test=bist"
  "wrong_post_bank|+test=bist +sram_stuck=g_bank[0].u_post_bank:200:0,u_row_table:37:1"
  "alias_for_stuck|+test=bist +sram_alias=u_pre_trace:5:read,g_bank[6].u_syn_bank:2:write"
  "one_alias_left|+test=bist_alias +sram_alias=u_pre_trace:5:read"
)

caught=0
missed=0
for run in "${RUNS[@]}"; do
  name=${run%%|*}
  read -r -a args <<< "${run#*|}"
  timeout 120 "$BENCH" +verilator+seed+1 "${args[@]}" +period_ns=0.909 > "$LOG_DIR/$name.log" 2>&1
  status=$?
  grep -m 1 'BENCH FAIL' "$LOG_DIR/$name.log"
  if grep -q 'BENCH FAIL.*register 0x00[23] read' "$LOG_DIR/$name.log" \
     && ! grep -q '^BENCH PASS' "$LOG_DIR/$name.log"; then
    echo "bist_fault_bad: $name caught (exit $status)"
    caught=$((caught + 1))
  else
    echo "bist_fault_bad: $name missed (exit $status), see $LOG_DIR/$name.log"
    missed=$((missed + 1))
  fi
done

echo "bist_fault_bad: $caught caught, $missed missed"
[ $missed -eq 0 ]
