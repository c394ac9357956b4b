# ---------------------------------------------------------------------------
# hold_leftovers.tcl  Delay cells on endpoints that hold repair left
# ---------------------------------------------------------------------------
# repair_timing -hold can stop with a few endpoints short (RSZ-0064). Each
# one left gets an HB4 delay cell in front of its pin, as long as the pin
# keeps 260 ps of setup slack. HB4xp67 cells took 241 and 269 ps at the
# slow corner on run 019's worst setup path (R flavour, extracted), so the
# 100 ps of the first version could turn a hold miss into a setup miss.

set leftover_cell   HB4xp67_ASAP7_75t_L
set leftover_setup  260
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

for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max 0 \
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
    incr leftover_count
    incr leftover_next
    insert_buffer -buffer_cell $leftover_cell -load_pins $pin \
      -buffer_name hold_leftover_$leftover_next -net_name hold_leftover_net_$leftover_next
    incr inserted
  }
  puts "hold_leftovers: round $round, [llength $paths] endpoints, $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  if {$::leftover_parasitics ne "none"} {
    estimate_parasitics $::leftover_parasitics
  }
}
puts "hold_leftovers: $leftover_count delay cells"
