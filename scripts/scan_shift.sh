#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift flush of every chain with Icarus Verilog
# ---------------------------------------------------------------------------

set -u

SCAN_DB=${SCAN_DB:-}
SCAN_DIR=${SCAN_DIR:-build/scan_shift}
SCAN_BENCH=${SCAN_BENCH:-tests/cases/scan_shift_tb.sv}
SCAN_TIMEOUT=${SCAN_TIMEOUT:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
OPENROAD=${OPENROAD:-openroad}
MODEL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no repository"

# Tools and inputs
for tool in "$OPENROAD" "$IVERILOG" "$VVP"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "$SCAN_DB" ] || fail "SCAN_DB is not set"
[ -r "$SCAN_DB" ] || fail "database $SCAN_DB not readable"
[ -r "$SCAN_BENCH" ] || fail "bench $SCAN_BENCH not readable"
MODELS=$(ls "$MODEL_DIR"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ "$(echo "$MODELS" | wc -w)" -eq 5 ] || fail "expected 5 RVT cell models in $MODEL_DIR"
mkdir -p "$SCAN_DIR" || fail "cannot create $SCAN_DIR"
rm -f "$SCAN_DIR"/quendar_spe.v "$SCAN_DIR"/chains.txt "$SCAN_DIR"/cells.txt "$SCAN_DIR"/*.log

# Netlist and chain list
SCAN_DB=$SCAN_DB SCAN_DIR=$SCAN_DIR \
  "$OPENROAD" -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl > "$SCAN_DIR/openroad.log" 2>&1
status=$?
grep '^scan_shift:' "$SCAN_DIR/openroad.log"
[ $status -ne 0 ] && fail "openroad exit $status, see $SCAN_DIR/openroad.log"
grep -q '^\[ERROR' "$SCAN_DIR/openroad.log" && fail "openroad error, see $SCAN_DIR/openroad.log"
[ "$(wc -l < "$SCAN_DIR/chains.txt")" -eq 16 ] || fail "chain list does not hold 16 chains"

# A netlist from elsewhere (SCAN_NETLIST) is simulated against the database's chain list
NETLIST=${SCAN_NETLIST:-$SCAN_DIR/quendar_spe.v}
[ -r "$NETLIST" ] || fail "netlist $NETLIST not readable"

# The platform has RVT models only, and LVT and SLVT cells share their function.
# Scan flops go to the bench's SDFHx*_delayed, which adds a clock-to-Q delay
# to the kit's model so that the zero-delay clock tree cannot race the chain.
sed -E -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' -e 's/\bSDFHx([1-4])_ASAP7_75t_R\b/SDFHx\1_delayed/g' \
  "$NETLIST" > "$SCAN_DIR/quendar_spe_sim.v" || fail "cannot rename cells"

# Cells without a model
defined=$(cat $MODELS sim/*.sv | sed -nE 's/^\s*module\s+([A-Za-z0-9_]+).*/\1/p' | sort -u)
missing=$(sed -E 's/(_ASAP7_75t_)(L|SL)$/\1R/' "$SCAN_DIR/cells.txt" | sort -u | comm -23 - <(echo "$defined"))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Compile
"$IVERILOG" -g2012 -s scan_shift_tb -o "$SCAN_DIR/scan_shift.vvp" \
  $MODELS sim/*.sv "$SCAN_DIR/quendar_spe_sim.v" "$SCAN_BENCH" > "$SCAN_DIR/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -iE 'error' "$SCAN_DIR/compile.log" | head -20
  fail "compile error (exit $status), see $SCAN_DIR/compile.log"
fi

# Simulate
timeout "$SCAN_TIMEOUT" "$VVP" -n "$SCAN_DIR/scan_shift.vvp" +chains="$SCAN_DIR/chains.txt" \
  > "$SCAN_DIR/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$SCAN_DIR/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $SCAN_TIMEOUT s"
[ $status -ne 0 ] && fail "simulator exit $status, see $SCAN_DIR/sim.log"
[ "$(grep -c '^scan_shift: chain .* PASS$' "$SCAN_DIR/sim.log")" -eq 16 ] || exit 1
grep -q '^scan_shift: PASS' "$SCAN_DIR/sim.log" || fail "no pass line from $SCAN_BENCH"
exit 0
