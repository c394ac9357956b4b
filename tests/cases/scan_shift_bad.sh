#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_bad.sh  Scan shift check on broken netlist copies
# ---------------------------------------------------------------------------
# Needs a passing scripts/scan_shift.sh run in SCAN_GOOD_DIR on the same
# SCAN_DB. Each broken copy must fail on the chain that was broken.

set -u

SCAN_DB=${SCAN_DB:-}
SCAN_GOOD_DIR=${SCAN_GOOD_DIR:-build/scan_shift}
SCAN_BAD_DIR=${SCAN_BAD_DIR:-build/scan_shift_bad}

cd "$(dirname "$0")/../.." || exit 1
[ -n "$SCAN_DB" ] || { echo "scan_shift_bad: FAIL, SCAN_DB is not set"; exit 1; }
grep -q '^scan_shift: PASS' "$SCAN_GOOD_DIR/sim.log" 2> /dev/null \
  || { echo "scan_shift_bad: FAIL, no passing run in $SCAN_GOOD_DIR"; exit 1; }

caught=0
missed=0
for mode in bypass open swap; do
  mkdir -p "$SCAN_BAD_DIR"
  python3 tests/cases/scan_shift_break.py $mode "$SCAN_GOOD_DIR/quendar_spe.v" \
    "$SCAN_BAD_DIR/$mode.v" || { missed=$((missed + 1)); continue; }

  SCAN_DB=$SCAN_DB SCAN_DIR=$SCAN_BAD_DIR/$mode SCAN_NETLIST=$SCAN_BAD_DIR/$mode.v \
    scripts/scan_shift.sh > "$SCAN_BAD_DIR/$mode.log" 2>&1
  status=$?
  grep 'FAIL' "$SCAN_BAD_DIR/$mode.log"
  if [ $status -ne 0 ] && grep -q '^scan_shift: chain .* FAIL' "$SCAN_BAD_DIR/$mode.log"; then
    echo "scan_shift_bad: $mode caught (exit $status)"
    caught=$((caught + 1))
  else
    echo "scan_shift_bad: $mode missed (exit $status)"
    missed=$((missed + 1))
  fi
done

echo "scan_shift_bad: $caught passed, $missed failed"
[ $missed -eq 0 ]
