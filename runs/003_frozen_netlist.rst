====================================================
Run 003: frozen netlist, die resized, scan stitched
====================================================

The trace units were cut to 16-bit updates and three pending entries, and
the RTL was then frozen for the trial layout. The flow's synthesis counted
73,693 cells (24,369 um2 with the macros, 8,668 flops). The die was sized
for 52% on a core of 643 rows (277.776 x 173.61 um), and the block was
placed with its scan chains stitched after global placement.

The floorplan check failed on utilization, and the timing report showed one
new path far over its budget::

  FAIL  utilization 53.0% at floorplan (52 +/- 1)

  Startpoint: u_sweep_seq/history_valid[0][1]$_SDFF_PP0_
  Endpoint: ld_rsp_data[116] (output port clocked by core_clk)
     ...  u_post_unit/_15618_/Y (AO221x1_ASAP7_75t_SL)   609.3
     ...  ld_rsp_data[116] (out)                          867.4
                            -345.7   slack (VIOLATED)

The scan flops and taps take more area than the sizing allowed, so the core
grew to 649 rows (280.368 x 175.23 um, die 283.824 x 177.39 um, both
1.6:1). The trace units now return load-read data straight from their
held-word select, late in the cycle, and the load port passed it to
``ld_rsp_data`` through a bypass of its response queue. The bypass was
removed, so a response always leaves from a register. The bench passes
with the extra cycle of read latency (17 of 17 items).

The table below gives the figures at detailed placement with ideal clocks
at the SS corner.

=================================  ===========  ===========  ==========
Figure                             Before       After        Limit
=================================  ===========  ===========  ==========
core rows                          643          649
utilization at floorplan           53.0%        see run 004  52 +/- 1
core_clk worst setup slack         -345.7 ps    see run 004  0
mesh_clk worst setup slack         -8.4 ps      see run 004  0
placed cells                       73,351
SLVT share of placed cells         25.3%                     32%
=================================  ===========  ===========  ==========

The -8.4 ps on ``mesh_clk`` runs from the last flop of chain 13 to
``scan_out[13]`` in functional mode, where the port keeps its 360 ps
budget. The chain end lies far from its pin.
