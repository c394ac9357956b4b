# ---------------------------------------------------------------------------
# floorplan.tcl  Macro and pin placement for quendar_spe
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# Macro origins sit on a 2.16 x 0.432 um grid, where rows (0.27 x 0.054),
# the M4 pin tracks (0.048) and the M3 and M5 tracks all line up
set grid_x 0.432
set grid_y 2.16

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc place_on_grid {inst x y orient} {
  global dbu grid_x grid_y
  set x [expr {round($x / $grid_x) * $grid_x}]
  set y [expr {round($y / $grid_y) * $grid_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %-3s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  global dbu
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Synapse bank row
# ---------------------------------------------------------------------------
# Eight banks under the north edge, pins (west side) facing equal channels;
# the ninth gap, east of the last bank, holds the east link column.

set north_strip 12.0
set banks [macros_of fakeram_256x128]
lassign [master_size fakeram_256x128] bank_width bank_height
set bank_count [llength $banks]
set channel [expr {($core_x1 - $core_x0 - $bank_count * $bank_width) / ($bank_count + 1)}]
set bank_y [expr {floor(($core_y1 - $north_strip - $bank_height) / $grid_y) * $grid_y}]

set index 0
foreach bank $banks {
  set x [expr {$core_x0 + $channel + $index * ($bank_width + $channel)}]
  place_on_grid $bank $x $bank_y R0
  incr index
}

# ---------------------------------------------------------------------------
# South half
# ---------------------------------------------------------------------------
# From the west: the row table flush with the core edge, a pin channel, the
# pre-trace macro, the sequencer, then the post banks on both sides of the
# lanes, which take the middle below the bank row. Every macro here but the
# east post bank is mirrored so that its pins face east, into the logic it
# serves. All four hang from the bank row's halo, which leaves no sliver of
# rows under it and a strip along the south edge for the registers, the
# BIST and the register front end.

set south_top [expr {$bank_y - 2 * $::env(MACRO_ROWS_HALO_Y)}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
# A gap between macros must hold a strap of each net over its rows: 50/7 um
# of strap pitch, 1.6 um of strap and two 2.16 um halos need 14 um.
set pin_channel 14.0
set sequencer_width 24.0

proc hang_below {master_name x top orient} {
  global grid_y
  lassign [master_size $master_name] width height
  set y [expr {floor(($top - $height) / $grid_y) * $grid_y}]
  place_on_grid [macros_of $master_name] $x $y $orient
  return [expr {$x + $width}]
}

set x [hang_below fakeram_256x64 $core_x0 $south_top MY]
set x [hang_below fakeram7_256x32 [expr {$x + $pin_channel}] $south_top MY]
set x [expr {$x + $sequencer_width}]

lassign [master_size fakeram7_64x256] post_width post_height
lassign [macros_of fakeram7_64x256] post_west post_east
set post_y [expr {floor(($south_top - $post_height) / $grid_y) * $grid_y}]
place_on_grid $post_west $x $post_y MY
set lane_east [expr {2 * $middle - $x - $post_width}]
place_on_grid $post_east $lane_east $post_y R0
puts [format "floorplan: lanes between %.1f and %.1f um" [expr {$x + $post_width}] $lane_east]

# Keep-out around every macro; tapcell cuts the rows to the same halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each edge gets its ports in the order given, spread evenly between corner
# keep-outs and snapped to the pin layer's tracks.

set corner_keepout 4.0

proc place_edge {edge layer ports} {
  global dbu die_x1 die_y1 corner_keepout
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth 0.24
  if {$edge in {north south}} {
    set length $die_x1
  } else {
    set length $die_y1
  }
  set count [llength $ports]
  set step [expr {($length - 2 * $corner_keepout) / $count}]
  set index 0
  foreach port $ports {
    if {$port eq ""} {
      incr index
      continue
    }
    set along [expr {$corner_keepout + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_y1]; set size [list $width $depth] }
      south { set location [list $along 0];       set size [list $width $depth] }
      west  { set location [list 0 $along];       set size [list $depth $width] }
      east  { set location [list $die_x1 $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength [lsearch -all -inline -not $ports {}]] pins on the $edge edge, $layer, pitch [format %.3f $step] um"
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    if {$a ne ""} { lappend merged $a }
    if {$b ne ""} { lappend merged $b }
  }
  return $merged
}

# North: load data request and response bit by bit, controls and core_clk in the middle
set load_data [interleave [port_names ld_req_data*] [port_names ld_rsp_data*]]
set half [expr {[llength $load_data] / 2}]
set north_controls [concat \
  [port_names nc_pre_*] [port_names nc_rwd_*] [port_names nc_epoch_*] [port_names nc_sweep_busy] \
  core_clk core_rst_n \
  [port_names nc_post_*] [port_names ld_req_valid] [port_names ld_req_ready] [port_names ld_req_write] \
  [port_names ld_req_addr*] [port_names ld_rsp_valid] [port_names ld_rsp_ready]]
place_edge north M5 [concat [lrange $load_data 0 [expr {$half - 1}]] $north_controls [lrange $load_data $half end]]

# West and east: the link bit by bit at the same heights on both edges
set west_link [interleave [port_names mesh_w_in*] [port_names mesh_w_out*]]
set east_link [interleave [port_names mesh_e_out*] [port_names mesh_e_in*]]
set half [expr {[llength $west_link] / 2}]
place_edge west M6 [concat [lrange $west_link 0 [expr {$half - 1}]] mesh_clk mesh_rst_n [lrange $west_link $half end]]
place_edge east M6 [concat [lrange $east_link 0 [expr {$half - 1}]] {{} {}} [lrange $east_link $half end]]

# South: register port around reg_clk, then scan
set south_ports [concat \
  [port_names reg_addr*] reg_req reg_we reg_clk reg_rst_n reg_ack \
  [interleave [port_names reg_wdata*] [port_names reg_rdata*]] \
  scan_en [interleave [port_names scan_in*] [port_names scan_out*]]]
place_edge south M5 $south_ports
