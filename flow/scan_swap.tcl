# ---------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by scan flops
# ---------------------------------------------------------------------------
# Every DFFHQNxN becomes the SDFHxN of the same Vt, keeping its name. SE goes
# to scan_en and SI to the flop's own QN until the chains are stitched.
# Flops inside spe_sync and spe_reset_sync stay plain and off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizer instance paths, written by synthesis
set sync_prefixes {}
set list_file [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach line [split [read $list_file] \n] {
  if {[llength $line] == 2} {
    lappend sync_prefixes "[lindex $line 1]."
  }
}
close $list_file

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }

  # Hierarchy separators differ between the netlist and synthesis
  set name [$inst getName]
  set path [string map {/ . \\ {}} $name]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix $path] == 0} {
      set in_sync 1
      break
    }
  }
  if {$in_sync} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
