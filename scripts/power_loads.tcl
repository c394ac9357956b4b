# ---------------------------------------------------------------------------
# power_loads.tcl  Power at three loads from gate activity
# ---------------------------------------------------------------------------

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

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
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

set source_line "# Database $::env(POWER_DB)"
if {$::env(POWER_RUN) ne ""} {
  append source_line " (run $::env(POWER_RUN))"
}
append source_line ", typical corner, parasitics $parasitics"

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
set macro_names {}
foreach pin $enables {
  set macro [get_cells -of_objects $pin]
  set master [get_property $macro ref_name]
  if {![dict exists $enabled_mw $master]} {
    fail "no macro_mw.$master in $limits_file"
  }
  lappend macro_names [get_full_name $macro]
}

# ---------------------------------------------------------------------------
# Groups and units
# ---------------------------------------------------------------------------
# Grouped as report_power groups them: a cell whose every output is in a
# clock network is clock tree, then cells with registers or latches, then
# logic. Taps, fill and decaps have no output, so report_power counts their
# leakage as clock; here it is kept apart as fill and checked against the
# clock group together with the tree.

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set cells {}
set units {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[lsearch -exact $macro_names $name] >= 0} {
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {[llength $outputs] == 0} {
    set group fill
  } elseif {$clock} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group logic
  }
  set unit top
  set plain [string map {\\ {}} $name]
  if {[set slash [string first / $plain]] > 0} {
    set unit [string range $plain 0 [expr {$slash - 1}]]
  }
  lappend cells [list $inst $name $group $unit]
  if {$unit ni $units} {
    lappend units $unit
  }
}
set units [lsort -dictionary $units]
puts "power_loads: [llength $cells] cells in [llength $units] units"

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

set scope         power_window/bench/dut
set min_annotated 95.0
set limit_pct     [dict create partial 35.0 idle 15.0]
set report_groups {Sequential Combinational Clock}
set groups        {clock register logic fill}
set number        {([-+0-9.eE]+)}
set scene         [sta::cmd_scene]

set stream [open $::env(POWER_WINDOWS)]
set windows [split [string trim [read $stream]] \n]
close $stream

set results [dict create]
set macro_rows {}
set unit_rows {}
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

  # Standard cells, report_power's groups
  set text [capture {report_power -format json -digits 6}]
  set figures [dict create internal 0.0 switching 0.0 leakage 0.0]
  set reported [dict create]
  foreach group [concat $report_groups Macro] {
    set pattern "\"$group\":\\s*\{\\s*\"internal\":\\s*$number,\\s*\"switching\":\\s*$number,\\s*\"leakage\":\\s*$number"
    if {![regexp $pattern $text -> internal switching leakage]} {
      fail "$load: no $group figures in report_power"
    }
    dict set reported $group [expr {$internal + $switching + $leakage}]
    if {$group eq "Macro"} {
      continue
    }
    dict set figures internal  [expr {[dict get $figures internal]  + $internal * 1e3}]
    dict set figures switching [expr {[dict get $figures switching] + $switching * 1e3}]
    dict set figures leakage   [expr {[dict get $figures leakage]   + $leakage * 1e3}]
  }
  set cells_mw [expr {[dict get $figures internal] + [dict get $figures switching] + [dict get $figures leakage]}]
  dict set figures cells $cells_mw
  dict set figures liberty_macros [expr {[dict get $reported Macro] * 1e3}]

  # Each cell, by group and unit
  set sums [dict create]
  foreach group $groups {
    dict set sums $group 0.0
    foreach unit $units {
      dict set sums $unit,$group 0.0
    }
  }
  set stream [open [file join $::env(POWER_OUT) instances_$load.tsv] w]
  puts $stream "# Power of each instance in W, $load load; macros carry the stated SRAM figure"
  foreach cell $cells {
    lassign $cell inst name group unit
    set watts [lindex [sta::instance_power $inst $scene] 3]
    dict set sums $group [expr {[dict get $sums $group] + $watts}]
    dict set sums $unit,$group [expr {[dict get $sums $unit,$group] + $watts}]
    puts $stream "$name\t$watts"
  }

  # The grouping must give report_power's figures again
  set checks [list \
    Sequential [dict get $sums register] \
    Combinational [dict get $sums logic] \
    Clock [expr {[dict get $sums clock] + [dict get $sums fill]}]]
  foreach {group sum} $checks {
    set expected [dict get $reported $group]
    if {abs($sum - $expected) > 1e-4 * max($expected, 1e-6)} {
      fail [format "%s: cells grouped as %s add up to %.4f mW, report_power gives %.4f mW" \
        $load $group [expr {$sum * 1e3}] [expr {$expected * 1e3}]]
    }
  }
  foreach group $groups {
    dict set figures $group [expr {[dict get $sums $group] * 1e3}]
  }
  foreach unit $units {
    set row [list $load $unit]
    set total 0.0
    foreach group $groups {
      set watts [dict get $sums $unit,$group]
      lappend row [mw $watts]
      set total [expr {$total + $watts}]
    }
    lappend row [mw $total]
    lappend unit_rows $row
  }

  # Macros
  set enabled 0
  set sram_mw 0.0
  foreach pin $enables {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      fail "$load: [get_full_name $pin] has no activity from the dump"
    }
    set macro [get_cells -of_objects $pin]
    set master [get_property $macro ref_name]
    if {$duty > 0.0 || $density > 0.0} {
      incr enabled
      set figure [dict get $enabled_mw $master]
      set state enabled
    } else {
      set figure $disabled_mw
      set state disabled
    }
    set sram_mw [expr {$sram_mw + $figure}]
    lappend macro_rows [list $load [get_full_name $macro] $master [format %.1f [expr {100.0 * $duty}]] \
      [format %.1f [expr {$density * 1e-6}]] $state $figure]
    puts $stream "[get_full_name $macro]\t[expr {$figure * 1e-3}]"
  }
  close $stream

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
set full_total [expr {$full_mw + [dict get $results full sram]}]

