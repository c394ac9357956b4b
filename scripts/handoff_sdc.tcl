# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Functional constraints for the timing views
# ---------------------------------------------------------------------------
# Sourced with handoff_sdc set to the file to write. The file is
# quendar_spe_func.sdc with the common file inlined and two changes:
# set_driving_cell is dropped, because write_timing_model would count the
# driver into every arc (25 ps on the clock ports alone), and the budgets
# count from the clock edge (plain_budgets), because the model replaces
# every input delay and OpenSTA cannot replace one with a reference pin.

set channel [open constraints/quendar_spe_func.sdc]
set functional [read $channel]
close $channel
set channel [open constraints/quendar_spe_common.sdc]
set common [read $channel]
close $channel

if {[regsub -all -line {^set_driving_cell .*$} $common \
       "# set_driving_cell dropped for the timing views" common] != 1} {
  error "handoff_sdc: quendar_spe_common.sdc holds no single set_driving_cell"
}
if {[regsub -all -line {^source constraints/quendar_spe_common.sdc$} $functional \
       [string map {\\ \\\\ & \\&} $common] functional] != 1} {
  error "handoff_sdc: quendar_spe_func.sdc does not source the common file once"
}

file mkdir [file dirname $handoff_sdc]
set channel [open $handoff_sdc w]
puts $channel "set ::plain_budgets 1"
puts -nonewline $channel $functional
close $channel
