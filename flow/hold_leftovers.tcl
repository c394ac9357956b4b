# ---------------------------------------------------------------------------
# hold_leftovers.tcl  Delay cells on endpoints that hold repair left
# ---------------------------------------------------------------------------
# repair_timing -hold can stop with a few endpoints short (RSZ-0064). Each
# one left gets a delay cell in front of its pin: the largest of HB4, HB3,
# HB2 and HB1 (LVT) whose setup room the pin keeps. The rooms are about
# 1.7 times each cell's slow-corner delay in the library at 2.88 fF and
# 5 ps input slew (77, 63, 50 and 39 ps), since the cell drives the one
# pin, with room for its input slew and wire. A single HB4 for every
# endpoint with 260 ps of room, as before, left run 022's worst hold
# endpoints at FF (bank_wdata_q[64] to [70], -15.6 ps) without one: the
# 241 and 269 ps that HB4 cells took on run 019's worst setup path were
# cells that hold repair had shared among many loads. Once the estimates
# are made again, a cell whose pin went short of setup steps down to the
# next smaller one, and an HB1 to its SLVT flavour. Hold counts at every
# corner loaded: run 022 missed hold at SS on an input-port path
# (scan_in[5] to rdata_hold[13], -3.3 ps), where the capturing clock
# arrives latest. In run 024's global-route stage, eight endpoints that
# the HB4 rule had left (bank_wdata_q[64] to [70] and a lane's
# weight_carry_in_s5, 86 to 95 ps of setup room) got an HB2 each.

set leftover_cells {
  {HB4xp67_ASAP7_75t_L 130}
  {HB3xp67_ASAP7_75t_L 105}
  {HB2xp67_ASAP7_75t_L 85}
  {HB1xp67_ASAP7_75t_L 65}
}
set ::leftover_smaller {
  HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
}
set leftover_setup  [lindex $leftover_cells end 1]
set ::leftover_placed {}
set leftover_count  0
# Names go on from the highest already in the database, since the script
# runs at several stages
set leftover_next 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {hold_leftover_([0-9]+)$} [$inst getName] -> number] && $number > $leftover_next} {
    set leftover_next $number
  }
}
if {![info exists ::leftover_parasitics]} {
  set ::leftover_parasitics -placement
}

# Cells placed here whose pin went short of setup step down, as long as a
# smaller cell is left
proc leftover_step_down {} {
  foreach placed $::leftover_placed {
    lassign $placed pin_name cell_name
    set cell [get_cells -quiet $cell_name]
    if {[llength $cell] == 0} {
      continue
    }
    while {[get_property [get_pins $pin_name] slack_max] < 0} {
      set master [get_property $cell ref_name]
      if {![dict exists $::leftover_smaller $master]} {
        puts "hold_leftovers: $pin_name short of setup by [format %.1f [get_property [get_pins $pin_name] slack_max]] ps with $master"
        break
      }
      replace_cell $cell [dict get $::leftover_smaller $master]
      puts "hold_leftovers: $cell_name from $master to [dict get $::leftover_smaller $master]"
    }
  }
}

for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # Paths go stale with the first edit, so their endpoints are taken first
  set endpoints {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend endpoints $pin
    }
  }
  set inserted 0
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    if {$setup < $leftover_setup} {
      puts "hold_leftovers: [get_full_name $pin] keeps [format %.1f $setup] ps of setup, left"
      continue
    }
    foreach choice $leftover_cells {
      lassign $choice leftover_cell room
      if {$setup >= $room} {
        break
      }
    }
    incr leftover_count
    incr leftover_next
    insert_buffer -buffer_cell $leftover_cell -load_pins $pin \
      -buffer_name hold_leftover_$leftover_next -net_name hold_leftover_net_$leftover_next
    puts "hold_leftovers: [get_full_name $pin] keeps [format %.1f $setup] ps of setup, $leftover_cell"
    lappend ::leftover_placed [list [get_full_name $pin] hold_leftover_$leftover_next]
    incr inserted
  }
  puts "hold_leftovers: round $round, [llength $paths] endpoints, $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  if {$::leftover_parasitics ne "none"} {
    estimate_parasitics $::leftover_parasitics
    leftover_step_down
  }
}
puts "hold_leftovers: $leftover_count delay cells"
