# ---------------------------------------------------------------------------
# synth_canonicalize.tcl  Drop assertions, list synchronizer instances
# ---------------------------------------------------------------------------

# Immediate assertions in the RTL
# The slang frontend already ignores them. chformal removes any that another
# frontend turns into cells, and the check stops synthesis if one is left.
chformal -remove
delete t:\$print
select -assert-none t:\$check t:\$assert t:\$assume t:\$cover t:\$live t:\$fair t:\$print

# Synchronizer instances
# slang gives every instance its own module, named MODULE$TOP.PATH, so the
# instance paths can be read from the module names before flattening.
set top $::env(DESIGN_NAME)
set paths {}
foreach module [tee -q -s result.string select -list-mod =spe_sync$* =spe_reset_sync$*] {
  if {[regexp "^\\\\?(spe_sync|spe_reset_sync)\\\$$top\\.(.+)\$" $module -> kind path]} {
    lappend paths "$kind $path"
  }
}
if {![llength $paths]} {
  error "no spe_sync or spe_reset_sync instance found"
}
set list_file [open $::env(RESULTS_DIR)/synchronizers.txt w]
puts $list_file [join [lsort $paths] \n]
close $list_file
