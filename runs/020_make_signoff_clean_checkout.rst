===================================================
Run 020: make signoff from a clean checkout
===================================================

``make signoff NUM_CORES=12`` ran once in a fresh clone of commit
2725028, with an empty ``build/``: synthesis, floorplan with grid and
scan swap, placement with scan stitching, the clock tree, global and
detailed routing, fill, the final report and GDS, then the whole
``signoff run signoff/quendar_spe.toml -j 12 --out build/signoff/full``
and the project's scripts on the final database. The routed-database
repair was left out (``ECO`` unset). Nothing was done by hand between the
steps. It ran beside run 021 and a landing check, so its stage times
are longer than a run alone.

The flow of commit 2725028 differs from the one that made runs 016 to
018 in that its clock-tree step already had the scan-join fix and its
grid was built at floorplan; the netlist is the same RTL, synthesized
anew. The stage figures below are the flow's own reports (setup at the
slow corner, hold at the fast one); the sign-off figures follow.

=======================  ==========  ==========================================
Stage                    Time        Result
=======================  ==========  ==========================================
synthesis                6 min
floorplan                4 min       grid, scan swap
placement                27 min
clock tree               15 min      setup +0.2 ps, hold at FF +10.0 ps;
                                     75,179 cells
global route and repair  52 min      0 overflow; setup -42.7 ps, TNS -0.62 ns;
                                     hold at FF -41.8 ps
detailed route           2 h 04 min  0 violations in 8 iterations (36,593,
                                     7,377, 6,287, 277, 9, 2, 2, 0); 822,087 um,
                                     965,740 vias; peak 36 GB on 12 threads
fill, final, GDS         12 min      setup -43.4 ps, TNS -1.83 ns; hold at FF
                                     -19.7 ps (core), -12.0 ps (mesh);
                                     76,609 cells, 10,436.7 um2, 53%
=======================  ==========  ==========================================

The whole sign-off run took 23 minutes on 12 jobs and ended::

  SIGNOFF OPEN quendar_spe (not signed off): 24 passed; open: slack, clocks,
  electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============  ========================================================
Check          Result
=============  ========================================================
design         pass
bench          pass, 17 items
coverage       pass, 100% of 1,297 lines and 100% of 512 branches
mutants        pass: 28 of 30 caught (93.3%, 1 proved equivalent, 1 set
               aside), control draw 14 of 20 (70%, at least 70)
gatesim        pass, 24 items: both netlists, BIST of all twelve macros
size           pass, 67,854 cells with buffers and ties aside
equiv          pass, with scan_en at 0
rtl            pass
structure      pass
crossings      pass
placement      pass, utilization 53.1%
macros         pass
grid           pass
routing        pass: 0 violations, 0 opens of 78,547 nets, 822,087 um
power          pass, 109.5 mW at TT on the workload (macros 75.7 mW)
ir             pass: VSS 1.45% (10.2 mV), VDD 1.35% (9.5 mV), limit 2.4%
lvs            pass
drc            pass, 258 rules, 0 wires or cells missing from the GDS
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
goals          pass, 2,065 sweep cycles (at most 2,080)
slack          open: setup -43.4 ps at SS on 122 of 19,040 endpoints
               (-1.80 ns in all), worst ``u_mbist/bist_run`` to bank 7's
               ``addr_in[4]``; one output, ``nc_pre_ready`` from
               ``clear_busy``, -22.7 ps; hold -22.2 ps at FF on 10
               endpoints (-0.15 ns in all), worst lane 1's
               ``lfsr_state[8]`` to ``weight_carry_in_s5``, in both modes
clocks         open: port-register skew at SS 112.8 ps on core_clk (56
               of 525 over 45.5 ps, worst lane 4's ``synapse_s2[10]``)
               and 89.5 ps on mesh_clk (48 of 577 over 50 ps, worst
               ``u_mesh_link/w_out[8]``); clock pin slew 288.3 ps at TT
               (21 of 8,658 pins over 60 ps, worst
               ``u_mesh_link/w_out[19]``)
electrical     open: slew over 320 ps on 70 pins at SS, 10 at TT, 11 at
               FF (worst ``u_post_unit/_19975_/A1``, 477.8 ps at SS);
               one output 23.1 fF against 23.04 fF at FF
record         open: runs/signoff.csv is written only by a passing run
=============  ========================================================

Against run 019 (the first routed database, checked in parts), setup
improved from -117.6 to -43.4 ps and the slew misses at SS from 145 to
70 pins; hold (-22.2 against -21.9 ps) and port-register skew (112.8
against 109.3 ps on core_clk, 89.5 against 80.6 ps on mesh_clk) stayed
as they were. The clock-tree changes of run 021 came after this run.

The project's scripts then ran on the final database, and each passed:

=================  =======================================================
Script             Result
=================  =======================================================
reset-xcheck       pass: 8 control outputs known for 600 core cycles
check-final        0 failures: die 283.824 x 177.390 um, 1.600 to 1,
                   53.1%, every pin on its edge, channels 16.11 to
                   16.54 um, M7 supply stripes only over the macros
                   (677.9 um2)
scan-shift         pass: 16 chains (8,645 scan flops) flushed in 1,294
                   cycles on the final netlist
power-loads        pass: standard cells 37.31 mW at full load, 8.05 mW
                   partial (21.6%), 4.47 mW idle (12.0%), extracted
                   parasitics; with the stated SRAM figures 81.3, 15.0
                   and 5.7 mW (estimates)
ir-margin          pass: at 1.25 times full load VDD 1.69%, VSS 1.82%
vt-share           pass: SLVT 25.8%
=================  =======================================================

``make signoff`` ended with status 0 after 4 h 45 min: the sign-off
command returns success on an open verdict whose misses all stand in
``signoff/pending``.

