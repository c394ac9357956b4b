# ---------------------------------------------------------------------------
# ir_early.tcl  Static drop estimate on the placed floorplan
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with IR_DB, IR_SDC, IR_SOURCES and
# IR_REPORT set. IR_MACROS=liberty adds each macro's Liberty power to the
# stated figure, as the sign-off power check counts it.

# With Liberty loaded, the solver kept the timer's power for the clock gates
# whatever psm::set_inst_power said. So the power is worked out here and the
# grid is solved in a second session without Liberty, as sign-off does.
set power_file [file rootname $::env(IR_REPORT)]_power.tsv
if {[info exists ::env(IR_STAGE)] && $::env(IR_STAGE) eq "solve"} {
  source [file join [file dirname [info script]] ir_solve.tcl]
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl

define_corners typical
foreach lib_file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib_file
}
read_db $::env(IR_DB)
global_connect
read_sdc $::env(IR_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set supply 0.70

# ---------------------------------------------------------------------------
# Standard cell power
# ---------------------------------------------------------------------------
# Typical corner at 0.70 V. During a sweep with rated spikes and a full link
# the lanes, banks' channels and link flops switch about a fifth of their
# nets each cycle, so 0.2 is set on every net and input; clocks run at
# their SDC periods, every clock gate open.

set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

set scene [sta::cmd_scene]
set instance_power {}
foreach inst [get_cells *] {
  dict set instance_power [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 3]
}

# Before the tree is built, a clock net's whole switching power sits on its
# driver (up to 1.3 mW on one ICGx1, or on no cell at all for a port), and
# that one spot would read as a 200 mV drop. The tree's buffers will stand
# among the sinks, so each clock net's power is shared out over its sinks:
# the sinks' pin capacitance (the larger Liberty figure) times 1.5 for the
# tree's wire and buffers, at C * V^2 * f.
set tree_factor 1.5

proc pin_capacitance {net} {
  utl::redirectStringBegin
  report_net -digits 6 [get_full_name $net]
  set text [utl::redirectStringEnd]
  if {[regexp {Pin capacitance:\s*(?:[\d.eE+]+-)?([\d.eE+]+)} $text -> value]} {
    return $value
  }
  return 0.0
}

set clock_nets {}
foreach clock [all_clocks] {
  set period [expr {[get_property $clock period] * 1e-12}]
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_nets [get_full_name $source]] $period
  }
}
foreach inst [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set gclk [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set source [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]]
  if {[dict exists $clock_nets $source]} {
    dict set clock_nets $gclk [dict get $clock_nets $source]
  }
}

set spread 0.0
dict for {net period} $clock_nets {
  set watts [expr {$tree_factor * [pin_capacitance $net] * 1e-15 * $supply * $supply / $period}]
  set sinks {}
  foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set switching [lindex [sta::instance_power [get_cells $name] $scene] 1]
      dict set instance_power $name [expr {max(0.0, [dict get $instance_power $name] - $switching)}]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $name
    }
  }
  set share [expr {$watts / max(1, [llength $sinks])}]
  foreach name $sinks {
    dict set instance_power $name [expr {[dict get $instance_power $name] + $share}]
  }
  set spread [expr {$spread + $watts}]
  puts [format "ir_early: clock net %-40s %6.3f mW over %5d sinks" [get_full_name $net] [expr {$watts * 1e3}] [llength $sinks]]
}

# ---------------------------------------------------------------------------
# Macro power
# ---------------------------------------------------------------------------
# The specification's figures with every macro enabled. The fakeram views
# state 1.35 pJ a clock edge, which sign-off adds on top of these figures.

set macro_power {fakeram_256x128 4.0e-3 fakeram7_64x256 3.0e-3 fakeram7_256x32 3.0e-3 fakeram_256x64 3.0e-3}
set macro_liberty [expr {[info exists ::env(IR_MACROS)] && $::env(IR_MACROS) eq "liberty"}]
set macro_total 0.0
set cell_total  0.0
set stream [open $power_file w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set key [string map {\\ {}} $name]
  set watts [expr {[dict exists $instance_power $key] ? [dict get $instance_power $key] : 0.0}]
  if {[dict exists $macro_power $master_name]} {
    set watts [expr {[dict get $macro_power $master_name] + ($macro_liberty ? $watts : 0.0)}]
    set macro_total [expr {$macro_total + $watts}]
  } else {
    set cell_total [expr {$cell_total + $watts}]
  }
  puts $stream "$name\t$watts"
}
close $stream

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

set summary [open $::env(IR_REPORT) w]
puts $summary [format "Static drop, typical corner at %.2f V" $supply]
puts $summary [format "  macros          %6.1f mW (%s)" [expr {$macro_total * 1e3}] \
  [expr {$macro_liberty ? "stated figures plus Liberty" : "stated figures"}]]
puts $summary [format "  standard cells  %6.1f mW (activity %.2f, %.1f mW of clock nets spread over their sinks)" \
  [expr {$cell_total * 1e3}] $activity [expr {$spread * 1e3}]]
close $summary

set ::env(IR_STAGE) solve
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
