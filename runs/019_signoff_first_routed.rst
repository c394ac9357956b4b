================================================
Run 019: sign-off run on the first routed database
================================================

Every check of ``signoff run signoff/quendar_spe.toml`` ran on the final
database, GDS and netlist of run 018, in both modes and at every corner,
with the bump feed points of ``signoff/quendar_spe_bumps.toml`` as the
supply sources. To finish within the session the checks ran in six
groups side by side, each with ``--only`` and a folder of its own
(timing, logic, layout, decks, gatesim, project). The pending list of the
time still held rows for checks that had not run before, so each check
that passed on every item reported its one failure as such a row
(``nothing fails under the pending row``); those rows are removed.

=============  ========================================================
Check          Result
=============  ========================================================
lock           pass
design         pass
bench          pass, 12 runs
coverage       pass, 99.4% of lines, 99.2% of branches
mutants        pass, both draws
gatesim        pass: all 12 runs on the synthesized and the final
               netlist from three random starts and from all ones,
               BIST of all twelve macros included
size           pass, 73,538 cells
equiv          pass, proved with scan_en at 0
rtl            pass
structure      pass
crossings      pass, 82 crossings under 4 entries
placement      pass, utilization 53.0%
macros         pass
grid           pass
routing        pass, 0 router violations, 828,956 um of wire
antenna        pass (the kit has no antenna rules)
power          pass, 109.6 mW, of which 75.7 mW macros (Liberty power
               and the stated figures)
ir             pass, 1.45% (10.2 mV)
lvs            pass (macros as black boxes)
drc            pass, no marker beyond a stock block's rules on 105 of
               the die's 522 windows; the GDS holds every wire and cell
               of the database
corners        pass
parasitics     pass
slack          open: setup -117.6 ps at SS, hold -21.9 ps at FF
clocks         open: port-register skew 109.3 ps (core_clk) and
               80.6 ps (mesh_clk) at SS; clock pin slew 377.4 ps at TT
electrical     open: 145 pins over the 320 ps slew limit at SS
sdc            pass
constrained    pass
exceptions     pass, 4 exceptions
goals          pass, 2,065 sweep cycles
record         open: runs/signoff.csv is written only by a passing run
=============  ========================================================

The worst setup path runs from ``u_syn_array/bank_wdata_q[49]`` to the
write data of synapse bank 7 through two HB4 delay cells that the hold
repair put in before routing::

  ^ u_syn_array/bank_wdata_q[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.5839
  ^ hold15199/Y (HB4xp67_ASAP7_75t_R)                              0.8532
  ^ u_syn_array/hold13652/Y (HB4xp67_ASAP7_75t_R)                  1.0944
  ...
  v u_syn_array/g_bank[7].u_syn_bank/u_macro/wd_in[49]              1.4594
                                                           -0.1176   slack (VIOLATED)

Each HB4 cell takes about 250 ps at the slow corner against its share of
the hold fix at the fast one, and the bank's clock pin arrives early on
its leaf. The hold misses lie on the same registers' inputs, from
``u_load_port/request_wdata``. Sign-off counts 520 port registers on
``core_clk``, where the flow's balance step looks only at registers on the
data ports' paths (run 016), so most of the lanes' port registers were
never moved. The clock-slew miss is a lane register that the tree hung on
the level-5 net ``clknet_5_13__leaf_sweep_clk``, which feeds eleven leaf
buffers over 56 um.

The project's scripts ran on the same database: ``make scan-shift``
flushed all 16 chains (1,294 cycles), ``make power-loads`` read 37.44,
8.01 and 4.40 mW of standard-cell power at full, partial and idle load
(21.4% and 11.8%), ``make ir-margin`` VDD 1.48% and VSS 1.82% at 1.25
times full load, ``make vt-share`` 25.6% SLVT, ``make check-final`` no
failure, and ``make reset-xcheck`` passed in the landing check. ``make
handoff`` wrote the LEF abstract and the slow and fast Liberty views
beside the GDS, netlist, SPEF and SDC.
