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
# deck's 0.04 um to the stacks' M8 landings on both rails allows. pdngen
# builds no stack whose M8 landing touches a strap of its own net, so the
# straps can neither cover the rails nor reach their landings.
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
# origin and VDD 0.384 um above, each net at a 0.768 um pitch. Each rail
# climbs through a via stack to the nearest M8 strap of its net, which lies
# within 0.27 um of it. The core grid's M8 straps run on across every macro
# and its halo, so the feed does not break at a macro edge, and M5 to M7
# carry only the stacks' pads.
#
# pdngen builds a stack only where the shapes of its two layers cross, and
# M4 and M8 both run horizontally. So the macro grid draws M7 stripes one
# track wide, each rail climbs to the stripe of its net, and the stripe
# meets the M8 straps of its net. After pdngen, pdn_macro_stacks.tcl cuts
# every stripe down to one pad a stack, from the rail's stack to the
# nearest M8 via. The columns alternate between the nets every quarter of
# the M9 pitch, VDD under every M9 strap, so the narrowest macro (8.36 um)
# gives each rail two stacks. Snapped to the M7 tracks, each pad takes one.
#
# A macro grid must stop at M7. One whose stacks reach M9 takes M8 over
# the macro and its halo away from the core grid, and M8 is the only layer
# that carries current sideways: the feed then broke at every macro edge,
# and a macro with one strap of a net over it got no M8 of that net at all.
#
# The grid's halo is 0.2 um short of the rows' halo. At the full halo
# pdngen dropped the stacks of the rails along the halo's edge and of the
# M9 straps that reach into it (about 1,100 stacks); the rails still stop
# at the rows' halo.

# The spacing is rounded down, since pdngen refuses a pitch under twice the
# rounded width and spacing (PDN-0175)
set m7_width      0.032
set m7_pitch      [expr {$m9_pitch / 2}]
set m7_spacing    [expr {floor(($m7_pitch / 2 - $m7_width) * $dbu) / $dbu}]
set halo_trim     0.2
set macro_halo_x  [expr {$::env(MACRO_ROWS_HALO_X) - $halo_trim}]
set macro_halo_y  [expr {$::env(MACRO_ROWS_HALO_Y) - $halo_trim}]
set macro_halo    [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

# One grid a macro, so that its columns line up with the M9 straps. Note
# that -instances takes a regular expression, and the names hold brackets.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set m7_offset [expr {fmod($bump_x - $macro_x0, $m7_pitch)}]
  if {$m7_offset < 0} {
    set m7_offset [expr {$m7_offset + $m7_pitch}]
  }
  set m7_first POWER
  if {$m7_offset >= $m7_pitch / 2} {
    set m7_offset [expr {$m7_offset - $m7_pitch / 2}]
    set m7_first GROUND
  }
  set pattern ^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]\$
  set grid_name macro_[$inst getId]

  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -instances [list $pattern] -halo $macro_halo
  add_pdn_stripe -grid $grid_name -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset -starts_with $m7_first -snap_to_grid
  add_pdn_connect -grid $grid_name -layers {M4 M7}
  add_pdn_connect -grid $grid_name -layers {M7 M8} -cut_pitch {0.114 0.114}
}
