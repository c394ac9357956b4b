# ---------------------------------------------------------------------------
# eco_extraction.tcl  Extracted parasitics for the routed-database repairs
# ---------------------------------------------------------------------------

# Extracted parasitics reach the timer only through a SPEF, one a corner
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
