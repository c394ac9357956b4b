==========================================
Run 011: first clock tree and global route
==========================================

The first clock tree was built on the placement of the pre-freeze netlist
(84,137 cells, 9,494 flops), with the scan chains stitched after global
placement (13 chains of 678 or 679 flops on ``core_clk``, two of 288 on
``mesh_clk``, one of 79 on ``reg_clk``). The macros' clock pins were taken
off before the tree and hung on the nearest leaf of their gated clock after
it. The constraints were read again once the tree was built, and setup and
hold were repaired at both corners with a 10 ps hold margin.

1. Clock tree
=============

Setup and hold were met after the tree, but hold repair took 3,890 buffers
for 2,007 endpoints, and 2,155 of those endpoints were scan inputs::

  [INFO RSZ-0046] Found 2007 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3890 hold buffers.
  cts: setup slow core_clk       -1.0 ps
  cts: hold  fast core_clk        4.7 ps

A chain stitched by location passes from one leaf net to the next at almost
every flop. A direct QN to SI path has only the clock-to-output delay, so
any skew between two leaves above about 15 ps fails hold there.

The registers on port paths must arrive near their clock's mean. Here the
load port's input registers on the ungated ``core_clk`` tree arrived up to
65 ps after the mean, because the north leaves of that tree sit at the end
of long final wires, and one mesh register hung directly on a third-level
buffer arrived 66 ps early::

  core_clk slow  mean 457.4  port registers off>30 123  off>45 54  worst  +65.4 u_load_port/request_wdata[80]
  mesh_clk slow  mean 344.0  port registers off>30   1  off>45  1  worst  -65.8 u_mesh_link/e2w_first[104]

2. Global route
===============

Global routing ended with no overflow after 12 of the 30 extra iterations.
The overflow of the first pass lay at the synapse banks' pin edges and on M6
over the banks (rows of ``bank_rdata`` nets). Setup read -203 ps at global
route against -1 ps after the tree. Repair brought it to -7.5 ps, but hold
repair then found 1,324 endpoints and had not converged after 48 minutes
(worst -84 ps at ``u_syn_array/data_select_q[7]/SI``), so the run was
stopped.

The table below gives the figures of this run.

==============================  ==========  ============  ======
Figure                          Tree        Global route  Limit
==============================  ==========  ============  ======
setup WNS, slow                 -1.0 ps     -203.1 ps     0
setup TNS                       -1.0 ps     -26.9 ns      0
hold WNS, fast                  +4.7 ps     -84.1 ps      0
hold buffers                    3,890       stopped
overflow                                    0             0
cells                           90,107
cell area                       11,823 um2
==============================  ==========  ============  ======

Runs 012 and 013 take the tree's figures further. The cause of the loss at
global route is found in run 014.
