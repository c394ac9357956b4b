=====================================================
Run 028: mesh link flops in columns beside their edges
=====================================================

The plan puts each mesh link direction's first flop in a column beside its
input edge and its second flop in a column beside its output edge. Up to
run 027 the placer spread them over the die. Run 028 tries two ways of
holding them there, each from run 027's own synthesis and floorplan
(commit 3609e25), up to the end of the tree stage's clock-tree report.
Neither is routed.

Where each ran
==============

* Fences: ``flow/mesh_columns.tcl`` in a first form, as a hook after the
  taps, made an exclusive region 3.24 um wide along each edge of the
  core, from its bottom to its top, with a group of the 288 link flops
  that face that edge. ORFS ``do-2_3_floorplan_tapcell`` to ``do-place``
  and ``do-cts`` of variant ``mcol``, three threads.
* Columns after global placement (the flow since this run):
  ``flow/post_global_place.tcl`` moves the link flops, with the cells
  between each flop and its port buffer, to the core's edge, spread evenly
  over the rows that no macro keep-out covers there, in their ports'
  order; then the scan chains are stitched. ORFS ``do-3_3_place_gp`` to
  ``do-place`` of variant ``mcol2`` (twelve threads, as run 027), then
  ``do-cts`` on three threads.
* Both tree stages were stopped in their last step, the balance on the
  stage's own global route, to keep memory free for run 027's detailed
  routing; their figures below are from the stage's report just before
  that step.

Link flop positions
===================

Distance of the flops' origins from the die's west edge, in um, after
detailed placement (the core spans 1.728 to 282.096 um):

==================  =======================  =====================  ======================
Flops               Run 027                  Fences                 Columns after GP
==================  =======================  =====================  ======================
w2e_first (west)    2.2 to 233.8, med 73.4   2.3 to 3.6             1.8 to 3.2
w_out (west)        1.8 to 142.5, med 43.0   2.3 to 3.6             1.8 to 3.2
e2w_first (east)    74.2 to 278.2, med 243.8 278.9 to 279.0        279.3 to 280.6
e_out (east)        75.1 to 278.4, med 255.7 278.9 to 279.0        279.3 to 280.6
==================  =======================  =====================  ======================

Slack after detailed placement
==============================

Setup at SS with placement parasitics and ideal clocks, from the same
script on each database:

==============================  ==========  ==========  ================
Figure                          Run 027     Fences      Columns after GP
==============================  ==========  ==========  ================
Worst setup                     +12.1 ps    -96.2 ps    +11.3 ps
TNS                             0           -2.94 ns    0
Link input to first flop        +177.2 ps   +312.4 ps   +302.6 ps
First flop to second flop       +538.3 ps   +408.8 ps   +455.9 ps
Second flop to link output      +147.6 ps   +188.2 ps   +182.3 ps
==============================  ==========  ==========  ================

The fences changed the global placement of the whole block: its worst
paths were the post-trace unit's writes into post bank 1, 96 ps short,
far from either edge. Moving the flops after global placement left every
other cell where run 027's global placement put it (80,491 cells at the
same place; the 1,360 moved are the link flops, their reset gates,
inverters and the buffers between them and their port buffers).

End of the tree stage
=====================

==========================================  =============  =============  ================
Figure                                      Run 027        Fences         Columns after GP
==========================================  =============  =============  ================
Setup, core_clk, SS                         +0.9 ps        0.0 ps         +1.5 ps
Setup, mesh_clk, SS                         +26.5 ps       +20.6 ps       +36.9 ps
Hold, core_clk, FF                          +10.0 ps       +9.5 ps        +9.9 ps
Port registers, core_clk, SS                -30.4 ps       -38.8 ps       -29.5 ps
Port registers, mesh_clk, SS                -24.3 ps       -20.9 ps       -16.2 ps
Cells                                       74,796         79,616         75,395
Standard-cell area                          10,223.7 um2   10,777.8 um2   10,313.5 um2
Clock buffers                               832            857            805
==========================================  =============  =============  ================

The columns cost 599 cells and 89.8 um2, mostly repeaters on the 288 wires
that now cross the die between the stages. The flow keeps the columns
after global placement; ``check_floorplan.tcl`` holds every link flop
within 5.4 um of its edge of the core from the placement on, and fails on
run 027's placement (463 of 576 outside) and on a copy with one flop
moved to the middle of the core (``make check-mesh-stray``).

The tree stage with the columns ran again whole on twelve threads, its
last step included: its report before that step repeated the figures
above, and after it (the balance on the stage's own global route) the
core clock's port registers stood +77.5 ps off the mean at SS and the
mesh clock's -20.3 ps, with 75,403 cells. Run 027 stood at +53.8 and
+24.5 ps at the same point, and its global-route stage's own balance
then brought the core clock's to +31.6 ps. The global-route stage of the
columns was started after that and had not ended when this record was
written; it is not counted here.
