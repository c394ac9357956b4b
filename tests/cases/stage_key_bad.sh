#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stage_key_bad.sh  Stage keys on stale and unreadable results
# ---------------------------------------------------------------------------
# Keys the placement stage on small stand-in files, then spoils them. A
# database changed under its old date must make the stage run (exit 3),
# and a key file with an unparsed line must stop the build (exit 2).

set -u

cd "$(dirname "$0")/../.." || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CASES=${1:-build/stage_key_cases}

work=$CASES/pd
results=$work/results/asap7/quendar_spe/base
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk
      WORK_HOME="$work" FLOW_VARIANT=base NUM_CORES=1)

rm -rf "$CASES"
mkdir -p "$results"
for name in 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc; do
  echo "stand-in for $name" > "$results/$name"
done

caught=0
missed=0

# $1 case, $2 expected exit, then the stage_key.py arguments
expect() {
  local label=$1 wanted=$2
  shift 2
  python3 scripts/stage_key.py "$results" "$@" > "$CASES/$label.log" 2>&1
  local status=$?
  sed 's/^/  /' "$CASES/$label.log"
  if [ $status -eq "$wanted" ]; then
    echo "stage_key_bad: $label as expected (exit $status)"
    caught=$((caught + 1))
  else
    echo "stage_key_bad: $label FAIL, exit $status where $wanted was expected"
    missed=$((missed + 1))
  fi
}

# Keyed, then given new dates
expect adopt 0 adopt place -- "${orfs[@]}"
expect current 0 check place -- "${orfs[@]}"
touch "$results"/*
expect touched 0 check place -- "${orfs[@]}"

# Database changed in place, same size, old date put back
touch -r "$results/3_place.odb" "$CASES/date"
sed -i 's/stand-in/stand-on/' "$results/3_place.odb"
touch -r "$CASES/date" "$results/3_place.odb"
expect stale-output 3 check place -- "${orfs[@]}"

# Input database changed: the stage's key changes
python3 scripts/stage_key.py "$results" adopt place -- "${orfs[@]}" > /dev/null
echo "another floorplan" > "$results/2_floorplan.odb"
expect changed-input 3 check place -- "${orfs[@]}"

# Key file with an unparsed line
cp tests/cases/stage_key_unparsed.key "$results/keys/place"
expect unparsed 2 check place -- "${orfs[@]}"

echo "stage_key_bad: $caught as expected, $missed failed"
[ $missed -eq 0 ]