set failures {}
set full_most 1
set stream [open [file join $::env(POWER_OUT) power_loads.tsv] w]
puts $stream $source_line
puts $stream "# sram_mw and total_mw are estimates from the stated SRAM figures"
puts $stream [join {load run window_ns annotated_pct internal_mw switching_mw leakage_mw \
                    clock_mw register_mw logic_mw fill_mw cells_mw ratio_pct limit_pct \
                    macros_enabled sram_mw total_mw liberty_macro_mw} \t]
foreach load {full partial idle} {
  set figures [dict get $results $load]
  set cells [dict get $figures cells]
  set total [expr {$cells + [dict get $figures sram]}]
  set ratio [expr {100.0 * $cells / $full_mw}]
  set limit -
  if {[dict exists $limit_pct $load]} {
    set limit [dict get $limit_pct $load]
    if {$ratio > $limit} {
      lappend failures [format "%s load reads %.1f%% of full load, over %.0f%%" $load $ratio $limit]
    }
  }
  if {$load ne "full" && ($cells >= $full_mw || $total >= $full_total)} {
    set full_most 0
    lappend failures [format "%s load draws %.3f mW of cells and %.1f mW in all, not less than full load" \
      $load $cells $total]
  }
  set row [list $load [dict get $figures plusargs] [dict get $figures window] [format %.2f [dict get $figures annotated]]]
  foreach key {internal switching leakage clock register logic fill} {
    lappend row [format %.3f [dict get $figures $key]]
  }
  lappend row [format %.3f $cells] [format %.1f $ratio] $limit \
    "[dict get $figures enabled]/[llength $enables]" [format %.1f [dict get $figures sram]] \
    [format %.1f $total] [format %.3f [dict get $figures liberty_macros]]
  puts $stream [join $row \t]
  puts [format "power_loads: %-8s cells %8.3f mW (%5.1f%%; clock %.3f, registers %.3f, logic %.3f, fill %.3f), SRAM estimate %5.1f mW, total estimate %6.1f mW" \
    $load $cells $ratio [dict get $figures clock] [dict get $figures register] [dict get $figures logic] \
    [dict get $figures fill] [dict get $figures sram] $total]
}
close $stream

set stream [open [file join $::env(POWER_OUT) power_units.tsv] w]
puts $stream $source_line
puts $stream "# Standard-cell power by top-level instance; top holds the cells outside every instance"
puts $stream [join {load unit clock_mw register_mw logic_mw fill_mw cells_mw} \t]
foreach row $unit_rows {
  puts $stream [join $row \t]
}
close $stream

set stream [open [file join $::env(POWER_OUT) power_macros.tsv] w]
puts $stream $source_line
puts $stream "# A macro is enabled in a load when its ce_in is high at any time in the window; sram_mw is an estimate"
puts $stream [join {load macro master ce_duty_pct ce_edges_per_us state sram_mw} \t]
foreach row $macro_rows {
  puts $stream [join $row \t]
}
close $stream

set partial [dict get $results partial]
set idle [dict get $results idle]
puts [format "power_loads: cells %.3f mW at full load, %.3f partial, %.3f idle; total estimate %.1f, %.1f and %.1f mW" \
  $full_mw [dict get $partial cells] [dict get $idle cells] $full_total \
  [expr {[dict get $partial cells] + [dict get $partial sram]}] [expr {[dict get $idle cells] + [dict get $idle sram]}]]
if {$full_most} {
  set line "full load draws the most of the three, in standard cells and in all"
  puts "power_loads: $line"
  set stream [open [file join $::env(POWER_OUT) power_loads.tsv] a]
  puts $stream "# $line"
  close $stream
}
puts "power_loads: parasitics $parasitics, tables in $::env(POWER_OUT)"

foreach failure $failures {
  puts "power_loads: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "power_loads: PASS, idle and partial load within their share of full load"
exit 0
