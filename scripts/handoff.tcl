# ---------------------------------------------------------------------------
# handoff.tcl  Abstract and timing view of the final block
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with HANDOFF_CORNER (slow or fast) and
# HANDOFF_DIR, one corner a session: with both loaded, the fast view would
# take the slow clock-to-output delays.

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
switch $corner {
  slow    { set lib_files [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast    { set lib_files [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "handoff: corner '$corner' is neither slow nor fast" }
}

foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc constraints/quendar_spe_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The integrator's own drivers meet these inputs, so the view is written
# with ideal drives; the driving cell would otherwise add to every arc.
set_drive 0 [all_inputs]

write_timing_model -library_name quendar_spe_$corner $out_dir/quendar_spe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/quendar_spe.lef
}
puts "handoff: $corner view written"
