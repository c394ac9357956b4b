=============================
Quendar-SPE integration notes
=============================

The chip carries 128 copies of ``quendar_spe``, one beside each neuron
array. Every copy is the same hard block: a rectangle of 283.824 x
177.390 um with its signal pins on all four edges, its supply on M9
straps under the chip's bump array, and one Liberty timing view per
corner. These notes give what the top level needs to place, connect,
time, power and test the block. What the block does at its ports is
specified in the Quendar-SPE interface specification, and its design in
the Quendar-SPE design specification.

The figures come from the final database of run 027 (``make signoff``
from a clean checkout of commit 3609e25), which is not signed off
(section 8). The flow of this repository differs from run 027's in two
places that change the layout: the mesh link flops now stand in columns
beside their edges (section 5), and the grid over the macros may change
(section 6). Pins, clocks, budgets and the bump array stay as described.


1 Hand-off views
================

1.1 Files
---------

``make handoff`` writes the views below into ``build/handoff/`` from the
final database of the flow (``HANDOFF_RESULTS``, by default
``build/pd/results/asap7/quendar_spe/base``). The LEF abstract and the
three Liberty views are also committed under ``handoff/``.

=============================  ============================================  =============
File                           Content                                       Committed
=============================  ============================================  =============
``quendar_spe.gds``            layout, the fakeram macros as empty cells     no
``quendar_spe.v``              netlist without fill, decap and tap cells     no
``quendar_spe_physical.v``     netlist with every cell, supplies connected   no
``quendar_spe.spef``           extracted parasitics, one set for all         no
                               corners
