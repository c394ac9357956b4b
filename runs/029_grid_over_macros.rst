==================================================
Run 029: grid over the macros without M7 stripes
==================================================

Up to run 027 the grid joined each fakeram's M4 rails to the M8 straps
through M7 stripes over the macros, 677.9 um2 of M7 in run 027's final
database, where the specification (section 10, Power grid) puts the grid
on M8 and M9 and leaves M3 to M7 to the signals. Run 029 replaces the
stripes by via stacks from each rail to the nearest M8 strap of its net,
with pads on M5, M6 and M7 at the stacks only. The core grid, and its M8
straps across every macro and halo, are unchanged.

Where it ran
============

Every attempt rebuilt the grid on a copy of run 028's placed database
(variant ``mcol2``, ``3_place.odb``) in ``build/grid_dev``: the special
wires and pins of VDD and VSS were deleted, the attempt's ``pdn.tcl`` was
sourced, ``pdngen`` ran and the database was written, through ORFS's
``run`` target on two threads. The final form also ran as ORFS's own
``do-2_4_floorplan_pdn`` step on run 028's floorplan with its grid
removed, given ``POST_PDN_TCL=flow/pdn_macro_stacks.tcl`` on the command
line. Each
database went through ``scripts/ir_early.tcl`` (``make ir-early``'s
settings), ``check_power_grid`` on both nets and
``scripts/check_floorplan.tcl`` at the place stage. Nothing was routed.

Attempts
========

The fakerams' rails run horizontally on M4 at 0.384 um, alternating
VSS and VDD, and the core grid's M8 straps run horizontally at 0.27 um,
alternating likewise. Each rail thus lies within 0.27 um of an M8 strap
of its net, and overlaps one in about a third of the cases only. The
attempts are listed below. Drop is the worst at full load with the
specification's macro figures, then with each macro's Liberty power
added; areas are the supply metal over the macros and their halos, pads
and via enclosures included.

=====  ====================================  =========  ==================  ================  =================  ========
No.    Grid over the macros                  Stacks a   M5 / M6 / M7        Drop VDD / VSS    Drop VDD / VSS     Result
                                             rail       (um2)               stated figures    Liberty added
=====  ====================================  =========  ==================  ================  =================  ========
0      run 027's flow: M7 stripes 0.16 um    1 to 5     40.7 / 16.2 /       0.65 / 0.92%      1.27 / 1.64%       stripes
       wide under every M9 strap                        677.9
1      pdngen alone, M4 joined straight to   0 or 1     4.8 / 5.8 / 5.0     1.26 / 1.80%      not run            fails
       M8 (``add_pdn_connect {M4 M8}``)
2      run 027's stripes cut to pads by      1 to 5     40.7 / 16.2 /       0.66 / 0.92%      1.30 / 1.66%       one stack
       ``pdn_macro_stacks.tcl``                         214.8                                                    on 110
                                                                                                                 rails
3      stripes one track wide, a column      2 to 9     27.4 / 32.1 / 85.5  0.59 / 0.88%      not run            V7.M7.EN.1
       every quarter M9 pitch, cut to pads
final  as 3, pads 11 nm past the V7 cuts,    2 to 9     27.2 / 32.0 / 88.9  0.59 / 0.88%      0.76 / 1.41%       passes
       snapped to the M7 tracks
=====  ====================================  =========  ==================  ================  =================  ========

The databases are ``build/grid_dev/tmp/a0.odb`` to ``a3.odb`` (``a3.odb``
written again with the longer pad ends after attempt 3's figures were
taken) and, for the final form, ``a5.odb`` to ``a7.odb``, which hold
the same shapes, written as the scripts were tidied. Attempt 0 is the grid of run 027's flow (commit
3609e25) rebuilt on this placement, and matches its 677.9 um2 of M7.

Attempt 1 leaves the work to pdngen. It treats a rail and a strap that
overlap along their length as one long via area, and gave up on most::

  [WARNING PDN-0110] No via inserted between M4 and M8 at (1.7760, 49.7400) - (18.4000, 49.7760) on VDD
  [WARNING PDN-0195] Removing 7 via(s) between M4 and M8 at (10.0880 um, 55.1460 um) for VDD

88 and 244 of these left 1,578 of the 2,216 rails without a stack and
the rest with one. Neither the drop, still within 2.4%, nor
``check_power_grid``, which found all shapes connected, shows the rails
without stacks, so the floorplan check now counts the stacks of each
rail.

