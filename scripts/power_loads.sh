#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_loads.sh  Power at full, partial and idle load
# ---------------------------------------------------------------------------

set -u

POWER_DB=${POWER_DB:-build/pd/results/asap7/quendar_spe/base/6_final.odb}
POWER_SPEF=${POWER_SPEF-}
POWER_SDC=${POWER_SDC:-constraints/quendar_spe_func.sdc}
POWER_DIR=${POWER_DIR:-build/power_loads}
POWER_LOADS=${POWER_LOADS:-}
POWER_RUN=${POWER_RUN:-}
POWER_THREADS=${POWER_THREADS:-3}
POWER_TIMEOUT=${POWER_TIMEOUT:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
LIB_DIR=$PLATFORM_DIR/lib/NLDM
CELL_DIR=$PLATFORM_DIR/verilog/stdcell

fail() {
  echo "power_loads: FAIL, $*"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no repository"
ROOT=$PWD

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

for tool in verilator openroad python3 timeout cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -r "$POWER_DB" ] || fail "database $POWER_DB not readable"
if [ -n "$POWER_SPEF" ]; then
  [ -r "$POWER_SPEF" ] || fail "SPEF $POWER_SPEF not readable"
else
  echo "power_loads: no SPEF given, wire loads are placement estimates"
fi
[ -r "$POWER_SDC" ] || fail "constraints $POWER_SDC not readable"

MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json not readable"

# Typical corner of every Vt flavour, and the macros' own views
LIBS=""
for vt in R L SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib_file=$(ls $LIB_DIR/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$lib_file" ] || fail "no TT Liberty for $group ${vt}VT in $LIB_DIR"
    LIBS="$LIBS $lib_file"
  done
done
for macro in $MACROS; do
  [ -r "$LIB_DIR/$macro.lib" ] || fail "no Liberty for $macro"
  [ -r "sim/$macro.sv" ] || fail "no simulation model sim/$macro.sv"
  LIBS="$LIBS $LIB_DIR/$macro.lib"
done

# Cell models: the kit's for logic and clock gates, nonblocking flops first
CELL_MODELS=$(ls $CELL_DIR/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ $(echo "$CELL_MODELS" | wc -w) -eq 5 ] || fail "kit cell models missing in $CELL_DIR"
for file in $CELL_DIR/dff.v $CELL_DIR/empty.v sim/asap7_scan_flops.v tb/quendar_spe_tb.sv scripts/power_window.sv; do
  [ -r "$file" ] || fail "$file not readable"
done

# Loads: name, bench plusargs and window
LOADS_TEXT="full     +test=workload  sweep
partial  +test=partial   bench
idle     +test=idle      bench"
if [ -n "$POWER_LOADS" ]; then
  [ -r "$POWER_LOADS" ] || fail "load table $POWER_LOADS not readable"
  LOADS_TEXT=$(grep -v '^#' "$POWER_LOADS")
fi
for load in full partial idle; do
  [ $(echo "$LOADS_TEXT" | awk -v l=$load '$1 == l' | wc -l) -eq 1 ] || fail "load table needs one $load row"
done

mkdir -p "$POWER_DIR" || fail "cannot create $POWER_DIR"
DIR=$(cd "$POWER_DIR" && pwd)
: > $DIR/times.tsv

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

POWER_STAGE=netlist POWER_DB=$POWER_DB POWER_NETLIST=$DIR/quendar_spe.new.v \
  openroad -no_init -no_splash -threads 1 -exit scripts/power_loads.tcl > $DIR/netlist.log 2>&1 \
  || fail "netlist not written, see $DIR/netlist.log"

# Each Vt flavour has the function of its RVT cell, and the kit models only RVT
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $DIR/quendar_spe.new.v > $DIR/quendar_spe_sim.new.v \
  || fail "simulation netlist not written"

# An unchanged netlist keeps its date, so the bench below is not built again
for name in quendar_spe quendar_spe_sim; do
  if cmp -s $DIR/$name.new.v $DIR/$name.v; then
    rm $DIR/$name.new.v
  else
    mv $DIR/$name.new.v $DIR/$name.v
  fi
done

# ---------------------------------------------------------------------------
# Gate-level bench
# ---------------------------------------------------------------------------

# The first definition of a module wins, so the nonblocking flops come before
# the kit's UDP models, which are read as libraries. Verilator leaves names
# that begin with an underscore out of the dump unless told otherwise, and
# synthesis gives many cells such names.
LIBRARY_ARGS=""
for file in $CELL_MODELS; do
  LIBRARY_ARGS="$LIBRARY_ARGS -v $file"
done
MACRO_MODELS=$(ls $ROOT/sim/*.sv)

BENCH=$DIR/gate/Vpower_window
SOURCES="$ROOT/sim/asap7_scan_flops.v $CELL_DIR/dff.v $CELL_DIR/empty.v $MACRO_MODELS
  $DIR/quendar_spe_sim.v $ROOT/tb/quendar_spe_tb.sv $ROOT/scripts/power_window.sv"
build=0
[ -x $BENCH ] || build=1
for file in $SOURCES $CELL_MODELS; do
  [ $file -nt $BENCH ] && build=1
done

if [ $build -eq 1 ]; then
  start=$(date +%s)
  rm -rf $DIR/gate
  timeout $POWER_TIMEOUT verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j $POWER_THREADS \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
    --Mdir $DIR/gate --top-module power_window $SOURCES $LIBRARY_ARGS \
    > $DIR/gate_build.log 2>&1 || fail "Verilator build failed, see $DIR/gate_build.log"
  printf 'build\t-\t%d\n' $(($(date +%s) - start)) >> $DIR/times.tsv
else
  echo "power_loads: bench $BENCH is newer than its sources, not built again"
fi

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# Every run first goes to its end and must pass, and its printed markers give
# the window: the bench's own, or the first sweep inside it.
: > $DIR/windows.tsv
echo "$LOADS_TEXT" | while read -r load plusargs window; do
  [ -n "$load" ] || continue
  log=$DIR/$load.check.log
  start=$(date +%s)
  timeout $POWER_TIMEOUT $BENCH $plusargs > $log 2>&1
  status=$?
  printf '%s\tcheck\t%d\n' $load $(($(date +%s) - start)) >> $DIR/times.tsv
  [ $status -eq 0 ] || fail "$load run ($plusargs) exit $status, see $log"
  grep -q 'BENCH FAIL' $log && fail "$load run ($plusargs) fails on the netlist, see $log"
  grep -q '^BENCH PASS' $log || fail "$load run ($plusargs) has no BENCH PASS, see $log"

  start=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" {print $3; exit}' $log)
  end=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" {print $3; exit}' $log)
  [ -n "$start" ] && [ -n "$end" ] || fail "$load run ($plusargs) prints no window markers"
  case $window in
    bench)
      from=$start
      to=$end
      ;;
    sweep)
      from=$(awk -v s=$start '$2 == "sweep_start_ns" && $3 >= s {print $3; exit}' $log)
      to=$(awk -v f=${from:-0} '$2 == "sweep_end_ns" && $3 > f {print $3; exit}' $log)
      [ -n "$from" ] && [ -n "$to" ] || fail "$load run ($plusargs) has no whole sweep in its window"
      awk -v t=$to -v e=$end 'BEGIN {exit !(t <= e)}' || fail "$load sweep ends after the bench window"
      ;;
    *)
      fail "$load window '$window' is neither bench nor sweep"
      ;;
  esac
  printf '%s\t%s\t%s\t%s\t%s\n' $load $plusargs $from $to $DIR/$load.vcd >> $DIR/windows.tsv
done || exit 1

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

while IFS=$'\t' read -r load plusargs from to vcd; do
  log=$DIR/$load.dump.log
  rm -f $vcd
  start=$(date +%s)
  timeout $POWER_TIMEOUT $BENCH $plusargs +power_vcd=$vcd \
    +power_from_ns=$from +power_to_ns=$to > $log 2>&1
  status=$?
  printf '%s\tdump\t%d\n' $load $(($(date +%s) - start)) >> $DIR/times.tsv
  [ $status -eq 0 ] || fail "$load dump exit $status, see $log"
  grep -q 'BENCH FAIL\|POWER FAIL' $log && fail "$load dump run failed, see $log"
  grep -q '^POWER dump_to_ns' $log || fail "$load dump did not reach $to ns, see $log"
  [ -s $vcd ] || fail "$load dump $vcd is empty"
  echo "power_loads: $load $plusargs from $from to $to ns"
done < $DIR/windows.tsv || exit 1

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

start=$(date +%s)
POWER_STAGE=power POWER_DB=$POWER_DB POWER_SPEF=$POWER_SPEF POWER_SDC=$POWER_SDC \
  POWER_LIBS=$LIBS POWER_WINDOWS=$DIR/windows.tsv POWER_OUT=$DIR POWER_RUN=$POWER_RUN \
  PLATFORM_DIR=$PLATFORM_DIR \
  timeout $POWER_TIMEOUT openroad -no_init -no_splash -threads $POWER_THREADS -exit scripts/power_loads.tcl \
  > $DIR/power.log 2>&1
status=$?
printf 'power\t-\t%d\n' $(($(date +%s) - start)) >> $DIR/times.tsv
grep '^power_loads:' $DIR/power.log
[ $status -eq 0 ] || fail "power analysis exit $status, see $DIR/power.log"
grep -q '^power_loads: PASS' $DIR/power.log || fail "no pass line, see $DIR/power.log"
exit 0
