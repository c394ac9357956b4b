==========================================
Run 012: leaf clusters and port registers
==========================================

Port budgets count from each clock's mean arrival at its registers, and
sign-off holds the registers on port paths to within 5% of the period or
30 ps of that mean. Run 011 had 54 such registers more than 45 ps off, all on
a few late leaves of the ungated ``core_clk`` tree along the north edge.

Two changes were made. Leaf clusters were limited to 15 sinks and 30 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), against the tree
builder's own pick of up to 30 sinks and 50 um, which shortens the final
wires that made those leaves late. After the tree, each port register more
than 25 ps off the mean is moved to a leaf net within 40 um, under the same
clock gate, whose sinks arrive nearer the mean (``post_cts.tcl``). The
first attempt without a limit per leaf piled up to 20 registers on one leaf
and made it late in turn, so a leaf now takes at most four.

The table below compares the register arrivals after the tree (slow
corner, midway between early and late, placement parasitics).

===================================  ============  ============
Figure                               Run 011       Run 012
===================================  ============  ============
core_clk mean arrival                457.4 ps      457.6 ps
core_clk port registers > 30 ps off  123           91
core_clk port registers > 45 ps off  54            0
core_clk worst port register         +65.4 ps      -41.2 ps
mesh_clk port registers > 45 ps off  1             0
mesh_clk worst port register         -65.8 ps      +41.8 ps
port registers moved                               64
clock buffers                        1,986         897
hold buffers                         3,890         3,732
setup WNS, slow                      -1.0 ps       +1.3 ps
hold WNS, fast                       +4.7 ps       +8.0 ps
===================================  ============  ============

Whether sign-off reads the limit as the larger or the smaller of 5% and
30 ps is not settled here. With the smaller, 91 registers of ``core_clk``
and 52 of ``mesh_clk`` still lie between 30 and 45 ps off. These figures
rest on placement parasitics, and run 014 shows that global routing moves
them by tens of ps.
