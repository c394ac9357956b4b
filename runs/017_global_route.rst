==============================
Run 017: global route and repair
==============================

The clock tree of run 016 was routed globally. The first attempt used the
stock repair after global routing: setup repair reached +0.2 ps, but hold
repair, with the HB delay cells barred, stopped on a scan input::

  [INFO RSZ-0046] Found 711 endpoints with hold violations.
  ... -101.126 ... g_lane[2].u_lane/synapse_s2[9]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and the hook that was to give the leftovers delay cells then crashed
(signal 11 in ``sta::Path::vertex``), because it read timing paths after
its first edit had freed them. The stage took 45 minutes and wrote no
database. The hook now takes every endpoint before it edits, and the
repair after global routing moved into the hook
(``SKIP_INCREMENTAL_REPAIR = 1``, ``flow/post_global_route.tcl``), where
the HB cells are free.

The second attempt routed with no overflow at 23.9% usage after the
stock congestion iterations, and repaired setup to +0.2 ps. Hold repair
again stopped at -58.6 ps on the same scan input after 15 buffers, and
the leftover step placed one delay cell; its other endpoint keeps only
21.8 ps of setup. The final incremental placement and routing then moved
the figures again::

  grt: setup slow core_clk     -101.1 ps
  grt: hold  fast core_clk      -17.6 ps
  grt: arrival core_clk slow  7995 registers, mean  505.7, ... port registers at most  -41.2 ps off the mean
  grt: arrival mesh_clk slow   579 registers, mean  434.3, ... port registers at most  -88.2 ps off the mean

A gate-level run of the tree's netlist (``make power-loads`` on
``4_cts.odb``) failed the workload, and the two netlists first differed in
``u_post_unit/queue_neuron[0][8]``. The scan reordering had moved the
input of repair buffer ``wire13217``, which drives seven functional loads
as well as the path to ``scan_out[8]``, from ``staging_neuron[8]`` to the
chain's new last flop. No other chain had a shared buffer on its tail.
The database was mended by a script on ``5_1_grt.odb`` (the buffer's input
back on ``staging_neuron[8]``, the port's buffer on the new tail, then
``repair_design`` and incremental routing), and the reordering now moves
the join only over buffers that drive nothing else.

The grid of the next commit (macro grids that stop at M7) was built on
this database in place of the floorplan's, after the wires were routed
globally, so that the drop analysis at sign-off reads the new grid.
Neither step is part of ``make``: a run from a clean checkout builds the
new grid at floorplan and never makes the faulty join.

=================================  ============
Figure                             Run 017
=================================  ============
overflow                           0
usage                              23.9%
wirelength                         972,748 um
setup WNS, slow                    -101.1 ps
hold WNS, fast                     -17.6 ps
core_clk mean arrival, slow        505.7 ps
core_clk worst port register       -41.2 ps
mesh_clk worst port register       -88.2 ps
cells                              76,211
cell area                          10,391 um2
=================================  ============
