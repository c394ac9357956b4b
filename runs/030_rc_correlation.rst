=====================================================
Run 030: global-route estimates against extraction
=====================================================

Run 027 met setup only after the Vt swaps on the routed database, and its
hold misses on the mesh link were not seen at the global-route stage,
which read the mesh clock's mean arrival 57 ps later than extraction did.
Run 030 compares the two views of run 027's own block, net by net, and
sets the estimates' layer values from that comparison.

Where it ran
============

``make rc-compare`` runs ``scripts/rc_compare.tcl`` three times on a routed
variant, each session with both corners loaded:

* ``grt``: 5_1_grt.odb routed globally afresh, as the flow's global-route
  step does (pin access, then ``global_route`` with the flow's arguments
  and layer adjustments), then ``estimate_parasitics -global_routing``.
  The guides kept in the database cannot serve, since estimates cannot be
  made from guides read back (GRT-0008).
* ``extract``: 5_3_fillcell.odb, the routed database before the Vt swaps,
  extracted with the platform's rules as sign-off extracts it.
* ``routed``: the same database with that SPEF.

Each session reads the functional constraints last, as sign-off does, and
reports worst slack per clock and corner and the registers' clock
arrival (``flow/stage_report.tcl``). ``scripts/rc_compare.py`` then
compares the estimated and the extracted SPEF net by net, and fits the
capacitance and resistance per um of each layer to the extracted nets,
once against the routed wire of the final DEF and once against the
global route's guides. The runs here used run 027's results in place,
two to four threads each.

Reading the SPEF
================

The first routed sessions read the SPEF once, without a corner, and it
then reached only the corner loaded first. Such a session on run 027's
final database, fast corner first, read setup at SS -38.2 ps, where
sign-off reads +5.4 ps; read once for each corner, as the flow's own
scripts read it (``flow/eco_vt.tcl``, ``flow/post_final.tcl``), the same
session read +5.43 ps in either corner order. ``scripts/rc_compare.tcl``
now reads it for each corner, and the extracted figures below come from
that session. Its port-register offsets at SS (32.2 and 35.8 ps) and the
mesh clock's mean arrival (371.2 ps) equal sign-off's. The estimates
are made for each corner by the timer itself.

Per net
=======

Estimates against extraction, summed over the nets that leave their own
gcell (67,782 of 77,510 nets, 99.6% of the extracted capacitance):

=========================  ==============  =============  ==============
Nets                       Platform        Signal fit     Clock fit
=========================  ==============  =============  ==============
Signal capacitance         1.072           1.000          0.896
Signal resistance          1.147           0.979          0.979
Clock capacitance          1.221           1.114          0.980
Clock resistance           1.230           1.052          1.049
=========================  ==============  =============  ==============

Per um of routed wire, extraction gives the values below (fits over
66,935 signal and 847 clock nets; the platform's values beside them):

=====  ============  ===========  ===========  ============  ===========
Layer  C platform    C signal     C clock      R platform    R routed
       (fF/um)       (fF/um)      (fF/um)      (ohm/um)      (ohm/um)
=====  ============  ===========  ===========  ============  ===========
M2     0.1845        0.1500       0.1322       46.23         30.00
M3     0.1540        0.1427       0.1492       36.33         31.55
M4     0.1894        0.1992       0.1505       20.31         17.60
M5     0.1716        0.1639       0.1433       19.30         18.33
M6     0.1761        0.1717       0.1603       11.86          9.97
M7     0.1470        0.1867       none         12.53         11.73
=====  ============  ===========  ===========  ============  ===========

The global route's length per layer differs from the routed one (M2 0.82
of it, M4 1.27), but its total is within 2% for signal nets and 1% for
clock nets. The clock-fit column uses the signal fit on M3 and M7, where
the clock has little wire.

Timing
======

Worst slack and mean register clock arrival on the same netlist, the
estimates from the fresh global route:

==========================  =========  ==============  ===========  ==========
Figure (ps)                 Extracted  Platform        Signal fit   Clock fit
==========================  =========  ==============  ===========  ==========
Setup at SS, core_clk       -54.2      -183.0          -109.9       -88.0
Hold at SS, core_clk        +23.5      -88.6           -24.6        +2.8
Hold at FF, core_clk        -10.7      -99.7           -49.0        -27.2
Hold at FF, mesh_clk        -12.6      -36.3           -39.5        -27.6
Mean arrival SS, core_clk   444.6      495.4           484.2        459.0
Mean arrival SS, mesh_clk   371.2      433.6           427.4        377.3
Mean arrival FF, core_clk   260.0      285.9           277.2        264.5
Mean arrival FF, mesh_clk   226.3      261.9           252.2        222.1
Port registers, core_clk    +32.2      +126.6          +63.4        +54.1
Port registers, mesh_clk    +35.8      +61.3           +62.0        +51.3
==========================  =========  ==============  ===========  ==========

Fix
===

``flow/parasitics.tcl`` now sets the routed resistance of each layer and
the clock-fit capacitance. The mean arrivals then come within 14 ps
(core_clk at SS) and 6 ps (mesh_clk) of extraction, against 51 and 62 ps
with the platform's values. Worst setup reads 34 ps pessimistic and hold
15 to 21 ps pessimistic, and the port registers' offsets 16 to 22 ps
wide, against 129, 112 and 94 ps with the platform's values. What is left
lies in single nets: a fresh global route of a net can differ from its
detailed route by more than a layer value can mend. The stages that
repair on these estimates therefore keep their hold margin, and the
pessimism stays on the safe side for hold.

What was not done
=================

The comparison was made on run 027's database only. The estimates after
the change have not yet been compared with a routed database that the
changed flow made.
