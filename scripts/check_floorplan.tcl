# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, scan and layer targets
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_DB, CHECK_STAGE (floorplan, place or final),
# CHECK_CONFIG and CHECK_SYNCHRONIZERS set. Exits 1 on any miss.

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

# Flow settings
set settings {}
set config_file [open $::env(CHECK_CONFIG)]
foreach line [split [read $config_file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config_file

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ---------------------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  check [expr {abs($utilization - 52.0) <= 1.0}] [format "utilization %.1f%% at floorplan (52 +/- 1)" $utilization]
} else {
  check [expr {$utilization <= 60.0}] [format "utilization %.1f%% at %s, fill aside (at most 60)" $utilization $::env(CHECK_STAGE)]
}

puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]] $utilization]

set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($die_ratio - 1.6) <= 0.016}]  [format "die aspect ratio %.3f (1.6 +/- 1%%)" $die_ratio]
check [expr {abs($core_ratio - 1.6) <= 0.016}] [format "core aspect ratio %.3f (1.6 +/- 1%%)" $core_ratio]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set site_width  0.054
set row_height  0.27
set m4_pitch    0.048

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - [um [$core xMin]]}]
  set y [expr {[um [$box yMin]] - [um [$core yMin]]}]
  set on_sites [expr {abs($x / $site_width - round($x / $site_width)) < 1e-6}]
  set on_rows  [expr {abs($y / $row_height - round($y / $row_height)) < 1e-6}]
  set on_track [expr {abs([um [$box yMin]] / $m4_pitch - round([um [$box yMin]] / $m4_pitch)) < 1e-6}]
  check [expr {$on_sites && $on_rows && $on_track}] "$name on sites, rows and M4 tracks"

  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL"
    && [um [$halo xMin]] >= $halo_x - 1e-6 && [um [$halo yMin]] >= $halo_y - 1e-6
    && [um [$halo xMax]] >= $halo_x - 1e-6 && [um [$halo yMax]] >= $halo_y - 1e-6}]
  check $halo_ok "$name keep-out of at least $halo_x x $halo_y um"
}

# No standard cell inside a macro's keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  # Before global placement only the taps and end caps have their places
  if {$::env(CHECK_STAGE) eq "floorplan" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - round($halo_x * $dbu) + 1 && [$cell xMin] < [$box xMax] + round($halo_x * $dbu) - 1
        && [$cell yMax] > [$box yMin] - round($halo_y * $dbu) + 1 && [$cell yMin] < [$box yMax] + round($halo_y * $dbu) - 1} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] ([[$inst getMaster] getName]) beside [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "no standard cell inside a macro keep-out ($intruders found)"

# Synapse bank row: orientation, pin channels, north strip
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
check [expr {[llength $banks] == 8}] "eight synapse banks ([llength $banks])"
foreach bank $banks {
  set name [$bank getName]
  check [expr {[$bank getOrient] eq "R0"}] "$name in R0 ([$bank getOrient])"

  set box [$bank getBBox]
  set west_edge [$core xMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $bank && [$other_box xMax] <= [$box xMin]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      set west_edge [expr {max($west_edge, [$other_box xMax])}]
    }
  }
  set channel [um [expr {[$box xMin] - $west_edge}]]
  check [expr {$channel >= 12.0}] [format "%s west channel %.2f um (at least 12)" $name $channel]

  set strip [um [expr {[$core yMax] - [$box yMax]}]]
  check [expr {$strip >= 12.0}] [format "%s north strip %.2f um (at least 12)" $name $strip]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set edges {
  nc_*       north  ld_*       north  core_clk   north  core_rst_n north
  mesh_w_*   west   mesh_clk   west   mesh_rst_n west
  mesh_e_*   east
  reg_*      south  scan_*     south
}

set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  switch $edge {
    north   { set ok [expr {[$box yMax] == [$die yMax]}] }
    south   { set ok [expr {[$box yMin] == [$die yMin]}] }
    west    { set ok [expr {[$box xMin] == [$die xMin]}] }
    east    { set ok [expr {[$box xMax] == [$die xMax]}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check [expr {![llength $unplaced]}] "every pin placed ([llength $unplaced] not: [lrange $unplaced 0 4])"
check [expr {![llength $misplaced]}] "every pin on its interface's edge ([llength $misplaced] not: [lrange $misplaced 0 4])"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set sync_prefixes {}
set list_file [open $::env(CHECK_SYNCHRONIZERS)]
foreach line [split [read $list_file] \n] {
  if {[llength $line] == 2} {
    lappend sync_prefixes "[lindex $line 1]."
  }
}
close $list_file

set plain_outside 0
set scan_inside 0
set scan_flops 0
set unconnected_se 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set path [string map {/ . \\ {}} [$inst getName]]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix $path] == 0} {
      set in_sync 1
    }
  }
  if {[string match DFFH* $master_name] && !$in_sync} {
    incr plain_outside
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {$in_sync} {
      incr scan_inside
    }
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unconnected_se
    }
  }
}
check [expr {$plain_outside == 0}] "no plain flop outside the synchronizers ($plain_outside found)"
check [expr {$scan_inside == 0}] "no scan flop inside a synchronizer ($scan_inside found)"
check [expr {$scan_flops > 0 && $unconnected_se == 0}] "$scan_flops scan flops, SE and SI connected ($unconnected_se open)"