Attempt 2 keeps pdngen's stripes as a carrier for its stacks and cuts
each stripe after pdngen to one pad a stack, from the rail's stack to the
nearest M8 via of the stripe, removing the rest and the unused M8 vias
(2,330). The drop is unchanged, but the pads are still 0.16 um wide and
the 110 rails of the pre-trace macro (8.36 um wide) have one stack each.

Attempt 3 narrows the stripes to 0.032 um and puts a column of alternate
nets every quarter of the M9 pitch, VDD under every M9 strap, so each net
has two columns a pitch. Every rail then has two to nine stacks, and the
drop fell on both nets. The KLayout deck on a window at a bank corner
found 37 markers of V7.M7.EN.1: a pad one cut wide must reach 11 nm past
its V7 cuts at both ends, and pdngen's M8 vias end 2 nm past them. The
pads now reach 11 nm past the outer cuts, and the stripes are snapped to
the M7 tracks, so each pad takes one track. That is the final form.

The final form
==============

``flow/pdn.tcl`` draws the stripes and ``flow/pdn_macro_stacks.tcl``
cuts them after pdngen. On the final database::

  pdn_macro_stacks: 124 M7 stripes (271.2 um2) cut to 10960 pads (88.9 um2), 4771 M8 vias removed
  VDD: 544 feed points, worst   4.1 mV (0.59%), average  1.2 mV, worst at u_sweep_seq/place11367 at (29.3, 52.6)
  VSS: 405 feed points, worst   6.2 mV (0.88%), average  1.7 mV, worst at output943 at (2.0, 99.4)
  pass  supply straps on M1, M2, M8 and M9 only (M1 M2 M8 M9)
  pass  2216 macro supply rails on M4 with at least 2 stacks each (0 short: )

Every pad is 0.032 um wide and 0.15 to 0.47 um long. Each stack has one
cut on V4, V5 and V6 and two on V7. The cuts over the macros stand as
below against the deck's spacing.

=========  =======  ===========  =============  ============
Via layer  Cuts     Least pitch  Least spacing  Deck spacing
=========  =======  ===========  =============  ============
V4         10,960   768 nm       744 nm         33 nm
V5         10,960   768 nm       736 nm         33 nm
V6         10,960   768 nm       736 nm         45 nm
V7         21,920   114 nm       82 nm          45 nm
V8         112,099  114 nm       74 nm          57 nm
=========  =======  ===========  =============  ============

The KLayout deck of the platform ran on five windows of the final
database and of attempt 0, each 10 to 25 um across, at a corner of
synapse bank 0, across the tops of banks 0 and 1, across the pre-trace
macro, at the east edge of post bank 0 and at the row table's west
edge. Each window held the VDD and VSS wires and vias and the macros'
LEF pins, and no cells or signal wires. Away from the windows' edges the
final form breaks the same rules as attempt 0, apart from V4.M5.AUX.2 in
place of V6.M7.AUX.2, both rules that stock blocks break too. The M4
markers lie on the macros' own pins and are alike in both.

Check and cases
===============

``check_floorplan.tcl`` now admits supply straps (shapes over 1 um long)
on M1, M2, M8 and M9 only, over the macros as elsewhere, and needs two
stacks on each macro rail. It fails on attempt 0 (M7 straps, and 110
rails with one stack), on ``tests/cases/floorplan_stray_m7.tcl`` as
before, on ``tests/cases/floorplan_macro_stripe.tcl`` (an M7 stripe over
synapse bank 0) and on ``tests/cases/floorplan_rail_unstacked.tcl`` (the
two stacks of the pre-trace macro's lowest VSS rail removed), each on the
check that the case breaks. These ran outside make, on the final
database.

``signoff run signoff/quendar_spe.toml --early build/grid_dev/tmp/a5.odb``
ended ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained
and sdc passed. The early run judges no grid.

What is left open
=================

* Nothing was routed. Sign-off's grid, ir and drc checks and the router's
  view of the pads come with the next whole run.
* The deck ran on five windows of the grid alone, not on a routed GDS.
* On synapse bank 0, 438 of the 1,313 M6 tracks meet a supply pad, with
  the old grid and the new alike, since the M6 pads stand at the rails in
  both. The link needs 288 tracks, but the specification's statement
  that the grid takes none of them does not hold.
* 109 stacks at the west edge of synapse bank 4 were not placed
  (PDN-0110), where a column meets the first 0.032 um of each rail; those
  rails keep their other stacks.
