# ---------------------------------------------------------------------------
# mesh_link_extra_gate.tcl  A logic cell between two mesh link flops
# ---------------------------------------------------------------------------

read_db $::env(STRAY_IN)
set block [ord::get_db_block]

# An AND2 on the first west-to-east flop's output, ahead of the second flop
foreach inst [$block getInsts] {
  if {[regexp {^u_mesh_link/w2e_first\\?\[5\\?\]} [$inst getName]]} {
    set first $inst
  }
  if {[regexp {^u_mesh_link/e_out\\?\[5\\?\]} [$inst getName]]} {
    set second $inst
  }
}
set data [$second findITerm D]
set old_net [$data getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] stray_link_gate]
set new_net [odb::dbNet_create $block stray_link_net]
$data disconnect
[$gate findITerm A] connect $old_net
[$gate findITerm B] connect $old_net
[$gate findITerm Y] connect $new_net
$data connect $new_net
write_db $::env(STRAY_OUT)
