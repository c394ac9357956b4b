# ---------------------------------------------------------------------------
# power_loads.tcl  Standard-cell power at three loads from gate activity
# ---------------------------------------------------------------------------
# openroad -exit scripts/power_loads.tcl, called by power_loads.sh with
# POWER_STAGE netlist (POWER_DB, POWER_NETLIST) or power (POWER_DB,
# POWER_SPEF, POWER_SDC, POWER_LIBS, POWER_WINDOWS, POWER_REPORT).

proc fail {message} {
  puts "power_loads: FAIL, $message"
  exit 1
}

proc capture {command} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$code} {
    fail "$command: $message"
  }
  return $text
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

if {$::env(POWER_STAGE) eq "netlist"} {
  if {[catch {read_db $::env(POWER_DB)} message]} {
    fail "cannot load $::env(POWER_DB): $message"
  }
  if {[catch {write_verilog $::env(POWER_NETLIST)} message]} {
    fail "cannot write $::env(POWER_NETLIST): $message"
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Design, typical corner
# ---------------------------------------------------------------------------

foreach lib_file $::env(POWER_LIBS) {
  if {[catch {read_liberty $lib_file} message]} {
    fail "cannot read $lib_file: $message"
  }
}
if {[catch {read_db $::env(POWER_DB)} message]} {
  fail "cannot load $::env(POWER_DB): $message"
}
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  fail "cannot read $::env(POWER_SDC): $message"
}

if {$::env(POWER_SPEF) ne ""} {
  if {[catch {read_spef $::env(POWER_SPEF)} message]} {
    fail "cannot read $::env(POWER_SPEF): $message"
  }
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  source flow/parasitics.tcl
  if {[catch {estimate_parasitics -placement} message]} {
    fail "no placement estimate: $message"
  }
  set parasitics "placement estimate, not extracted"
}

# ---------------------------------------------------------------------------
# Stated SRAM figures
# ---------------------------------------------------------------------------
# mW for each enabled macro, from the limits file. A macro counts as enabled
# in a load when its ce_in is high at any time in the window.

set disabled_mw 0.1
set limits_file signoff/quendar_spe.limits.toml
set enabled_mw [dict create]
set stream [open $limits_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set enabled_mw $master $value
  }
}
close $stream

set enables [get_pins -hierarchical */ce_in]
if {[llength $enables] == 0} {
  fail "no macro ce_in pins"
}
foreach pin $enables {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $enabled_mw $master]} {
    fail "no macro_mw.$master in $limits_file"
  }
}

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

set scope         power_window/bench/dut
set min_annotated 95.0
set limit_pct     [dict create partial 35.0 idle 15.0]
set groups        {Sequential Combinational Clock}
set number        {([-+0-9.eE]+)}

set stream [open $::env(POWER_WINDOWS)]
set windows [split [string trim [read $stream]] \n]
close $stream

set results [dict create]
foreach line $windows {
  lassign [split $line \t] load plusargs from_ns to_ns vcd_file
  if {![file readable $vcd_file]} {
    fail "$load activity $vcd_file not readable"
  }

  # Activity
  if {[catch {read_vcd -scope $scope $vcd_file} message]} {
    fail "$load: read_vcd $vcd_file: $message"
  }
  set text [capture report_activity_annotation]
  set counts [dict create]
  foreach row [split $text \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $row -> origin count]} {
      dict set counts $origin $count
    }
  }
  if {![dict exists $counts vcd]} {
    fail "$load: no pin takes its activity from $vcd_file"
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set annotated [expr {100.0 * [dict get $counts vcd] / $pins}]
  puts [format "power_loads: %-8s %d of %d pins annotated (%.2f%%)" $load [dict get $counts vcd] $pins $annotated]
  if {$annotated < $min_annotated} {
    fail [format "%s: activity annotates %.2f%% of pins, under %.0f%%" $load $annotated $min_annotated]
  }

  # Standard cells
  set text [capture {report_power -format json -digits 6}]
  set figures [dict create internal 0.0 switching 0.0 leakage 0.0]
  foreach group $groups {
    set pattern "\"$group\":\\s*\{\\s*\"internal\":\\s*$number,\\s*\"switching\":\\s*$number,\\s*\"leakage\":\\s*$number"
    if {![regexp $pattern $text -> internal switching leakage]} {
      fail "$load: no $group figures in report_power"
    }
    dict set figures internal  [expr {[dict get $figures internal]  + $internal * 1e3}]
    dict set figures switching [expr {[dict get $figures switching] + $switching * 1e3}]
    dict set figures leakage   [expr {[dict get $figures leakage]   + $leakage * 1e3}]
  }
  dict set figures cells [tcl::mathop::+ {*}[dict values $figures]]

  # Macros
  set enabled 0
  set sram_mw 0.0
  foreach pin $enables {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      fail "$load: [get_full_name $pin] has no activity from the dump"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$duty > 0.0 || $density > 0.0} {
      incr enabled
      set sram_mw [expr {$sram_mw + [dict get $enabled_mw $master]}]
    } else {
      set sram_mw [expr {$sram_mw + $disabled_mw}]
    }
  }
  dict set figures enabled $enabled
  dict set figures sram $sram_mw
  dict set figures window [format "%.1f-%.1f" $from_ns $to_ns]
  dict set figures plusargs $plusargs
  dict set figures annotated $annotated
  dict set results $load $figures
}

foreach load {full partial idle} {
  if {![dict exists $results $load]} {
    fail "no $load load in $::env(POWER_WINDOWS)"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set full_mw [dict get $results full cells]
if {$full_mw <= 0.0} {
  fail "full-load standard-cell power is $full_mw mW"
}

set failures {}
set stream [open $::env(POWER_REPORT) w]
puts $stream "# Standard-cell power, typical corner, parasitics: $parasitics"
puts $stream "# sram_mw and total_mw are estimates from the stated SRAM figures"
puts $stream [join {load run window_ns annotated_pct internal_mw switching_mw leakage_mw cells_mw \
                    ratio_pct limit_pct macros_enabled sram_mw total_mw} \t]
foreach load {full partial idle} {
  set figures [dict get $results $load]
  set cells [dict get $figures cells]
  set ratio [expr {100.0 * $cells / $full_mw}]
  set limit -
  if {[dict exists $limit_pct $load]} {
    set limit [dict get $limit_pct $load]
    if {$ratio > $limit} {
      lappend failures [format "%s load reads %.1f%% of full load, over %.0f%%" $load $ratio $limit]
    }
  }
  puts $stream [join [list $load [dict get $figures plusargs] [dict get $figures window] \
    [format %.2f [dict get $figures annotated]] \
    [format %.3f [dict get $figures internal]] [format %.3f [dict get $figures switching]] \
    [format %.3f [dict get $figures leakage]] [format %.3f $cells] [format %.1f $ratio] $limit \
    "[dict get $figures enabled]/[llength $enables]" [format %.1f [dict get $figures sram]] \
    [format %.1f [expr {$cells + [dict get $figures sram]}]]] \t]
  puts [format "power_loads: %-8s cells %8.3f mW (%5.1f%%), SRAM estimate %5.1f mW, total estimate %6.1f mW" \
    $load $cells $ratio [dict get $figures sram] [expr {$cells + [dict get $figures sram]}]]
}
close $stream
puts "power_loads: parasitics $parasitics, report $::env(POWER_REPORT)"

foreach failure $failures {
  puts "power_loads: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "power_loads: PASS, idle and partial load within their share of full load"
exit 0