``quendar_spe.lef``            abstract                                      ``handoff/``
``quendar_spe_SS.lib``         timing view, SS 0.63 V 100 C                  ``handoff/``
``quendar_spe_TT.lib``         timing view, TT 0.70 V 25 C                   ``handoff/``
``quendar_spe_FF.lib``         timing view, FF 0.77 V 0 C                    ``handoff/``
``constraints/*.sdc``          the ``func`` and ``shift`` constraints and    no
                               the common file they source
``SHA256SUMS``                 checksums of the files above                  no
=============================  ============================================  =============

The folder ``work/`` beside them holds the constraints that the timing
views are written from (``quendar_spe_views.sdc``, section 1.3) and the
views before their header is added. The kit ships no layout for the
fakeram macros, so the GDS holds each as
an empty cell that the top level must fill with its own macro layout. The
netlist without physical cells equals the flow's ``6_final.v`` (run 027:
identical files). The checksums of a release are listed in the release
notes.

The common constraint file sources ``/opt/signoff/sdc.tcl``, which gives
``at_mean_arrival`` (section 4.1). A timer without that file can set
``plain_budgets`` to 1 before reading the SDC, and every budget then
counts from the clock edge at the pin instead.

1.2 Corners and parasitics
--------------------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session that reads only the libraries of its own corner, so no view takes
another corner's delays. The corners are below.

======  ================================  ==================  =====================
Corner  Standard-cell libraries           Macro libraries     Parasitics
======  ================================  ==================  =====================
SS      platform ``WC_NLDM_LIB_FILES``    fakeram, typical    ``quendar_spe.spef``
TT      platform ``TC_NLDM_LIB_FILES``    fakeram, typical    ``quendar_spe.spef``
FF      platform ``BC_NLDM_LIB_FILES``    fakeram, typical    ``quendar_spe.spef``
======  ================================  ==================  =====================

The flow extracts one SPEF with OpenRCX and the platform's
``rcx_patterns.rules``, which holds one RC model, and every corner reads
it. The sign-off extraction of run 027 is the same file: apart from its
header, its 156 MB of nets, resistances and capacitances equal the flow's
``6_final.spef`` line for line. The fakeram macros have typical Liberty
views only. No port path of the block passes through a macro (in run
027's views every arc starts or ends at a flop), so the views do not rest
on them, while the power figures of section 6.4 do.

1.3 How the timing views are written
------------------------------------

The views are written from the ``func`` constraints with two changes.
The ``BUFx2_ASAP7_75t_R`` driving cell is dropped, because the model
would count it into every arc (about 25 ps on a clock pin), and the top
level has drivers of its own. The budgets count from the clock edge,
because the model replaces every input delay. ``scan_en`` is held at 0,
so the views describe the functional mode. ``scan_in`` keeps its arcs to
the first flop of each chain, whose scan input is timed in both modes.

Each view holds, for every input, a setup and a hold time against the
clock pin of its domain, and, for every output, a delay from the clock pin
that is a table over the load. The clock tree inside the block is part
of these arcs, and each clock pin carries its earliest and latest
insertion delay (section 3.1). ``write_timing_model`` leaves three things
out, which the top level must account for:

* Clock uncertainty. The top sets its own on the same clocks.
* The 5% derates of the constraints. The views are written with nominal
  cell and wire delays. A derate that the top level sets reaches the
  output arcs, which are cell delays, but not the setup and hold times of
  the inputs, which are constraints.
* The fastest path to each output. An output has one arc, that of its
  slowest path, so the view overstates the earliest change of every
  output.

The view also gives the wire from each output buffer to its pin as a
capacitance on the pin, without its resistance.

1.4 Views against the block
---------------------------

``make handoff-ports``, run after ``make handoff`` (about 12 minutes a
corner on two threads), times every port of the block from the same
database, libraries and SPEF, once as signed off (derates and clock
uncertainty included) and once with nominal delays and no clock
uncertainty, and sets both against the arcs of the views. Outputs are
read at 4 fF plus the view's own pin capacitance. The figures of run 027
for one input and one output of each clock are below, in ps: setup and
hold against the clock pin, and the latest and earliest delay from it.
The inputs end at ``u_load_port/request_wdata[5]``,
``u_mesh_link/w2e_first[143]`` and ``u_reg_port/hold_wdata[3]``. The
outputs start at the ``nc_sweep_busy`` flop, ``u_mesh_link/e_out[5]`` and
``u_reg_port/reg_rdata[5]``, and ``ld_rsp_data[7]`` at
``u_load_port/response_read_ptr`` (latest) and
``u_load_port/response_data[0][7]`` (earliest).

==================  ========  =========  ==========  =======  =========  ==========  =======
Port                Figure    SS signed  SS nominal  SS view  FF signed  FF nominal  FF view
==================  ========  =========  ==========  =======  =========  ==========  =======
``ld_req_data[5]``  setup     -96.5      -152.3      -152.3   -93.0      -136.8      -136.8
``ld_req_data[5]``  hold      252.7      218.0       218.0    188.5      164.4       164.4
``nc_sweep_busy``   latest    640.7      610.1       609.3    372.7      354.9       354.3
``nc_sweep_busy``   earliest  556.2      585.5       603.7    327.5      344.7       353.5
``ld_rsp_data[7]``  latest    890.8      848.4       845.8    562.5      535.7       532.1
``ld_rsp_data[7]``  earliest  515.2      542.3       819.5    310.6      327.0       519.8
``mesh_w_in[143]``  setup     -129.5     -179.1      -179.1   -103.3     -146.0      -146.0
``mesh_w_in[143]``  hold      250.5      222.5       222.5    193.6      172.6       172.6
``mesh_e_out[5]``   latest    478.6      455.8       455.5    297.6      283.4       283.1
``mesh_e_out[5]``   earliest  417.0      439.0       452.0    261.1      274.9       282.4
``reg_wdata[3]``    setup     300.7      -7.0        -7.0     295.6      -9.3        -9.3
``reg_wdata[3]``    hold      64.1       48.6        48.6     49.0       36.3        36.3
``reg_rdata[5]``    latest    251.4      239.4       238.1    143.8      137.0       136.0
``reg_rdata[5]``    earliest  212.5      223.7       234.1    124.2      130.8       135.5
==================  ========  =========  ==========  =======  =========  ==========  =======

The largest differences over all 529 inputs and 472 outputs are below,
in ps. The view columns give the view less the nominal timing of the
block, and the signed columns give the signed-off timing less the
nominal one, that is the clock uncertainty and the derates on the inputs
and the derates alone on the outputs.

========  ========  =======  =========  =======  =========
Figure    Clock     SS view  SS signed  FF view  FF signed
========  ========  =======  =========  =======  =========
setup     core_clk  +0.0     +66.4      +0.0     +49.8
setup     mesh_clk  +0.0     +57.8      -0.0     +49.7
setup     reg_clk   +0.0     +317.6     -0.0     +310.6
hold      core_clk  -0.0     +40.4      +0.0     +27.4
hold      mesh_clk  +0.0     +36.2      -0.0     +26.9
hold      reg_clk   -0.0     +20.6      +0.0     +15.4
latest    core_clk  -19.4    +43.6      -19.9    +27.0
latest    mesh_clk  -11.7    +33.4      -12.2    +21.6
latest    reg_clk   -5.6     +16.5      -6.1     +9.5
earliest  core_clk  +288.8   -36.2      +208.5   -23.7
earliest  mesh_clk  +20.0    -32.1      +11.2    -20.8
earliest  reg_clk   +42.6    -15.6      +34.7    -8.4
========  ========  =======  =========  =======  =========

The setup and hold times of the views equal the nominal timing of the
block to 0.002 ps on every input at both corners. The latest output
delays of the views lie up to 6.0 ps below it on the functional outputs
and up to 19.9 ps below it on the scan outputs, whose pin wires carry 14
to 44 fF, because the view leaves out the resistance of that wire. The earliest output delays of the views are
those of the slowest path, up to 288.8 ps late on ``ld_rsp_data`` and up
to 20.0 ps (SS) and 11.2 ps (FF) late on the mesh link.

To time a boundary path as the block was signed off, the top level sets
the block's clock uncertainty on its clocks and adds the derate part of
the inputs' setup and hold times, which is at most 39.1 and 32.4 ps on
``core_clk``, 27.8 and 28.2 ps on ``mesh_clk`` and 17.6 and 12.6 ps on
``reg_clk`` at SS, and 7.4 to 22.5 ps at FF. The earliest change of an
output is taken from section 4.3, not from the view. A flat timing run
from the netlist and the SPEF needs neither correction.

1.5 Reproducibility
-------------------

The views depend only on the database, the libraries, the SPEF and the
constraints. The LEF and Liberty files carry no date, path or database
name, and each view's header names only its generator. Two runs of
``make handoff`` on run 027's database, into two different folders,
wrote byte-identical files: every checksum of the two ``SHA256SUMS``
files is equal.


2 Outline and pins
==================

2.1 Outline and layers
----------------------

The die is 283.824 x 177.390 um (50,347.5 um2), with the core inset by
1.728 um on the west and east edges and by 1.080 um on the south and north
edges. Signals are routed on M2 to M7 and clocks on M4 and above. The
supply grid uses the M1 and M2 rails, M8 and M9, and M7 stripes over the
macros (section 6). The abstract blocks M1 to M9 over the whole outline,
so the top level routes nothing over the block. Signals connect only at
the pins on the edges, and the supply only through the bumps to the M9
straps.

2.2 Pins
--------

Every signal pin is a rectangle 0.24 um deep, 0.024 um wide on M5 (north
and south edges) and 0.032 um wide on M6 (west and east edges), on the die
edge. Positions are pin centres, from the die origin. The north edge,
M5 at y = 177.39 um, holds the neuron-core and load ports at a pitch of
0.864 to 0.912 um.

=========  =========  ==============================================================
From x     To x       Pins, west to east
=========  =========  ==============================================================
4.476      116.364    ``ld_req_data[0]``, ``ld_rsp_data[0]``, ``ld_req_data[1]``, ...
                      to ``ld_rsp_data[63]``
117.228    124.284    ``nc_pre_axon[0..8]``
125.196    127.836    ``nc_pre_ready``, ``nc_pre_valid``, ``nc_rwd_ready``,
                      ``nc_rwd_valid``
128.700    134.892    ``nc_rwd_value[0..7]``
135.756    137.532    ``nc_epoch_ready``, ``nc_epoch_valid``, ``nc_sweep_busy``
138.396               ``core_clk``
139.260               ``core_rst_n``
140.172    148.956    ``nc_post_neuron[0..10]``
149.868    153.372    ``nc_post_ready``, ``nc_post_valid``, ``ld_req_valid``,
                      ``ld_req_ready``, ``ld_req_write``
154.284    164.844    ``ld_req_addr[0..12]``
165.708    166.620    ``ld_rsp_valid``, ``ld_rsp_ready``
167.484    279.372    ``ld_req_data[64]``, ``ld_rsp_data[64]``, ... to
                      ``ld_rsp_data[127]``
=========  =========  ==============================================================

The west edge, M6 at x = 0, holds the link's west side at a pitch of
0.576 to 0.640 um.

=========  =========  ==============================================================
From y     To y       Pins, south to north
=========  =========  ==============================================================
4.304      87.824     ``mesh_w_in[0]``, ``mesh_w_out[0]``, ``mesh_w_in[1]``, ... to
                      ``mesh_w_out[71]``
88.400                ``mesh_clk``
88.976                ``mesh_rst_n``
89.616     173.136    ``mesh_w_in[72]``, ``mesh_w_out[72]``, ... to ``mesh_w_out[143]``
=========  =========  ==============================================================

The east edge, M6 at x = 283.824 um, holds the link's east side in the
same slots. ``mesh_e_out[k]`` lies at the height of ``mesh_w_in[k]`` and
``mesh_e_in[k]`` at that of ``mesh_w_out[k]``, and the two slots of
``mesh_clk`` and ``mesh_rst_n`` stay empty, so copies placed side by side
meet pin to pin.

=========  =========  ==============================================================
From y     To y       Pins, south to north
=========  =========  ==============================================================
4.304      87.824     ``mesh_e_out[0]``, ``mesh_e_in[0]``, ``mesh_e_out[1]``, ... to
                      ``mesh_e_in[71]``
89.616     173.136    ``mesh_e_out[72]``, ``mesh_e_in[72]``, ... to ``mesh_e_in[143]``
=========  =========  ==============================================================

The south edge, M5 at y = 0, holds the register port and scan at a pitch
of 2.400 to 2.448 um.

=========  =========  ==============================================================
From x     To x       Pins, west to east
=========  =========  ==============================================================
5.244      31.836     ``reg_addr[0..11]``
34.236     43.932     ``reg_req``, ``reg_we``, ``reg_clk`` (39.084), ``reg_rst_n``,
                      ``reg_ack``
46.332     198.780    ``reg_wdata[0]``, ``reg_rdata[0]``, ... to ``reg_rdata[31]``
201.180               ``scan_en``
203.628    278.604    ``scan_in[0]``, ``scan_out[0]``, ... to ``scan_out[15]``
=========  =========  ==============================================================

The order is set by ``flow/floorplan.tcl`` and the positions above were
read from the abstract of run 027. The capacitance of each input pin is
given in the views. In the SS view of run 027 it lies between 0.6 and
14.3 fF, and is above 10 fF on some bits of ``reg_addr``, ``nc_pre_axon``
and ``scan_in`` and on ``reg_req`` and ``nc_epoch_valid``.


3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and each enters on its own
pin. Their periods and the insertion delays from the pin to the registers
are below, in ps for the insertion delays, which are those of the views
of run 027: the earliest and the latest rising arrival at the block's
registers, with nominal delays and no driver on the pin.

============  ====  =====  =========  ============  ============  ============  ============
Clock         Edge  Pin    Period     Shift period  SS insertion  TT insertion  FF insertion
                    (fF)
============  ====  =====  =========  ============  ============  ============  ============
``core_clk``  N     17.3   909 ps     10 ns         335 to 473    253 to 372    207 to 315
``mesh_clk``  W     25.0   1.0 ns     10 ns         255 to 328    206 to 263    177 to 227
``reg_clk``   S     9.4    10 ns      10 ns         89 to 103     70 to 81      58 to 67
============  ====  =====  =========  ============  ============  ============  ============

The core tree carries the clock pins of all twelve macros and the five
clock gates near its root (sweep, post unit, pre unit, load datapath
and BIST). The mesh tree is not gated. The clock gates are
forced open while the core domain is in reset and while ``scan_en`` is 1.

3.2 Resets
----------

Each domain has an active-low reset pin, asynchronous at the pin and
synchronized by two flops and a third that holds the domain's reset bit.
The top level must meet the rules below for each of them.

==============  =====================================================================
Reset           Rule
==============  =====================================================================
``core_rst_n``  Low for at least three ``core_clk`` cycles with the clock running.
                The clear that follows lasts 282 cycles from the fall of the reset
                bit (allow 256 to 304), and every core port stays not ready until
                it ends. The load requester must share this reset.
``mesh_rst_n``  Low for at least three ``mesh_clk`` cycles with the clock running.
                Both link outputs are 0 during the reset and for two cycles after.
``reg_rst_n``   Low for at least three ``reg_clk`` cycles with the clock running.
                ``reg_clk`` must stay much slower than ``core_clk``, so that three
                register cycles last well over the two core cycles of the request
                synchronizer.
==============  =====================================================================

The reset bit follows the pin on the third or fourth rising edge of the
clock after the pin changes. Each reset pin is also timed like an input
of its domain, with the budget of its interface and a hold check, because
its first flop is a synchronizer in that domain.


4 Port timing
=============

4.1 Budgets
-----------

The block has no combinational path from an input to an output. Every
input ends at a flop and every output starts at one, and the block keeps
the part of the period that its neighbour's external delay leaves. An
input budget is the latest arrival of the data after the clock edge, and
an output budget is the time that the neighbour needs before the next
edge. The minimum delays are 0: an input may change from the edge on,
and the block holds each output until the edge. The budgets are below.

=========================================  =========  ======  ==========  ===========  =========
Ports                                      Clock      Period  Budget, in  Setup        Hold
                                                              and out     uncertainty  uncertainty
=========================================  =========  ======  ==========  ===========  =========
``nc_*``, ``ld_*``, ``core_rst_n``         core_clk   909 ps  360 ps      27.3 ps      8 ps
``mesh_*``, ``mesh_rst_n``                 mesh_clk   1.0 ns  500 ps      30 ps        8 ps
``reg_*``, ``reg_rst_n``                   reg_clk    10 ns   4.0 ns      300 ps       8 ps
``scan_in[0..12]``, ``scan_out[0..12]``    core_clk   909 ps  360 ps      27.3 ps      8 ps
``scan_in[13..14]``, ``scan_out[13..14]``  mesh_clk   1.0 ns  360 ps      30 ps        8 ps
``scan_in[15]``, ``scan_out[15]``          reg_clk    10 ns   360 ps      300 ps       8 ps
``scan_en``                                all three          360 ps      per clock    8 ps
every port in ``shift``                    all three  10 ns   4.0 ns      300 ps       8 ps
=========================================  =========  ======  ==========  ===========  =========

Every budget counts from the mean arrival of its clock at the block's
registers (``at_mean_arrival`` in the common SDC), not from the edge at
the clock pin. The means of run 027 at sign-off, with a
``BUFx2_ASAP7_75t_R`` on each clock pin, are below.

============  =========  =========  =========
Clock         SS         TT         FF
============  =========  =========  =========
``core_clk``  444.6 ps   325.4 ps   260.0 ps
``mesh_clk``  371.2 ps   276.6 ps   226.3 ps
``reg_clk``   142.2 ps   101.2 ps   78.9 ps
============  =========  =========  =========

Sign-off times every port register against a budget counted from the
mean, and requires each port register's clock to arrive within 5% of the
period of the mean (run 027: at most 32.2 ps off on ``core_clk`` and
35.8 ps on ``mesh_clk``, both at SS). A neighbour that meets the budgets against the
mean arrival therefore meets them at every register. The views of
section 1 count from the clock pin instead.

4.2 Setup and hold at the inputs
--------------------------------

The worst setup and hold times of each group of inputs against its clock
pin, as signed off (derates and clock uncertainty included), are below in
ps for run 027. A negative setup time allows the data after the edge at
the pin.

======================  ========  ========  ========  =======  =======
Inputs                  Clock     Setup SS  Setup FF  Hold SS  Hold FF
======================  ========  ========  ========  =======  =======
``core_rst_n``          core_clk  -50.2     -79.2     212.2    181.8
``ld_req_addr``         core_clk  30.6      -39.5     271.7    205.8
``ld_req_data``         core_clk  6.5       -56.2     279.6    212.1
``ld_req_valid``        core_clk  100.1     56.1      309.8    206.7
``ld_req_write``        core_clk  -91.8     -99.2     245.9    198.8
``ld_rsp_ready``        core_clk  -46.0     -54.6     289.9    200.6
``nc_epoch_valid``      core_clk  90.5      61.0      232.0    152.6
``nc_post_neuron``      core_clk  -34.5     -70.9     228.5    181.2
``nc_post_valid``       core_clk  42.5      -23.6     280.6    207.0
``nc_pre_axon``         core_clk  -154.7    -95.6     310.0    203.1
``nc_pre_valid``        core_clk  128.1     50.3      173.7    122.8
``nc_rwd_valid``        core_clk  -1.1      -8.6      264.0    176.1
``nc_rwd_value``        core_clk  -54.4     -52.1     312.3    212.2
``scan_in[0..12]``      core_clk  -68.4     -57.9     301.4    201.6
``mesh_e_in``           mesh_clk  38.4      43.7      259.0    177.4
``mesh_rst_n``          mesh_clk  -17.9     -57.7     177.9    155.5
``mesh_w_in``           mesh_clk  29.8      10.5      256.8    193.6
``scan_in[13..14]``     mesh_clk  -32.0     -9.9      161.6    151.5
``reg_addr``            reg_clk   379.2     344.5     50.0     38.1
``reg_req``             reg_clk   516.6     418.5     28.6     29.8
``reg_rst_n``           reg_clk   334.5     300.4     28.0     36.3
``reg_wdata``           reg_clk   414.6     339.9     68.1     52.1
``reg_we``              reg_clk   332.1     309.8     42.8     38.1
``scan_in[15]``         reg_clk   297.6     300.8     56.9     40.7
======================  ========  ========  ========  =======  =======

4.3 Delays to the outputs
-------------------------

The earliest and latest delay from the clock pin to each group of outputs
at 4 fF, as signed off (derated, without uncertainty), are below in ps for
run 027. The earliest figures are the ones to use for hold at the
receiving side.

======================  ========  ===========  =========  ===========  =========
Outputs                 Clock     SS earliest  SS latest  FF earliest  FF latest
======================  ========  ===========  =========  ===========  =========
``ld_req_ready``        core_clk  591.3        875.5      343.7        541.0
``ld_rsp_data``         core_clk  493.8        914.6      293.9        567.6
``ld_rsp_valid``        core_clk  611.5        794.1      356.6        489.9
``nc_epoch_ready``      core_clk  547.3        798.3      332.2        502.5
``nc_post_ready``       core_clk  530.9        833.7      332.8        493.6
``nc_pre_ready``        core_clk  577.2        874.9      345.2        542.8
``nc_rwd_ready``        core_clk  609.4        727.2      376.4        470.2
``nc_sweep_busy``       core_clk  556.2        640.7      327.5        372.7
``scan_out[0..12]``     core_clk  542.1        790.6      342.2        511.5
``mesh_e_out``          mesh_clk  348.0        670.0      224.7        422.3
``mesh_w_out``          mesh_clk  362.5        598.9      231.3        365.1
``scan_out[13..14]``    mesh_clk  529.6        700.9      348.6        452.6
``reg_ack``             reg_clk   265.5        341.3      146.1        199.5
``reg_rdata``           reg_clk   199.3        347.0      115.0        183.8
``scan_out[15]``        reg_clk   248.4        287.2      154.2        176.4
======================  ========  ===========  =========  ===========  =========


5 Mesh link
===========

5.1 Structure
-------------

The mesh router's east-west link crosses the block in two 144-bit
pipelines that the block never interprets. Each bit passes exactly two
flops on ``mesh_clk`` in each direction, listed below, so the link
through the block is exactly two mesh cycles long.

=============  =====================================  ======================================
Direction      First flop                             Second flop, drives the output
=============  =====================================  ======================================
west to east   ``u_mesh_link/w2e_first[k]``, from     ``u_mesh_link/e_out[k]``, to
               ``mesh_w_in[k]``                       ``mesh_e_out[k]``
east to west   ``u_mesh_link/e2w_first[k]``, from     ``u_mesh_link/w_out[k]``, to
               ``mesh_e_in[k]``                       ``mesh_w_out[k]``
=============  =====================================  ======================================

A word sampled from ``mesh_w_in`` at a rising edge of ``mesh_clk`` is
held by the first flop, moves to the second at the next edge, and is
captured by the east neighbour at the edge after that. Each input passes
its port buffer and the AND gate of the synchronous reset before its
first flop, and each output leaves its second flop through an inverter
and the output buffer.

The flow places each direction's first flops in a column beside its
input edge and its second flops in a column beside its output edge
(``flow/mesh_columns.tcl``, held within 5.4 um of the edge by the
floorplan check), so only the middle stage crosses the die, on M6 over
the synapse banks. Run 027 predates these columns: its link flops were
spread over the die (run 028's record), and no database with the columns
has been routed yet, so the link figures of section 4 will change.

5.2 Reset
---------

A ``mesh_rst_n`` pulse clears both stages of both pipelines to zero, so
``mesh_e_out`` and ``mesh_w_out`` carry all-zero words during the reset
and for two more cycles. A word sampled at the first edge after the
reset ends appears two edges later, as in normal operation. The mesh
reset touches nothing else, and the core and register domains run on
through it.

5.3 What the neighbours time
----------------------------

The neighbour that drives ``mesh_w_in`` or ``mesh_e_in`` must deliver
each bit within 500 ps after the mean arrival of ``mesh_clk`` at this
block's registers and hold it until that mean arrival, and it captures
``mesh_w_out`` or ``mesh_e_out`` with the other 500 ps of the period.
Between two copies side by side the link is timed by the figures of
section 4, which the table below combines for run 027, in ps against each
copy's ``mesh_clk`` pin and as signed off, worst over the 144 bits of
each side. The setup margin is the 1,000 ps period less the sender's
latest output and the receiver's setup time, and the hold margin is the
sender's earliest output less the receiver's hold time. Each margin is
left for the wire between the copies and the skew between their clock
pins.

============  ======  =============  ======  ============  ===============  ======  ===========
Direction     Corner  Latest output  Setup   Setup margin  Earliest output  Hold    Hold margin
============  ======  =============  ======  ============  ===============  ======  ===========
west to east  SS      670.0          29.8    300.2         348.0            256.8   91.1
west to east  FF      422.3          10.5    567.2         224.7            193.6   31.0
east to west  SS      598.9          38.4    362.7         362.5            259.0   103.6
east to west  FF      365.1          43.7    591.2         231.3            177.4   54.0
============  ======  =============  ======  ============  ===============  ======  ===========

Note that hold on the link inputs is open in run 027 (section 8): at FF
``mesh_w_in[143]`` and ``mesh_w_in[141]`` miss the 0 ps minimum budget
against the mean arrival by 7.65 and 7.18 ps, so a neighbour that changes
its output exactly at the block's mean arrival would break hold there.
Another copy as the neighbour, whose outputs change no earlier than
224.7 ps after its clock pin at FF, does not, as the table shows.


6 Power
=======

6.1 Bumps
---------

The chip's bump array lies over the block. VDD pads of 16 um are centred
at (25 + 50i, 25 + 50j) um from the die origin and VSS pads at
(50 + 50i, 50 + 50j) um, so each net lies on a 50 um pitch and VSS is
offset by 25 um in both directions. Over the block this gives 24 VDD pads
(i = 0 to 5, j = 0 to 3) and 15 VSS pads (i = 0 to 4, j = 0 to 2). The
top row of VDD pads, at y = 175 um, overhangs the north edge by 5.6 um.
The drop analysis feeds each pad at points 2 um apart on the M9 straps
under it, 544 points for VDD and 405 for VSS
(``signoff/quendar_spe_bumps.toml``, written from the floorplan by
``make bumps``).

6.2 Straps
----------

The grid is built by ``flow/pdn.tcl``. Its layers are below, with the
M9 straps as the abstract of run 027 gives them.

======  ==========  ==================================================================
Layer   Direction   Shapes
======  ==========  ==================================================================
M9      vertical    straps 1.6 um wide at a pitch of 50/7 um (7.143 um), 39 of VDD
                    from x = 2.771 um and 39 of VSS half a pitch later, from
                    y = 1.04 to 176.35 um, which are the supply pins of the abstract
M8      horizontal  straps 0.15 um wide at a pitch of 0.54 um, one in each gap
                    between two rails, VDD below each VDD rail and VSS above it
M7      vertical    stripes 0.16 um wide over the macros only, one of each net under
                    every M9 strap (677.9 um2 in run 027)
M1, M2  horizontal  the rails of the standard-cell rows, joined to M9 by stacks two
                    cuts wide
======  ==========  ==================================================================

M3 to M6 carry no grid, and M7 only over the macros. The M7 stripes are
open against the specification's grid on M8 and M9 (section 8), so the
grid over the macros may change in the next layout.

6.3 Supply
----------

Every cell runs from the one supply pair, VDD and VSS, at the voltage of
the corner (0.70 V typical). The block has no power domain and no power
switch.

6.4 Power and drop at the three loads
-------------------------------------

The loads are defined in the design specification. Full load is the
sustained sweep with rated spike traffic and a full mesh link, partial
load is spike traffic at a quarter of the rated rate with the link idle
and no sweep, and idle has the clocks running and nothing else.
Standard-cell power comes from ``make power-loads`` (typical corner,
extracted parasitics, activity of the testbench on the final netlist).
The SRAM figures are the specification's stated ones (4 mW per enabled
synapse bank, 3 mW per other enabled macro, 0.1 mW per disabled macro),
so every total is an estimate. The drop is static, fed at the bump
points, in percent of 0.70 V. The figures are below.

=======  ========  ========  ========  ===========  ===========  ===========
Load     Standard  SRAM,     Total,    VDD drop     VSS drop     Run
         cells     stated    estimate
=======  ========  ========  ========  ===========  ===========  ===========
Full     37.45 mW  44.0 mW   81.4 mW   1.41%        1.87%        027
                                       (9.89 mV)    (13.06 mV)
Partial  8.21 mW   7.0 mW    15.2 mW   not run      not run      027
Idle     4.64 mW   1.2 mW    5.8 mW    not run      not run      027
=======  ========  ========  ========  ===========  ===========  ===========

The drop at full load is that of sign-off, which draws 109.4 mW at the
typical corner because it adds each macro's Liberty power to its stated
figure. Scaled to 1.25 times full load it is 1.77% on VDD and 2.33% on
VSS (``make ir-margin``), against the specification's limit of 3% per
rail. The whole of that limit is spent inside the block, between the
bump pads and the cell rails, so the drop of the chip's bumps and package
comes on top of it.


7 Test
======

7.1 Scan chains
---------------

The block has full scan in 16 chains, with ``scan_in[k]`` and
``scan_out[k]`` as the ends of chain ``k``, all on the south edge. No
chain crosses a clock domain, and the synchronizer and reset-synchronizer
flops are left off the chains. The chains of run 027's database are
below, as ``make scan-shift`` flushed them (16 chains, 8,645 flops, 1,294
cycles). A chain marked inverted delivers the complement of the bits shifted
into it.

=======  ==========  ======  ========
Chain    Clock       Length  Output
=======  ==========  ======  ========
0        core_clk    614     true
1        core_clk    615     inverted
2        core_clk    614     true
3        core_clk    615     inverted
4        core_clk    615     inverted
5        core_clk    614     true
6        core_clk    615     inverted
7        core_clk    614     true
8        core_clk    615     inverted
9        core_clk    615     inverted
10       core_clk    614     true
11       core_clk    615     inverted
12       core_clk    615     inverted
13       mesh_clk    288     true
14       mesh_clk    288     true
15       reg_clk     79      inverted
=======  ==========  ======  ========

The chains are stitched by location after global placement and
reordered after the clock tree, so their order, lengths within a domain
and polarity change with every layout. The tester must take them from
the database of the release.

7.2 Shift mode
--------------

In the ``shift`` mode (``constraints/quendar_spe_shift.sdc``) all three
clocks run at 10 ns, ``scan_en`` is 1 and the three resets are held high.
Every input and output takes 4 ns against its chain's clock, and the
uncertainties are 300 ps for setup and 8 ps for hold. ``scan_en`` is the
test enable of every clock gate, so every flop sees the clock while it is
1. It must be 0 in ``func`` and may change only while the clocks run at
the shift period. The flow bounds it by 6,360 ps for that reason
(``constraints/quendar_spe_flow.sdc``), and sign-off times it with
360 ps against each clock in ``func``, where it is held at 0.

7.3 Memory BIST
---------------

The twelve macros are tested by March C- from the register port. The
registers used are below (interface specification, section 6).

=======  ==========  ===========================================================
Address  Register    Use
=======  ==========  ===========================================================
0x001    CONTROL     write bit 0 as 1 to start a test
0x002    STATUS      bit 3 requested or running, bit 4 done (sticky), bit 5 fail
0x003    BIST_FAIL   bits 0 to 7 synapse banks 0 to 7, 8 and 9 post banks 0 and
                     1, 10 pre-trace macro, 11 row table
=======  ==========  ===========================================================

A test runs as follows:

1. Write CONTROL with 1. The write waits, like every register write,
   until any sweep, scrub or clear has ended, and STATUS[3] is set when
   it executes.
2. The block finishes the spikes it has queued and the loads it has
   accepted, then clears BIST_FAIL, STATUS[4] and the row mask, and runs
   the test. The test makes 2,560 accesses to each macro and takes 2,562
   core cycles (2.33 us at 909 ps).
3. Poll STATUS until bit 3 is 0. Bit 4 is then 1.
4. Read BIST_FAIL. A 1 marks a failing macro, and STATUS[5] is their OR.

Every memory word and the row mask are zero after the test, so the host
must reload the row table, synapses and traces before the next epoch.
The spike, epoch and load ports are not ready while the test runs, and
each register access takes a few ``reg_clk`` cycles for the crossing.
The testbench runs the test on all twelve macros on the final netlist of
run 027 (gatesim, 24 of 24 passing).


8 Open items
============

The block is not signed off. The items that sign-off leaves open are
listed in ``signoff/pending`` and below.

=================  ======================================================================
Item               State in run 027
=================  ======================================================================
Hold               Missed by 7.65 ps at FF on ``mesh_w_in[143]`` and ``mesh_w_in[141]``
                   (2 of 19,038 endpoints, both modes), and by 1.46 ps at SS on one
                   scan path of the link (``u_mesh_link/e_out[98]`` to
                   ``e2w_first[93]/SI``). Setup is met at every corner (+5.4 ps at SS).
Grid layers        The grid adds M7 stripes over the macros against the
                   specification's grid on M8 and M9.
Run record         ``runs/signoff.csv`` is written only by a run that passes.
=================  ======================================================================

The mesh link columns of the current flow change the link's clock tree,
its chains and its port timing, and the next routed database shows
whether the hold misses remain. Until then every figure above is run
027's, and the views under ``handoff/`` are that database's.
