# ---------------------------------------------------------------------------
# pdn.tcl  Power grid: M1/M2 rails, M8/M9 mesh under the bump array
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump array and straps
# ---------------------------------------------------------------------------
# VDD bumps at (25 + 50i, 25 + 50j) um from the die origin, VSS bumps offset
# by 25 um in both directions. M9 straps at a pitch of 50/7 um, VSS half a
# pitch after VDD, put one strap of the right net under the middle of every
# pad, and both nets cross every channel between the synapse banks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set bump_offset 25.0
set m9_pitch    [expr {50.0 / 7}]
set m9_width    1.6
set m9_offset   [expr {fmod($bump_offset - $core_x0, $m9_pitch)}]
set m9_spacing  [expr {$m9_pitch / 2 - $m9_width}]

# M8 runs parallel to the rails, so a strap over a rail of the other net
# would cut that rail's stacks to M9. The M8 straps are narrow and sit in
# the gaps between rails, one per gap, VDD below each VDD rail and VSS above
# it, which gives each net about a fifth of M8 and keeps every stack free.
set row_height 0.27
set m8_width   0.1
set m8_pitch   [expr {2 * $row_height}]
set m8_offset  [expr {$row_height / 2}]
set m8_spacing [expr {$row_height - $m8_width}]

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {M1 M2}

# Rails reach M9 through stacks two cuts wide, which leave the M3 to M7
# tracks under the straps free. pdngen's default via arrays break the deck's
# cut spacing above M6: V8 needs a 114 nm pitch and V6 78 nm, so every
# array here takes 114 nm.
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
# The macros' M4 supply rails meet the M9 straps above them through narrow
# stacks, one per rail and strap, so the link keeps its M6 tracks.

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [lsort -unique $macro_names] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
