# ---------------------------------------------------------------------------
# handoff_ports.tcl  Worst path of every port on the block, one corner
# ---------------------------------------------------------------------------
# Writes work/ports_CORNER.tsv in HANDOFF_DIR for scripts/handoff_ports.py.

set corner  $::env(HANDOFF_CORNER)
set results $::env(HANDOFF_RESULTS)
set out_dir $::env(HANDOFF_DIR)

# Libraries, design and parasitics, as handoff.tcl reads them
switch $corner {
  SS      { set lib_files $::env(WC_NLDM_LIB_FILES) }
  TT      { set lib_files $::env(TC_NLDM_LIB_FILES) }
  FF      { set lib_files $::env(BC_NLDM_LIB_FILES) }
  default { error "handoff_ports: corner '$corner' is none of SS, TT, FF" }
}
foreach lib_file [concat $lib_files $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}

read_db $results/6_final.odb
set handoff_sdc $out_dir/work/quendar_spe_views.sdc
source scripts/handoff_sdc.tcl
read_sdc $handoff_sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Worst path through each port
# Each figure is in the form of a Liberty arc: the setup or hold time of
# an input against its clock pin, and the delay from the clock pin to an
# output, clock tree included. An input's delay at the port is the arrival
# at the path's first point.
proc arrival {path index} {
  return [get_property [lindex [get_property $path points] $index] arrival]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc port_figures {} {
  set figures {}
  foreach port [port_names [all_inputs -no_clocks]] {
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -from [get_ports $port] -path_delay $side]
      if {$path eq ""} continue
      set clock  [get_full_name [get_property $path endpoint_clock]]
      set period [get_property [get_clocks $clock] period]
      set slack  [get_property $path slack]
      if {$check eq "setup"} {
        set figure [expr {$period - [arrival $path 0] - $slack}]
      } else {
        set figure [expr {[arrival $path 0] - $slack}]
      }
      dict set figures "$port $check" [list $clock $figure [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach port [port_names [all_outputs]] {
    foreach {check side} {delay_max max delay_min min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {$path eq ""} continue
      dict set figures "$port $check" [list [get_full_name [get_property $path startpoint_clock]] \
        [arrival $path end] [get_full_name [get_property $path startpoint]]]
    }
  }
  return $figures
}

# As signed off, then nominal
# write_timing_model leaves the derates and the clock uncertainty out of
# the view, so the block is timed a second time without them.
set signed [port_figures]
unset_timing_derate
unset_clock_uncertainty -setup [all_clocks]
unset_clock_uncertainty -hold [all_clocks]
set nominal [port_figures]

set table [open $out_dir/work/ports_$corner.tsv w]
puts $table "port\tcheck\tclock\tsigned_ps\tnominal_ps\tregister"
dict for {key values} $signed {
  lassign $key port check
  lassign $values clock figure register
  if {![dict exists $nominal $key]} {
    error "handoff_ports: $port $check has no nominal path"
  }
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $port $check $clock $figure \
    [lindex [dict get $nominal $key] 1] $register]
}
close $table
puts "handoff_ports: work/ports_$corner.tsv written"
