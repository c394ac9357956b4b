=================================
Run 018: detailed route and final
=================================

The global-route database of run 017, with the new grid, was routed in
detail on 12 threads and taken through fill, the final report and the
GDS merge. The router reached zero violations in its eighth iteration,
after 1 h 52 min (peak 35 GB)::

  [INFO DRT-0199]   Number of violations = 38233.
  [INFO DRT-0199]   Number of violations = 8040.
  [INFO DRT-0199]   Number of violations = 6504.
  [INFO DRT-0199]   Number of violations = 323.
  ...
  [INFO DRT-0199]   Number of violations = 0.

Most of the early violations were end-of-line keep-outs on M2 and
spacing on M6, where the link and the clock trunks cross the bank row.
The first three iterations took 25 minutes each.

With the extracted SPEF read at each corner (``flow/post_final.tcl``),
the final database reads::

  final: setup slow core_clk     -117.6 ps
  final: hold  fast core_clk      -21.9 ps
  final: hold  fast mesh_clk       -8.6 ps
  tns max -12735.9
  tns min -115.7
  final: arrival core_clk slow ... port registers at most  -40.1 ps off the mean
  final: arrival mesh_clk slow ... port registers at most  -80.6 ps off the mean

The timing repair on the routed database (``flow/eco_route.tcl``) was not
part of this run. Its first trial stopped at the incremental global route
(GRT-0116, congestion among the routed wires), and it had timed the
database without parasitics, because ``extract_parasitics`` alone does
not annotate the timer. Both are fixed in the script: the incremental
route allows congestion, and each extraction is written and read back as
a SPEF for both corners. Two later trials still failed in the resizer:
with the incremental global route open it stopped on RSZ-0074 (``Failed
to build tree from global routes``), and with the global route run after
the repair instead, its unbuffer move crashed (signal 11 in
``makeBufferedNetGroute``). ``make layout`` therefore leaves the step out
unless ``ECO=1`` is given.

=================================  ============
Figure                             Run 018
=================================  ============
router violations                  0
wire length                        828,956 um
vias                               970,961
setup WNS, slow                    -117.6 ps
setup TNS                          -12.74 ns
hold WNS, fast                     -21.9 ps
hold TNS                           -0.12 ns
core_clk worst port register       -40.1 ps
mesh_clk worst port register       -80.6 ps
cells                              76,230
cell area                          10,393 um2
SLVT share                         25.6%
=================================  ============
