# ---------------------------------------------------------------------------
# stage_report.tcl  Slack, clock arrival and cell counts of a stage
# ---------------------------------------------------------------------------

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

  # Clock arrival at the registers
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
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
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%, %d hold buffers, %d clock buffers" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers $clock_buffers]
}
