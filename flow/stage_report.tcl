# ---------------------------------------------------------------------------
# stage_report.tcl  Slack, clock arrival and cell counts of a stage
# ---------------------------------------------------------------------------

if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Registers on port paths, as sign-off counts them: the capturing register
# of every max path from an input that is not a clock source (paths under
# set_max_delay left out), and every startpoint in the fan-in of an output
# with an output delay
proc port_registers {} {
  set found {}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {![dict exists $clock_sources [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {[$path is_path_delay] || [get_property $end is_port]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $end]] 1
  }
  set outputs {}
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_output_delay]} {
      lappend outputs [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $found
}

proc stage_report {stage} {
  set block [ord::get_db_block]

  # Worst slack by clock and corner
  foreach corner {slow fast} {
    foreach clock {core_clk mesh_clk reg_clk} {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
          -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts [format "%s: %-5s %-4s %-8s %10s ps" $stage $check $corner $clock \
          [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]]
      }
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1

  # Register clock arrival, midway between early and late
  set ports [port_registers]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set times {}
      set worst 0.0
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {pin corners} $pins {
        if {[dict exists $ports [sta::get_full_name [$pin instance]]]} {
          set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
          if {abs($offset) > abs($worst)} {
            set worst $offset
          }
        }
      }
      puts [format "%s: arrival %-8s %-4s %5d registers, mean %6.1f, min %6.1f, max %6.1f, port registers at most %+6.1f ps off the mean" \
        $stage $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $worst]
    }
  }

  # Cells
  set cells 0
  set hold_buffers 0
  set clock_buffers 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    set base [lindex [split [$inst getName] /] end]
    if {[string match BUF* $name] && [string match hold* $base]} {
      incr hold_buffers
    }
    if {[string match clkbuf_* $base] || [string match delaybuf_* $base]} {
      incr clock_buffers
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%, %d hold buffers, %d clock buffers" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers $clock_buffers]
}