# ---------------------------------------------------------------------------
# Mesh link columns
# ---------------------------------------------------------------------------
# Each link direction's first flop stands in a column beside its input edge
# and its second flop beside its output edge: west, the flops of w2e_first
# (from mesh_w_in) and w_out (to mesh_w_out); east, those of e2w_first and
# e_out. A column here is the 5.4 um of rows next to the core's edge.

if {$::env(CHECK_STAGE) ne "floorplan"} {
  set column_width [expr {round(5.4 * $dbu)}]
  set link_flops 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]
        || ![regexp {^u_mesh_link/(w2e_first|w_out|e2w_first|e_out)\\?\[} [$inst getName] -> stage]} {
      continue
    }
    incr link_flops
    set box [$inst getBBox]
    if {$stage in {w2e_first w_out}} {
      set inside [expr {[$box xMax] - [$core xMin] <= $column_width}]
    } else {
      set inside [expr {[$core xMax] - [$box xMin] <= $column_width}]
    }
    if {!$inside} {
      lappend outside [$inst getName]
    }
  }
  check [expr {$link_flops == 576 && ![llength $outside]}] \
    "mesh link flops in their edge columns ($link_flops of 576 found, [llength $outside] outside: [lrange $outside 0 2])"
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

check [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER is M7 ([setting MAX_ROUTING_LAYER])"

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set high_pins [lsearch -all -inline -regexp [dict keys $pin_layers] {^M[89]$|^Pad$}]
check [expr {![llength $high_pins]}] "signal pins on M7 or below ([dict keys $pin_layers])"

# Straps are supply shapes longer than 1 um; the pads of the via stacks,
# the macros' included, are under 0.5 um long
set strap_layers {}
set stacks {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          lassign [$box getViaXY] x y
          dict lappend stacks "[$net getName] [expr {$y / $dbu}]" $x $y
        }
        continue
      }
      if {max([$box getDX], [$box getDY]) > $dbu} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
set stray [lsearch -all -inline -not -regexp $strap_layers {^M[1289]$}]
check [expr {![llength $stray] && "M8" in $strap_layers && "M9" in $strap_layers}] \
  "supply straps on M1, M2, M8 and M9 only ($strap_layers)"

# Macro rails and their stacks, looked up by net and micron of height
set min_stacks 2
set rails 0
set short_rails {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rail
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr rails
      set count 0
      for {set key [expr {[$rail yMin] / $dbu}]} {$key <= [$rail yMax] / $dbu} {incr key} {
        if {![dict exists $stacks "$net_name $key"]} {
          continue
        }
        foreach {x y} [dict get $stacks "$net_name $key"] {
          if {$x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} {
            incr count
          }
        }
      }
      if {$count < $min_stacks} {
        lappend short_rails [format "%s %s at y = %.3f (%d)" [$macro getName] $net_name [um [$rail yMin]] $count]
      }
    }
  }
}
check [expr {$rails > 0 && ![llength $short_rails]}] \
  "$rails macro supply rails on M4 with at least $min_stacks stacks each ([llength $short_rails] short: [lrange $short_rails 0 1])"

# No net carries a port's name unless the port is on it: a netlist written
# from the database would join the two (port_net_names.tcl)
set port_named {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    lappend port_named [$bterm getName]
  }
}
check [expr {![llength $port_named]}] \
  "no net named after a port it does not carry ([llength $port_named] found: [lrange $port_named 0 4])"

puts "check_floorplan: $failures failure(s)"
exit [expr {$failures ? 1 : 0}]
