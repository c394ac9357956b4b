======================================================================
Run 033: whole run with the register advance and the scan-input margin
======================================================================

``make signoff NUM_CORES=12`` in a fresh clone with an empty ``build/``,
an empty ``HOME`` and ``FLOW_HOME=/opt/orfs/flow``. It carries three
changes over run 032:

* the Vt step keeps slew (``flow/eco_vt.tcl``): a swap to RVT is undone
  if it puts a pin of its net over 304 ps at SS, and drivers of pins
  still over it go to LVT or SLVT while hold keeps its margin;
* the global-route stage gives a register that launches paths under
  20 ps of setup slack, with over 150 ps at its own inputs, a clock
  buffer of its own one tree level up (``flow/advance_registers.tcl``,
  finding C3);
* the flow's SDC asks 20 ps more hold on the scan inputs
  (``scan_in_hold_margin``; the sign-off modes set it to 0), since run
  032's sign-off hold miss, ``scan_in[11]`` to
  ``u_load_port/request_wdata[96]/SI``, read met at the global-route
  stage.

The run started from commit 6359c35. Its global-route stage stopped
with EST-0104 after the new step, which had made its estimates from the
global route alone; commit 43215e5 moved the step after the SDC is read
and makes the estimates from placement first. ``make signoff`` then went
on in the same clone from the global-route stage: the stage keys found
synthesis, floorplan, placement and the tree stage current, so the run
equals one from a clean checkout of 43215e5 up to the stages that follow.

A start from commit 5b47f2e before these changes reproduced run 032's
tree stage to the cell (75,441 cells, setup +1.0 ps, hold +9.5 ps at FF)
and was stopped at the global-route stage.

Stages
======

The stage figures are the flow's own reports (setup and hold at SS and
FF, flow constraints):

=======================  ============  ==========================================
Stage                    Time          Result
=======================  ============  ==========================================
tree stage               22 min 48 s   setup +1.0 ps, hold +17.6 ps (SS) and
                                       +9.5 ps (FF, core_clk); 75,448 cells,
                                       810 clock buffers, 5 hold buffers
                                       (run 032: 2)
global-route stage       48 min 29 s   setup -24.1 ps (core_clk), +23.4 ps
                                       (mesh_clk); hold +21.3 / +31.8 ps (SS),
                                       +1.5 / +8.2 ps (FF); mean arrivals at
                                       SS 509.4 and 429.3 ps; port registers
                                       +55.4 ps (core_clk) and -25.5 ps
                                       (mesh_clk) off the mean; 76,548 cells,
                                       852 clock buffers; 0 overflow
=======================  ============  ==========================================

Against run 032's global-route stage (setup -30.4 ps, hold -10.6 ps at
FF), setup is 6.3 ps better and hold at FF 12.1 ps better. Global
routing used 3.5% of M7 and 35.8% of M6, the fullest layer.

The register advance
--------------------

The step clocked two registers earlier, each from the net two buffer
levels above its leaf (log of the global-route stage)::

  advance: u_sweep_seq/post_read_valid$_SDFF_PP0_ launches at -143.9 ps, captures at +218.2 ps;
           clock 505.7 ps at SS from clknet_leaf_25_sweep_clk, now on clkbuf_advance_1 from clknet_4_1_0_sweep_clk
  advance: u_mesh_reset_sync/rst$_DFF_P_ launches at -80.4 ps, clknet_2_0_0_mesh_clk out of reach
  advance: u_sweep_seq/post_select_half$_DFF_P_ launches at +3.8 ps, captures at +674.6 ps;
           clock 503.5 ps at SS from clknet_leaf_309_sweep_clk, now on clkbuf_advance_2 from clknet_4_0_0_sweep_clk

The slacks are those before the stage's repair. On run 033's tree-stage
database with placement estimates, the same move took the worst path of
``post_read_valid`` from +1.3 to +58.0 ps at SS.

