#!/bin/bash
# ---------------------------------------------------------------------------
# flow_libs.sh  Sequential Liberty with unconditional clock-gate delay arcs
# ---------------------------------------------------------------------------
# The kit's ICG cells make the CLK to GCLK fall arc conditional on
# (ENA) + (!ENA * SE). Sign-off times its own copy of the sequential
# libraries with that condition removed, and a path launched and captured
# through one clock gate read 44 ps better there than in the flow (run
# 027's final database, SS). The flow reads copies made the same way.
# Prints the copy's path; the copy is written when missing or older than
# its source.
set -euo pipefail

source=$1
out_dir=$2
target=$out_dir/$(basename "$source")
mkdir -p "$out_dir"

if ! [ -s "$target" ] || [ "$source" -nt "$target" ]; then
  awk '
    /timing_type : combinational/ { in_arc = 1 }
    /^ *timing *\(\) *\{/ { in_arc = 0 }
    in_arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; next }
    { print }
    END { if (removed == 0) exit 1 }
  ' "$source" > "$target.tmp"
  mv "$target.tmp" "$target"
fi
echo "$target"
