#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset simulation with Icarus Verilog
# ---------------------------------------------------------------------------

set -u

BENCH=${1:-tests/cases/reset_xcheck_tb.sv}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT_DIR=${XCHECK_DIR:-build/reset_xcheck}
TIME_LIMIT=${XCHECK_TIMEOUT:-600}
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
CELL_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reset_xcheck: FAIL, $*"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no repository"

# Tools and inputs
command -v "$IVERILOG" > /dev/null || fail "$IVERILOG not found"
command -v "$VVP" > /dev/null || fail "$VVP not found"
[ -r "$BENCH" ] || fail "bench $BENCH not readable"
[ -r "$CELL_MODEL" ] || fail "cell model $CELL_MODEL not readable"

RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not readable"
mkdir -p "$OUT_DIR" || fail "cannot create $OUT_DIR"
NAME=$(basename "$BENCH" .sv)

# Compile
# The package must come first, and design.json lists it first.
"$IVERILOG" -g2012 -s reset_xcheck_tb -o "$OUT_DIR/$NAME.vvp" \
  $RTL sim/*.sv "$CELL_MODEL" "$BENCH" > "$OUT_DIR/$NAME.compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E 'error|syntax' "$OUT_DIR/$NAME.compile.log" | grep -v 'System task' | head -20
  fail "compile error (exit $status), see $OUT_DIR/$NAME.compile.log"
fi

# Simulate
timeout "$TIME_LIMIT" "$VVP" -n "$OUT_DIR/$NAME.vvp" > "$OUT_DIR/$NAME.sim.log" 2>&1
status=$?
grep '^reset_xcheck:' "$OUT_DIR/$NAME.sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $TIME_LIMIT s"
[ $status -ne 0 ] && fail "simulator exit $status, see $OUT_DIR/$NAME.sim.log"
grep -q '^reset_xcheck: PASS' "$OUT_DIR/$NAME.sim.log" || fail "no pass line from $BENCH"
exit 0
