# ---------------------------------------------------------------------------
# vt_share.tcl  Threshold-voltage mix of the placed cells
# ---------------------------------------------------------------------------
# openroad -no_init -no_splash -exit scripts/vt_share.tcl, with VT_DB and
# VT_LIMIT (largest SLVT share in percent) in the environment.

proc fail {message} {
  puts "vt_share: FAIL, $message"
  exit 1
}

set db_file build/pd/results/asap7/quendar_spe/base/3_place.odb
if {[info exists ::env(VT_DB)] && $::env(VT_DB) ne ""} {
  set db_file $::env(VT_DB)
}
set limit 32.0
if {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne ""} {
  set limit [string trimright $::env(VT_LIMIT) %]
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  fail "limit '$limit' is not a percentage"
}

# Database
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
if {[catch {read_db $db_file} message]} {
  fail "cannot load $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no block in $db_file"
}

# Count by flavour
# Macros, well taps, fillers and decaps are left out because they carry no
# logic and the flow adds them in fixed numbers.
set counts [dict create SL 0 L 0 R 0 other 0]
set excluded [dict create macro 0 tap 0 fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macro
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $db_file"
}

# Report
puts "vt_share: $db_file"
puts [format "  %-8s %8d" cells $total]
foreach {flavour label} {SL SLVT L LVT R RVT other other} {
  set count [dict get $counts $flavour]
  puts [format "  %-8s %8d  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "  excluded: %d macros, %d taps, %d fillers, %d decaps" \
  [dict get $excluded macro] [dict get $excluded tap] [dict get $excluded fill] [dict get $excluded decap]]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  fail [format "SLVT share %.1f%% exceeds %.1f%%" $share $limit]
}
puts [format "vt_share: PASS, SLVT share %.1f%% within %.1f%%" $share $limit]
exit 0
