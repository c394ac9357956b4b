# ---------------------------------------------------------------------------
# port_net_name.tcl  Bad input: an internal net named after a port
# ---------------------------------------------------------------------------
# openroad -exit tests/cases/port_net_name.tcl with STRAY_IN and STRAY_OUT;
# check_floorplan.tcl must then fail on STRAY_OUT. The port scan_out[14]
# is moved to a new net and its old net keeps the name, as a repair of
# run 032's tree stage left it.

read_db $::env(STRAY_IN)
set block [ord::get_db_block]
set bterm [$block findBTerm {scan_out[14]}]
set old [$bterm getNet]
if {[$old getName] ne {scan_out[14]}} {
  error "port_net_name: scan_out[14] is on [$old getName]"
}
set new [odb::dbNet_create $block {scan_out[14]_new}]
$bterm connect $new
write_db $::env(STRAY_OUT)
