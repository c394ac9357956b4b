==========================================
Run 016: clock tree with ordered scan links
==========================================

The placement of the frozen netlist was rebuilt from a clean synthesis
(same netlist as run 004, 8,645 scan flops in 16 chains) and taken through
the clock tree with three changes against run 015:

* leaf clusters of 15 sinks within 15 um and ``-balance_levels``
  (``CTS_ARGS``);
* scan links ordered by clock arrival: each chain visits its leaves from
  the latest to the earliest in steps of 15 ps at the fast corner, so that
  a link between leaves launches late and captures early;
* the HB delay cells, which the platform bars with every ``*xp*`` cell,
  freed for the hold repair after the tree, and any endpoint left by the
  repair given an HB4 cell (``flow/hold_leftovers.tcl``).

Hold repair now meets its 10 ps margin at the fast corner with 146 delay
cells, where run 015 stopped at -27.1 ps after 2,182 buffers::

  [INFO RSZ-0046] Found 1174 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 146 hold buffers.
  hold_leftovers: 0 delay cells
  cts: setup slow core_clk        0.6 ps
  cts: hold  fast core_clk       10.0 ps

The port registers moved further from their clock's mean. The ungated
``core_clk_regs`` tree has 778 sinks spread over the whole core (average
sink wire 152 um, depth 4 to 5), and its north-east leaves, which clock the
128 ``u_load_port/request_wdata`` registers beside the ``ld_*`` pins, arrive
66 to 73 ps after the mean. A repair buffer on the long net that feeds them
(``wire13242``, 118 ps from its output to the leaf outputs) adds a level
that the other branches do not have. A trial with
``-distance_between_buffers 50`` (variant ``cts2``) brought ``mesh_clk``
to -41.2 ps but left ``core_clk`` at +84.9 ps.

The table below compares the two trees (register arrivals at the slow
corner, placement parasitics).

=================================  ============  ============
Figure                             Run 015       Run 016
=================================  ============  ============
setup WNS, slow                    +1.0 ps       +0.6 ps
hold WNS, fast                     -27.1 ps      +10.0 ps
hold cells                         2,182         146
clock buffers                      758           823
core_clk mean arrival              464.1 ps      470.2 ps
core_clk worst port register       +39.7 ps      +72.9 ps
mesh_clk mean arrival              347.5 ps      354.0 ps
mesh_clk worst port register       -60.0 ps      -81.3 ps
cells                              76,033        75,067
cell area                          10,267 um2    10,245 um2
SLVT share                         25.3%         25.7%
=================================  ============  ============

Not fixed here: the port-register skew, which sign-off bounds at 5% of the
period.
