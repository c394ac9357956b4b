=====================================
Run 002: trial floorplan and placement
=====================================

The first placement (``make place``) of the complete RTL read a worst setup
slack of -116.7 ps after detailed placement. Every failing path started at
``scan_en``::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_post_unit/hold_data[0][239]$_DFFE_PP_
                                 -116.71   slack (VIOLATED)

After the swap to scan flops ``scan_en`` reaches the SE pin of about 10,000
flops, and the flow's own constraints, which leave it free so that hold repair
sees the shift paths, timed it against the 909 ps core period. It changes
only while the clocks run at the 10 ns shift period, so the flow's SDC bounds
it by ``set_max_delay 6360`` (the shift period less the 4 ns budget, above the
360 ps input delay). Sign-off's modes hold it at 0 or 1 by case analysis.

With that bound, and with the lane decay split over two cycles in the RTL,
the register paths read as below. Slack is setup at the SS corner with ideal
clocks, 3% uncertainty and 5% derates (10% on the macros).

=====================================  ================  =========  =========
Database                               Stage             core_clk   mesh_clk
=====================================  ================  =========  =========
first RTL                              detailed place    -116.7     -89.4
first RTL, scan_en bounded             detailed place    +7.9       +122.0
RULE_TERMS 2, trimmed lane             global place      +8.0       +95.4
decay split, load port fixed           detailed place    +64.0      not read
=====================================  ================  =========  =========

The +8.0 ps path at global placement ran from the load port's read stage
through logic to ``ld_rsp_data[79]``. The floorplan check and the early
sign-off run (``signoff run --early`` on ``3_place.odb``) passed: lock,
placement (taps), exceptions, constrained and sdc.

The early drop analysis on the same floorplan failed (worst 196 mV on VDD and
167 mV on VSS at 0.7 V, averages 5 and 15 mV). The narrow M8 straps, broken
over the macros, carry almost no current sideways, so the M9 straps away from
the pads are fed poorly. The grid is being reworked.
