# ---------------------------------------------------------------------------
# scan_hop_hold.tcl  Hold margin on the mesh link's scan hops
# ---------------------------------------------------------------------------
# A scan hop runs from one flop's QN straight to the next flop's SI, so its
# hold slack is the skew between the two leaves and little else. The
# balance puts delay buffers in front of the mesh clock's early leaves
# (clock_balance.tcl), and this stage's estimate of them is off by more
# than the hold margin: in run 038 the hop from u_mesh_link/e2w_first[60]
# (leaf 31) to e_out[62] (leaf 30, behind two delay buffers) read -0.9 ps
# at FF at sign-off, while the mesh clock's worst hold at the end of this
# stage was +10.5 ps. Each SI pin of the mesh link under this margin at
# either corner gets an HB1 in front of it. A hop has a whole period of
# setup room in shift mode and is not timed in capture mode, where scan_en
# is held at 0.

set scan_hop_margin 20.0
set scan_hop_count  0

global_route -start_incremental
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_mesh_link/* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/SI]
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $scan_hop_margin} {
    continue
  }
  incr scan_hop_count
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
    -buffer_name scan_hop_hold_$scan_hop_count -net_name scan_hop_hold_net_$scan_hop_count
  puts [format "scan_hop_hold: %s at %.1f ps, HB1 in front" [get_full_name $pin] $hold]
}
detailed_placement
global_route -end_incremental
puts "scan_hop_hold: $scan_hop_count delay cells"
