=========================================
Run 015: clock tree of the frozen netlist
=========================================

The placement of run 004 (frozen RTL, 8,645 scan flops in 16 chains) was
taken through the clock tree with the flow of runs 012 to 014: leaf
clusters of 15 sinks and 30 um, macro clock pins on their gated tree's
nearest leaf, port registers moved toward the mean (12 moved), chains
ordered by leaf, then setup and hold repair at both corners.

Setup was met, but hold repair stopped short at the fast corner::

  [INFO RSZ-0046] Found 1160 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  cts: setup slow core_clk        1.0 ps
  cts: hold  fast core_clk      -27.1 ps
  tns min -277.8

The failing endpoints are scan inputs where a chain passes from a leaf of
the ungated ``core_clk`` tree (``u_regs``, about 238 ps at the fast corner)
to a leaf of the sweep gate's tree in the lanes (about 330 ps), for example
``u_regs/cmd_rdata[23]`` to ``g_lane[6].u_lane/valid_s3``. Three hold
buffers went in on that path and repair then made no further progress.

The table below gives the tree's figures (register arrivals at the slow
corner, midway between early and late, placement parasitics).

=================================  ============
Figure                             Run 015
=================================  ============
setup WNS, slow                    +1.0 ps
hold WNS, fast                     -27.1 ps
hold TNS                           -277.8 ps
core_clk mean arrival              464.1 ps
core_clk worst port register       +39.7 ps
mesh_clk mean arrival              347.5 ps
mesh_clk worst port register       -60.0 ps
hold buffers                       2,182
clock buffers                      758
cells                              76,033
cell area                          10,267 um2
SLVT share                         25.3%
=================================  ============

Not run: global route of this tree. Run 014 showed that clock wires across
the bank row will move these figures by tens of ps.