``make setup-classes`` on the stage's database (global route rebuilt
from its guides; report not committed) no longer lists
``post_read_valid`` among the worst 20 core_clk endpoints; at run
027's global-route stage the class it led (``u_sweep_seq`` to
``u_post_unit``, skew) had 52 failing endpoints. The worst 20 now fall
into four classes, all failing at this stage:

==================================================  ========  =========  ==========
Start to end                                        Part      Endpoints  Worst (ps)
==================================================  ========  =========  ==========
``u_regs/post_decay[77]`` and others to the lanes   skew      5          -24.1
``u_sweep_seq/select_bank_s1`` to the post banks    logic     13         -15.2
``g_lane[3].u_lane`` within the lane                logic     1          -1.9
``u_regs/pre_decay[72]`` to ``u_pre_unit``          skew      1          -1.7
==================================================  ========  =========  ==========

The ``u_regs`` registers sit on the ungated core_clk branch and launch
140 to 157 ps after the sweep-gated lane registers that capture them.
Neither they nor ``select_bank_s1`` were under 20 ps when the step
judged the registers, before the stage's repair; the step runs once.

Port registers off the mean
---------------------------

The global-route stage ended with core_clk's port registers up to
+55.4 ps off the mean at SS, against +25.7 ps in run 032 and sign-off's
bound of 45.5 ps. All of the worst are the load port's
``request_wdata`` registers on leaves 25, 27, 28 and 29 of
``core_clk_regs`` (+51.3 to +55.4 ps; listed in a session on the
stage's database). The stage's leaf balance first found those leaves
30 to 34 ps off with no net that brings them nearer, and moved twelve
other leaves of the same tree, several of them onto
``clknet_3_3_0_core_clk_regs``; at the end of its rounds the four stood
41 to 55 ps off. Whether the routed database keeps them over the bound
is read after routing.

Estimates with the clock nets' own layer values (finding C1)
------------------------------------------------------------

``scripts/rc_compare.tcl`` on the stage's database, its global route
rebuilt from the guides, with the functional constraints:

===================================  ============  ==========================
Figure (SS unless named)             Platform      Clock nets with the
                                                   clock-fit values
===================================  ============  ==========================
Setup, core_clk                      -24.1         -3.1
Hold, core_clk                       +21.3         +13.3
Hold at FF, core_clk / mesh_clk      +1.5 / +2.9   +4.2 / +9.0
Mean arrival, core_clk               509.4         466.8
Mean arrival, mesh_clk               429.3         375.1
Port registers, core_clk             +55.4         +54.0
===================================  ============  ==========================

With the platform's values the session read the stage's own figures
(setup -24.1 ps, the same means), so the rebuilt route is the stage's.
The split estimate's means lie within 1.0 and 10.1 ps of run 032's
extracted means (467.8 and 385.2 ps); this run's own extraction is the
comparison still to be made, once it is routed.

A second round after the repair
-------------------------------

A trial of a second round of the step after the stage's first repair
(not committed) ran the global-route stage once more on this run's tree
database, in a scratch build on three threads, and was stopped after
the round. The round found ``select_bank_s1`` (+1.0 ps) with its net two
levels up out of reach (60 um), and clocked ``post_select_fresh``
(+19.2 ps) earlier; worst setup stayed at -24.1 ps, since the
``u_regs`` registers that launch the worst paths are port registers,
which the step leaves to the port-register balance. The ``u_regs``
class needs its fix elsewhere: the lanes it feeds are sweep-gated and
clocked 140 to 157 ps earlier.

Routed database
===============

Detailed routing ended with 0 violations after 1 h 41 min on twelve
threads (run 032: 2 h 6 min), peaking at 36.2 GB. The Vt step's own
report on the extracted database (``5_5_eco_vt.log``; flow constraints,
so hold on the scan inputs reads 20 ps below sign-off's), before and
after its swaps:

=====================================  ===============  ===============  ===============
Figure                                 Global route     Routed, before   Routed, after
=====================================  ===============  ===============  ===============
Setup at SS, core_clk                  -24.1            -34.6            +5.3
Setup at SS, mesh_clk                  +23.4            +66.9            +66.9
Hold at SS, core_clk / mesh_clk        +21.3 / +31.8    +14.8 / +25.3    +14.8 / +25.3
Hold at FF, core_clk / mesh_clk        +1.5 / +8.2      -1.6 / +6.1      +1.5 / +6.1
Mean arrival SS, core_clk / mesh_clk   509.4 / 429.3    465.2 / 369.4    465.2 / 369.4
Port registers, core_clk / mesh_clk    +55.4 / -25.5    +48.5 / -21.0    +48.5 / -21.0
=====================================  ===============  ===============  ===============

The swaps took 92 cells to SLVT and 5 to RVT (SLVT share 25.5%). The
slew guard found 3 drivers over 304 ps and took them to SLVT
(``u_syn_array/place10560``, 320.2 to 286.9 ps; ``place10575`` and
``_2470_``), and no pin was left over it; no swap to RVT was refused.
Setup before the swaps is 13.8 ps better than run 032's (-48.4 ps), and
the routed hold at SS, +14.8 ps, against run 032's -6.9 ps. The
load port's port registers stay past sign-off's 45.5 ps bound on
core_clk (+48.5 ps at SS).

Against this extraction, the split estimate of the global-route
database put the mean arrivals 1.6 ps (core_clk) and 5.7 ps (mesh_clk)
late and the port registers 5.5 ps high, where the platform's values
put the means 44.2 and 59.9 ps late; but its setup, -3.1 ps, read
31.5 ps better than the routed -34.6 ps, against 10.5 ps for the
platform's -24.1, and its hold at FF (+4.2 ps) 5.8 ps better than the
routed -1.6 ps (platform: 3.1 ps).

Sign-off, as far as it had run
==============================

``signoff run`` inside ``make signoff`` was still running when this
record was last written (six groups, among them clocks, drc and rtl,
not yet reported). Groups reported by then:

* pass: structure 6 of 6 and equiv 6 of 6 (the port-net rename holds
  in a whole run), gatesim 24 of 24, electrical 13 of 13 (no slew pin
  over the limit, where run 032 had three), power, ir, grid 7 of 7, lvs,
  crossings, macros, corners, parasitics, placement, size, design,
  bench, coverage, mutants;
* slack: every timing item passes at every corner in both modes; the
  one failing item is the stale pending row for slack, which sign-off
  requires to be removed when nothing fails under it (removed since);
* rebuilt: fails, as expected, on the three Liberty views (run 027's
  against this run's, 4,253 to 4,402 entries differ); the LEF is equal.

The rest of sign-off
--------------------

The machine's session ended while ``make signoff`` was in the ir group,
so drc, routing, antenna, clocks, sdc, constrained, exceptions, rtl,
goals, faults and the project's scripts had not run. On the same
database, from a later commit whose stage keys found every stage of
this run current, ``signoff run --only
lock,clocks,sdc,constrained,exceptions,goals,rtl,frozen`` (three
threads, a separate output folder):

* pass: rtl 6 of 6, exceptions 3 of 3, constrained 19 of 19, sdc 24 of 24;
* clocks 21 of 22: ``port_skew/func/SS/core_clk`` 48.508 ps against
  45.45 ps, at ``u_load_port/request_wdata[62]`` (513.7 ps against a
  mean of 465.2 ps), 26 of 519 port registers over; the flow's Vt
  step had read the same +48.5 ps;
* goals: not judged (its figures come from groups left out of this
  run); lock and frozen: not applicable in that folder.

drc, routing, antenna, levels, faults and the project's scripts were
not run on this database. The clock check's miss is taken up at the Vt
step, where a leaf buffer of the late port registers can take a faster
flavour without any wire changing (run 034).

What is not done
================

The committed Liberty views are still run 027's, so ``rebuilt`` fails
on this run whatever else passes; clocks fails on core_clk's port
registers; drc, routing, antenna, levels, faults and the project's
scripts were not run.
