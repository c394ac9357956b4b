=============
Table of runs
=============

Each run that decided something has a record in this folder. Slack is setup
at the SS corner with 3% uncertainty and 5% derates, with ideal clocks until
a clock tree is built. Hold is at the FF corner. Area is the standard-cell
area without macros.

=====  =============================  ================  ===========  ==========  =========  ========  =====  ===========
Run    Netlist                        Stage reached     WNS (ps)     TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)
=====  =============================  ================  ===========  ==========  =========  ========  =====  ===========
001    first RTL, RULE_TERMS 3        synthesis         not timed    not timed   none       none      none   13,100
002    first RTL                      detailed place    -116.7       not read    none       none      none   13,100
002    RULE_TERMS 2, scan_en bounded  detailed place    +7.9         0           none       none      none   10,543
003    frozen RTL, 643 rows           detailed place    -345.7       not read    none       none      none   9,937
004    frozen RTL, 649 rows           detailed place    +10.2        0           none       none      none   9,915
005    run 002 database, new grid     drop analysis     none         none        none       none      none   none
011    pre-freeze RTL                 global route      -7.5         -0.03       -84.1      0         none   11,823
012    pre-freeze RTL                 clock tree        +1.3         0           +8.0       none      none   11,675
013    pre-freeze RTL                 clock tree        +0.3         0           +9.7       none      none   11,560
014    run 013, no repair             global route      -223.6       -39.3       -110.4     0         none   11,560
015    frozen RTL, run 004 placement  clock tree        +1.0         0           -27.1      none      none   10,267
016    frozen RTL, clean synthesis    clock tree        +0.6         0           +10.0      none      none   10,245
017    run 016 tree                   global route      -101.1       -6.99       -17.6      0         none   10,391
018    run 017, new grid              final             -117.6       -12.74      -21.9      0         0      10,393
019    run 018 final database         sign-off          -117.6       -12.74      -21.9      0         0      10,393
020    frozen RTL, clean checkout     sign-off          -43.4        -1.80       -22.2      0         0      10,437
021    run 016 placement, new tree    global route      -25.5        -0.15       +1.5       0         none   10,358
022    tree balanced at global route  sign-off          -49.8        -0.93       -15.6      0         0      10,442
023    run 022 tree, balance at GRT   final, Vt swaps   +5.1         0           -8.2       0         0      10,457
024    run 023, GRT repair steps      sign-off          +5.8         0           -1.0       0         0      10,461
025    run 022 placement, split tree  global route      -11.8        -0.04       -2.6       0         none   10,442
026    frozen RTL, clean checkout     global route (1)  -446.1       not read    -91.6      0         none   10,255
027    frozen RTL, clean checkout     sign-off          +5.4         0           -7.65      0         0      10,366
028    run 027 netlist, link columns  clock tree        +1.5         not read    +9.9       none      none   10,314
029    run 028 placement, new grid    drop analysis     none         none        none       none      none   none
030    run 027 database               estimates vs RCX  -88.0 (2)    not read    -27.6 (2)  0         none   10,366
031    run 028 placement, fitted RC   Vt swaps          -15.5        -0.08       -3.69      0         0      10,379
032    frozen RTL, clean checkout     sign-off (3)      +5.4         0           -4.47      0         0      10,460
033    frozen RTL, register advance   sign-off (4)      +5.3         0           +1.5       0         0      10,502
034    run 033 routed, clock leaves   sign-off (5)      +5.25        0           +1.46      0         0      10,502
035    frozen RTL, clean checkout     sign-off (6)      +5.25        0           +1.46      0         0      10,502
036    frozen RTL, release 37fea4e    sign-off (7)      +5.25        0           +1.46      0         0      10,502
037    port mends, clean checkout     global route (8)  -48.1        -0.14       +9.5       0         none   10,818
038    run 037 tree, no advance       sign-off (9)      +5.16        0           -0.89      0         1      10,817
039    one-word drain, clock steps    GRT (10)          +0.1         not read    -1.5       0         none   10,866
040    clock cells held, clean clone  sign-off (11)     +5.01        0           +0.49      0         0      10,877
041    port buffers, far-load split   sign-off (12)     +2.30        0           +0.94      0         0      10,898
042    run 041 flow, reset_core 7     sign-off (13)     +2.30        0           +0.94      0         0      10,898
=====  =============================  ================  ===========  ==========  =========  ========  =====  ===========

(1) The stage stopped with a timer crash after its port-register balance;
its figures are from that point, before repair.

(2) Global-route estimates with the fitted layer values on run 027's
netlist, against -54.2 ps and -12.6 ps from its extraction.

(3) SIGNOFF FAIL: a port net shorted in the final Verilog (scan_out[14]),
equivalence and gate-level simulation fail on the mesh link.

(4) A whole run (``make signoff``) whose sign-off had not ended when its
record was written; slack and electrical passed at sign-off, the figures
here are those of its Vt step on the routed database.

(5) SIGNOFF OPEN: every group passed but rebuilt (the views then
committed were run 027's) and record (no runs/signoff.csv yet), both on
their pending rows.

(6) SIGNOFF PASS, with --record (runs/signoff.csv).
On the same database, ``signoff run --release`` ended in SIGNOFF PASS
(``035_release_bars.rst``).

(7) Release 1.0: SIGNOFF PASS with --release from a clean checkout of
the release commit, every recorded figure equal to run 035's.

(8) Stopped in detailed routing: the register advance of the
global-route stage left core_clk's port registers +86.1 ps off the
mean (``037_port_mends_register_advance.rst``).

(9) SIGNOFF FAIL: one router marker, a mesh link hold miss at FF, port
registers and one clock pin slew over their bounds, views and record of
release 1.0 (``038_port_mends_no_advance.rst``).

(10) The third try of the global-route stage, with detailed routing
started; core_clk's port registers +56.4 ps off the mean at the end of
the stage (``039_one_word_drain.rst``).

(11) The tree's cells held in place after the global-route stage's
balance (port registers +35.1 ps off the mean at its end). SIGNOFF FAIL
on the first final database on electrical alone, 43 pins over the slew
limit at FF and one port with no buffer; the routed-database
repair that mends them was still running (``040_clock_cells_held.rst``).

(12) Port buffers and far-load splits at global route, and port nets
named after their ports at the Vt step. SIGNOFF PASS with --record
(runs/signoff.csv) and SIGNOFF PASS with --release: release 1.1
(``041_port_buffers_far_loads.rst``).

(13) Release 1.1's layout made again at commit ac4b130, whose bench
adds ``reset_core`` step 7: every stage gave run 041's result, SIGNOFF
PASS with gatesim 24 of 24 (``042_reset_core_step7.rst``).
