==========================================
Run 014: clock wires across the bank row
==========================================

Run 013 was routed globally without repair, to read what global routing
does to the tree. It routed with no overflow after 11 extra iterations, at
25% usage overall. Timing did not hold::

  grt: setup slow core_clk     -223.6 ps
  grt: setup slow mesh_clk     -158.4 ps
  grt: hold  fast core_clk     -110.4 ps
  grt: hold  fast mesh_clk      -42.1 ps
  tns max -39348.6
  tns min -16463.4

The table below gives the register arrivals at the slow corner, midway
between early and late, after the tree (placement parasitics) and at
global route.

=========================  ============  ============
Figure                     Tree          Global route
=========================  ============  ============
core_clk mean              457.6 ps      510.4 ps
core_clk spread            416 to 510    436 to 584
core_clk worst port reg    -41.2 ps      +70.0 ps
mesh_clk mean              356.9 ps      440.4 ps
mesh_clk spread            322 to 399    386 to 506
mesh_clk worst port reg    +41.8 ps      +65.6 ps
=========================  ============  ============

The clock wires are far longer than the tree builder and the placement
estimate assumed. Over a synapse bank M1 to M4 are blocked, so a clock wire
that crosses the bank row horizontally must use M6, which also carries the
mesh link; about 76,700 um of M6 guides lie over the eight banks, some 64%
of their M6 capacity after the grid. A leaf net whose sinks lie on both
sides of a bank was routed round the row on M2 and M3 instead
(``clknet_leaf_2_core_clk_regs``: 66 um of sink span, guides up to the
north strip at y = 175 um), and a trunk net with 37 um between its pins took
135 um. 90 of the 801 clock nets after the tree span a macro. The
40 um reach of the port register moves of run 012 added to that, and the
mesh reset's fan-out to both link columns took the same detours
(-158 ps on ``u_mesh_link/w_out[81]/D``).

Two changes follow. A port register is no longer moved to a leaf whose
driver lies across a macro from it. Leaf clusters of at most 15 um, less
than the 21 um from one bank channel to the next, cut the clock nets that
span a macro from 90 to 58 in a trial of the tree alone. In that trial the
``core_clk`` port registers came within 33 ps of the mean, but 28 of
``mesh_clk`` lay more than 45 ps off (worst +66.8 ps), so the setting was
not yet taken into the flow. Clock trunks across the row still need M6.

Not run: global route with repair on this tree (run 011 showed that hold
repair at global route does not converge in under an hour with this many
misses), detailed route, and the final stages.
