==================================================
Run 004: trial placement of the frozen netlist
==================================================

This run repeated the landing check's flow (``make ci-place``) on the frozen
RTL with the response bypass removed, the core at 649 rows and the reworked
grid. Every check of the flow passed::

  pass  utilization 52.0% at floorplan (52 +/- 1)
  pass  die aspect ratio 1.600 (1.6 +/- 1%)
  pass  u_syn_array/g_bank\[0\].u_syn_bank/u_macro west channel 16.42 um (at least 12)
  pass  check_power_grid VDD
  pass  check_power_grid VSS
  check_floorplan: 0 failure(s)

The worst setup path at detailed placement now ends at the load port's
response register, so ``ld_rsp_data`` leaves from a flop::

  Startpoint: u_sweep_seq/history_valid[0][1]$_SDFF_PP0_
  Endpoint: u_load_port/response_data[1][108]$_DFFE_PP_
                                10.2   slack (MET)

The table below compares the placements of runs 003 and 004. Slack is
setup at the SS corner with ideal clocks, 3% uncertainty and 5% derates
(10% on the macros), read on the database after detailed placement.

=================================  ===========  ===========  ==========
Figure                             Run 003      Run 004      Limit
=================================  ===========  ===========  ==========
die (um)                           281.2x175.8  283.8x177.4  1.6:1
utilization at floorplan           53.0%        52.0%        52 +/- 1
core_clk worst setup slack         -345.7 ps    +10.2 ps     0
mesh_clk worst setup slack         -8.4 ps      +124.2 ps    0
reg_clk worst setup slack          not read     +5,329.5 ps  0
placed cells                       73,351       72,985
SLVT share of placed cells         25.3%        26.2%        32%
=================================  ===========  ===========  ==========

At global placement, before the flow's repair, the same database read
-132.1 ps on ``core_clk`` and -177.0 ps on ``mesh_clk``. Hold was not
timed, since no clock tree is built in this run. The layout picture in the
README comes from this run.

The floorplan check was also run once on a bad input, the settings of
``tests/cases/floorplan_bad_layer.mk`` (signals allowed up to M8), and
failed as it should::

  FAIL MAX_ROUTING_LAYER is M7 (M8)
