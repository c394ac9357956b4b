#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ir_loads.sh  Static drop and drop maps at each load
# ---------------------------------------------------------------------------

set -u

IR_DB=${IR_DB:-build/pd/results/asap7/quendar_spe/base/6_final.odb}
IR_POWER=${IR_POWER:-build/power_loads}
IR_DIR=${IR_DIR:-$IR_POWER}
IR_SOURCES=${IR_SOURCES:-signoff/quendar_spe_bumps.toml}
IR_LOADS=${IR_LOADS-full partial idle full_x1.25}
IR_MAPS=${IR_MAPS-full_x1.25}
IR_RUN=${IR_RUN:-}
IR_THREADS=${IR_THREADS:-3}
IR_TIMEOUT=${IR_TIMEOUT:-3600}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
LIB_DIR=$PLATFORM_DIR/lib/NLDM

fail() {
  echo "ir_loads: FAIL, $*"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no repository"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

for tool in openroad klayout python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -r "$IR_DB" ] || fail "database $IR_DB not readable"
[ -r "$IR_SOURCES" ] || fail "feed points $IR_SOURCES not readable"
[ -n "$IR_LOADS" ] || fail "no load to solve"
for load in $IR_LOADS; do
  case $load in
    full|partial|idle) power_file=$IR_POWER/instances_$load.tsv ;;
    full_x1.25)        power_file=$IR_POWER/instances_full.tsv ;;
    *)                 fail "unknown load $load" ;;
  esac
  [ -r "$power_file" ] || fail "$power_file not readable, run make power-loads first"
done

MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json not readable"
LIBS=""
for macro in $MACROS; do
  [ -r "$LIB_DIR/$macro.lib" ] || fail "no Liberty for $macro"
  LIBS="$LIBS $LIB_DIR/$macro.lib"
done

mkdir -p "$IR_DIR" || fail "cannot create $IR_DIR"
DIR=$(cd "$IR_DIR" && pwd)
rm -f $DIR/ir_loads.tsv $DIR/ir_spots.tsv $DIR/drop_map_*.png $DIR/ir_*.csv

# ---------------------------------------------------------------------------
# Grid solution
# ---------------------------------------------------------------------------

start=$(date +%s)
IR_DB=$IR_DB IR_POWER=$IR_POWER IR_OUT=$DIR IR_SOURCES=$IR_SOURCES IR_LOADS=$IR_LOADS IR_RUN=$IR_RUN \
  IR_LIBS=$LIBS PLATFORM_DIR=$PLATFORM_DIR \
  timeout $IR_TIMEOUT openroad -no_init -no_splash -threads $IR_THREADS -exit scripts/ir_loads.tcl \
  > $DIR/ir_loads.log 2>&1
status=$?
grep '^ir_loads:' $DIR/ir_loads.log
echo "ir_loads: grid solved in $(($(date +%s) - start)) s"
[ $status -eq 0 ] || grep -q '^ir_loads: FAIL' $DIR/ir_loads.log || fail "drop analysis exit $status, see $DIR/ir_loads.log"

# ---------------------------------------------------------------------------
# Drop maps
# ---------------------------------------------------------------------------

# Drawn even when a rail fails, since the map shows where
for load in $IR_MAPS; do
  case $load in
    full_x1.25) title="1.25 times full load" ;;
    *)          title="$load load" ;;
  esac
  for rail in VDD VSS; do
    csv=$DIR/ir_${load}_$rail.csv
    if [ ! -r $csv ]; then
      [ $status -ne 0 ] || fail "no $csv for the $rail map"
      echo "ir_loads: no $rail map at $title, the analysis stopped before it"
      continue
    fi
    klayout -zz -r scripts/drop_map.py -rd voltage=$csv -rd boxes=$DIR/ir_boxes.tsv -rd spots=$DIR/ir_spots.tsv \
      -rd load=$load -rd rail=$rail -rd supply=0.70 -rd title="$rail drop at $title${IR_RUN:+, run $IR_RUN}" \
      -rd png=$DIR/drop_map_${load}_$rail.png || fail "no $rail map"
  done
done

[ $status -eq 0 ] || fail "see $DIR/ir_loads.log and $DIR/ir_loads.tsv"
grep -q '^ir_loads: PASS' $DIR/ir_loads.log || fail "no pass line, see $DIR/ir_loads.log"
exit 0
