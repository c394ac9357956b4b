===========================================================
Run 042: release 1.1's layout with reset_core step 7
===========================================================

Run 042 lays out commit ac4b130, which adds step 7 to the bench's
``reset_core`` run (commit 87bad8a) and changes no RTL, constraint or
flow file since release 1.1. It ran ``make layout NUM_CORES=12`` and
``make handoff NUM_CORES=12`` in one clone on an empty build folder,
then ``make signoff NUM_CORES=12`` on that build folder, which found the
layout current and ran the hand-off, the whole ``signoff run`` into
``build/signoff/full`` and the project's scripts.

Purpose
=======

Step 7 puts a trace in each of the 256 pre-trace words and each of the
256 post-trace groups, reads them, resets the core and reads every word
again after the clear. Run 041's sign-off ran the bench on its netlists
before the step existed. This run takes the step through gate-level
simulation on the synthesized and on the final netlist, and through
the rest of sign-off, with the release's layout made again.

Layout
======

Every stage gave run 041's result again. The detailed router ended in
59 min 43 s (3,582 s) with 0 violations. The Vt step read the same
counts as run 041: 52 cells to SLVT, 19 to RVT, two to a faster flavour
for slew, SLVT share 24.9%, 79,532 cells and 10,898.3 um2, 11 clock
buffers swapped and four leaves left over 30 ps. The build folder went
from empty to GDS and views in 2 h 25 min.

Sign-off
========

``signoff run`` (version 1.6d, ``-j 12``) ended in SIGNOFF PASS: 30
groups passed, frozen, antenna, levels and faults not applicable.

==============================  ===============================================
Group or figure                 Result
==============================  ===============================================
bench                           17 of 17 items
gatesim                         24 of 24 items (12 runs on each netlist)
coverage                        3 of 3 items, lines and branches 100%
mutants                         2 of 2 items, 96.7% and 85.0% killed
rebuilt                         4 of 4 items, views equal to ``handoff/``
record                          19 of 19 items, figures equal to
                                ``runs/signoff.csv``
setup slack, func, SS           +2.304 ps
hold slack, func, FF            +0.942 ps
power                           110.698 mW
==============================  ===============================================

The project's scripts on the final database (``make -k
signoff-scripts``) all passed: ``reset-xcheck`` (8 control outputs known
for 600 core cycles after reset), ``check-final`` (0 failures),
``scan-shift`` (16 chains flushed in 1,382 cycles), ``power-loads``
(standard cells 39.020, 8.077 and 4.103 mW at full, partial and idle
load, as in run 041), ``ir-margin`` (1.55% on VDD and 1.99% on VSS at
1.25 times full load, at most 3%), ``vt-share`` (SLVT 24.9% within 32%)
and ``check-mesh-link`` (288 bits of two flops each).
