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
# VDD bumps at (25 + 50i, 25 + 50j) um from the die origin, VSS bumps
# offset by 25 um in both directions. M9 straps at a pitch of 50/7 um, VSS
# half a pitch after VDD, put one strap of the right net under the middle
# of every pad and three of its own under each 16 um pad, and both nets
# cross every channel between the synapse banks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set bump_x      25.0
set m9_pitch    [expr {50.0 / 7}]
set m9_width    1.6
set m9_offset   [expr {fmod($bump_x - $core_x0, $m9_pitch)}]
set m9_spacing  [expr {$m9_pitch / 2 - $m9_width}]

# M8 runs parallel to the rails, and a strap over a rail would cut the
# stacks of that rail where its net differs. So each gap between two rails
# holds one strap, VDD below each VDD rail and VSS above it, as wide as the
# deck's 0.04 um to the stacks' M8 landings on both rails allows.
set row_height    0.27
set stack_landing 0.04
set m8_width      [expr {$row_height - $stack_landing - 2 * 0.04}]
set m8_pitch      [expr {2 * $row_height}]
set m8_offset     [expr {$row_height / 2}]
set m8_spacing    [expr {$row_height - $m8_width}]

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
# Macro grids
# ---------------------------------------------------------------------------
# Every fakeram has its supply rails on M4 across its width, VSS from its
# origin and VDD 0.384 um above, each net at a 0.768 um pitch, and they meet
# the M9 straps through stacks two cuts wide, which leaves most M5 to M7
# tracks over the macros to the link. As over the rows, each gap between
# two rails holds one M8 strap (VSS above each VSS rail, VDD above each VDD
# rail), so the lateral feed runs on across the macros.

set macro_rail_pitch  0.768
set macro_vdd_offset  0.384
set macro_rail_height 0.096
set macro_m8_width    0.2
set macro_m8_offset   [expr {$macro_rail_height / 2 + $macro_vdd_offset / 2}]
set halo_y $::env(MACRO_ROWS_HALO_Y)
set halo "$::env(MACRO_ROWS_HALO_X) $halo_y $::env(MACRO_ROWS_HALO_X) $halo_y"

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [lsort -unique $macro_names] -halo $halo
add_pdn_stripe -grid macro_grid -layer M8 -width $macro_m8_width \
  -spacing [expr {$macro_vdd_offset - $macro_m8_width}] -pitch $macro_rail_pitch \
  -offset $macro_m8_offset -starts_with GROUND
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid macro_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
