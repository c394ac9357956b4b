# ---------------------------------------------------------------------------
# check_place.tcl  Constraints, macros and supplies on a placed database
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with CHECK_DB and CHECK_SDC set.
# CHECK_UNCONSTRAINED=1 adds the endpoint check, CHECK_LAYOUT=1 the macro
# and supply checks. Exits 1 on any miss.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc problem_lines {text} {
  return [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Warning|Error}]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A name that matches nothing is only a warning in OpenSTA
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set problems [problem_lines [utl::teeStringEnd]]
check [expr {![llength $problems]}] "$::env(CHECK_SDC) read cleanly ([llength $problems] warnings)"

if {$::env(CHECK_UNCONSTRAINED)} {
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  set problems [problem_lines [utl::teeStringEnd]]
  check [expr {![llength $problems]}] "no unconstrained endpoint, unclocked register or loop ([llength $problems] lines)"
}

# ---------------------------------------------------------------------------
# Macros and supplies
# ---------------------------------------------------------------------------

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set clear 1
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set clear 0
      }
    }
    check [expr {$inside && $on_grid && $fixed && $clear}] \
      "[$inst getName] inside the core, on grid, fixed, overlapping nothing"
  }

  utl::teeStringBegin
  set placement_error [catch {check_placement -verbose} message]
  set problems [problem_lines [utl::teeStringEnd]]
  check [expr {!$placement_error && ![llength $problems]}] "check_placement clean"

  # Every supply pin on its net, every net joined to the grid
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  check [expr {$open_pins == 0}] "every supply pin connected ($open_pins open)"
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set grid_error [catch {check_power_grid -net $net} message]
    set problems [problem_lines [utl::teeStringEnd]]
    check [expr {!$grid_error && ![llength $problems]}] "check_power_grid $net"
  }
}

puts "check_place: $failures failure(s)"
exit [expr {$failures ? 1 : 0}]
