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

The figures come from the final database of run 034 (run 033's routed
database, ``make signoff`` from a clean checkout, carried through the Vt
step of commit 1b579af). Run 035, a whole run from a clean checkout,
gave the same figures, rebuilt the same views byte for byte and was
signed off (section 8), and so did run 036, the whole run from a clean
checkout of release commit 37fea4e that signed off release 1.0. The database carries
the mesh link flops in columns beside their edges (section 5) and the
grid over the macros by via stacks (section 6). Its views are the ones
committed under ``handoff/``.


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
netlist without physical cells equals the flow's ``6_final.v`` (run 034:
identical files, and the SPEF equals ``6_final.spef``). The checksums of a release are listed in the release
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
views only (0.70 V, 25 C), which every corner reads with a derate of 10%
on the macros' cell delays. No port path of the block passes through a
macro (in run 027's views every arc starts or ends at a flop), so the views
do not rest on them, while the power figures of section 6.4 do.

Inside the block the derate reaches the macros' clock-to-output delays but
not their setup and hold times, which are constraints, so sign-off takes
those at their typical values at SS and FF. The figures of paths that end
or start at a macro are therefore estimates. Of the worst paths of each
clock, mode, corner and check, only the worst setup path of the functional
mode at SS ends at a macro, at pin ``wd_in[141]`` of post bank 1
(``u_post_unit/g_bank[1].u_post_bank/u_macro``) against the 50 ps setup
time of the typical view, so its +5.25 ps (run 036) is an estimate. The
worst hold path at FF (+1.46 ps, run 036) runs between two flops and rests
on no macro view. Hold at FF on the paths from the macros' ``rd_out`` and
on the BIST broadcasts into the macros rests on the typical view and is an
estimate.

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
read at 4 fF plus the view's own pin capacitance. The figures of run 034
for one input and one output of each clock are below, in ps: setup and
hold against the clock pin, and the latest and earliest delay from it.
The inputs end at ``u_load_port/request_wdata[5]``,
``u_mesh_link/w2e_first[143]`` and ``u_reg_port/hold_wdata[3]``. The
outputs start at the ``nc_sweep_busy`` flop, ``u_mesh_link/e_out[5]`` and
``u_reg_port/reg_rdata[5]``, and ``ld_rsp_data[7]`` at
``u_load_port/response_read_ptr`` (latest) and
``u_load_port/response_data[0][7]`` (earliest at SS; ``[1][7]`` at FF).

==================  ========  =========  ==========  =======  =========  ==========  =======
Port                Figure    SS signed  SS nominal  SS view  FF signed  FF nominal  FF view
==================  ========  =========  ==========  =======  =========  ==========  =======
``ld_req_data[5]``  setup     -113.1     -169.6      -169.6   -108.0     -152.6      -152.6
``ld_req_data[5]``  hold      271.8      236.3       236.3    205.3      180.5       180.5
``nc_sweep_busy``   latest    692.7      659.7       658.8    405.2      385.9       385.2
``nc_sweep_busy``   earliest  603.4      635.2       657.9    354.8      373.4       384.3
``ld_rsp_data[7]``  latest    825.3      786.0       783.5    507.9      483.7       480.1
``ld_rsp_data[7]``  earliest  522.4      549.9       764.2    318.8      335.6       467.8
``mesh_w_in[143]``  setup     38.3       -19.2       -19.2    -45.5      -92.2       -92.2
``mesh_w_in[143]``  hold      136.2      103.3       103.3    149.5      125.4       125.4
``mesh_e_out[5]``   latest    404.0      384.8       384.5    266.2      253.6       253.4
``mesh_e_out[5]``   earliest  349.4      367.8       382.9    231.2      243.3       252.8
``reg_wdata[3]``    setup     303.0      -4.8        -4.8     295.4      -9.6        -9.6
``reg_wdata[3]``    hold      61.7       46.1        46.1     49.1       36.3        36.3
``reg_rdata[5]``    latest    245.4      233.7       232.7    140.0      133.4       132.5
``reg_rdata[5]``    earliest  209.0      220.0       229.8    121.5      127.8       132.4
==================  ========  =========  ==========  =======  =========  ==========  =======

The largest differences over all 2,002 port checks of each corner are below,
in ps. The view columns give the view less the nominal timing of the
block, and the signed columns give the signed-off timing less the
nominal one, that is the clock uncertainty and the derates on the inputs
and the derates alone on the outputs.

========  ========  =======  =========  =======  =========
Figure    Clock     SS view  SS signed  FF view  FF signed
========  ========  =======  =========  =======  =========
setup     core_clk  -0.0     +68.2      -0.0     +51.6
setup     mesh_clk  -0.0     +57.6      +0.0     +46.7
setup     reg_clk   +0.0     +317.3     -0.0     +310.4
hold      core_clk  -0.0     +43.3      +0.0     +28.9
hold      mesh_clk  +0.0     +32.9      -0.0     +24.5
hold      reg_clk   +0.0     +20.3      -0.0     +15.3
latest    core_clk  -19.4    +43.1      -19.9    +26.6
latest    mesh_clk  -8.0     +37.1      -8.6     +25.4
latest    reg_clk   -5.7     +16.5      -6.2     +9.7
earliest  core_clk  +228.5   -36.8      +142.6   -24.4
earliest  mesh_clk  +18.8    -36.1      +11.5    -24.2
earliest  reg_clk   +48.3    -14.3      +37.3    -8.1
========  ========  =======  =========  =======  =========

The setup and hold times of the views equal the nominal timing of the
block to 0.005 ps on every input at both corners. The latest output
delays of the views lie below it by up to 19.9 ps, on the scan outputs,
whose pin wires are long, because the view leaves out the resistance of
that wire. The earliest output delays of the views are those of the
slowest path, up to 228.5 ps late on ``ld_rsp_data`` and up to 18.8 ps
(SS) and 11.5 ps (FF) late on the mesh link.

To time a boundary path as the block was signed off, the top level sets
the block's clock uncertainty on its clocks and adds the derate part of
the inputs' setup and hold times (the signed-off less the nominal
figure above, less the clock uncertainty of section 4.1), which in run
034 is at most 40.9 and 35.3 ps on ``core_clk``, 27.6 and 24.9 ps on
``mesh_clk`` and 17.3 and 12.3 ps on ``reg_clk`` at SS. The earliest change of an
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
supply grid uses the M1 and M2 rails, M8 and M9, with via stacks from
the macros' M4 rails and small pads on M5 to M7 only at those stacks
(section 6). The abstract blocks M1 to M9 over the whole outline,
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
read from the abstract of run 027, which run 034's equals. The
capacitance of each input pin is given in the views. In the SS view of
run 034 it lies between 0.6 and 18.5 fF, and is above 10 fF on some
bits of ``reg_addr`` and ``scan_in`` and on ``reg_req`` and
``nc_epoch_valid``.


3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and each enters on its own
pin. Their periods and the insertion delays from the pin to the registers
are below, in ps for the insertion delays, which are those of the views
of run 034: the earliest and the latest rising arrival at the block's
registers, with nominal delays and no driver on the pin.

============  ====  =====  =========  ============  ============  ============  ============
Clock         Edge  Pin    Period     Shift period  SS insertion  TT insertion  FF insertion
                    (fF)
============  ====  =====  =========  ============  ============  ============  ============
``core_clk``  N     18.7   909 ps     10 ns         324 to 475    244 to 373    199 to 314
``mesh_clk``  W     25.7   1.0 ns     10 ns         256 to 305    211 to 255    185 to 226
``reg_clk``   S     9.4    10 ns      10 ns         92 to 104     72 to 82      61 to 69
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
                Both link outputs are 0 from the first edge after the reset bit
                rises until two cycles after it falls.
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
the clock pin. The means of run 034 at sign-off, with a
``BUFx2_ASAP7_75t_R`` on each clock pin, are below.

============  =========  =========  =========
Clock         SS         TT         FF
============  =========  =========  =========
``core_clk``  465.0 ps   341.5 ps   273.4 ps
``mesh_clk``  369.4 ps   280.5 ps   232.9 ps
``reg_clk``   141.9 ps   101.1 ps   79.2 ps
============  =========  =========  =========

Sign-off times every port register against a budget counted from the
mean, and requires each port register's clock to arrive within 5% of the
period of the mean (run 034: at most 36.1 ps off, on ``core_clk`` at
SS; the flow reads 21.0 ps on ``mesh_clk``). A neighbour that meets the budgets against the
mean arrival therefore meets them at every register. The views of
section 1 count from the clock pin instead.

4.2 Setup and hold at the inputs
--------------------------------

The worst setup and hold times of each group of inputs against its clock
pin, as signed off (derates and clock uncertainty included), are below in
ps for run 034 (``make handoff-ports``, signed-off column, worst of each
group). A negative setup time allows the data after the edge at the
pin.

======================  ========  ========  ========  =======  =======
Inputs                  Clock     Setup SS  Setup FF  Hold SS  Hold FF
======================  ========  ========  ========  =======  =======
``core_rst_n``          core_clk  -173.6    -126.3    298.3    213.5
``ld_req_addr``         core_clk  90.0      -10.4     289.1    220.6
``ld_req_data``         core_clk  20.5      -55.5     296.8    217.0
``ld_req_valid``        core_clk  100.1     44.5      282.8    209.3
``ld_req_write``        core_clk  -103.7    -95.8     246.5    192.2
``ld_rsp_ready``        core_clk  -13.9     -31.3     256.2    181.8
``nc_epoch_valid``      core_clk  23.6      26.1      279.9    208.6
``nc_post_neuron``      core_clk  -45.5     -74.2     237.8    182.9
``nc_post_valid``       core_clk  31.4      -26.1     300.9    214.2
``nc_pre_axon``         core_clk  -55.3     -67.6     242.8    186.7
``nc_pre_valid``        core_clk  103.4     41.3      205.6    132.1
``nc_rwd_valid``        core_clk  -26.2     -37.9     254.3    186.1
``nc_rwd_value``        core_clk  -41.4     -58.9     266.4    203.1
``scan_in[0..12]``      core_clk  -56.0     -52.5     333.4    215.8
``mesh_e_in``           mesh_clk  9.4       -39.0     206.3    171.1
``mesh_rst_n``          mesh_clk  10.9      -47.1     145.4    143.7
``mesh_w_in``           mesh_clk  40.8      -35.0     244.6    190.5
``scan_in[13..14]``     mesh_clk  25.4      -35.7     188.2    143.9
``reg_addr``            reg_clk   377.4     344.0     46.7     40.0
``reg_req``             reg_clk   503.8     411.4     31.7     32.3
``reg_rst_n``           reg_clk   328.7     296.2     33.7     40.2
``reg_wdata``           reg_clk   410.3     337.3     70.3     55.5
``reg_we``              reg_clk   336.9     311.1     39.5     37.4
``scan_in[15]``         reg_clk   304.2     305.4     50.5     36.3
======================  ========  ========  ========  =======  =======

4.3 Delays to the outputs
-------------------------

The earliest and latest delay from the clock pin to each group of outputs
at 4 fF, as signed off (derated, without uncertainty), are below in ps for
run 034 (``make handoff-ports``). The earliest figures are the ones to use for hold at the
receiving side.

======================  ========  ===========  =========  ===========  =========
Outputs                 Clock     SS earliest  SS latest  FF earliest  FF latest
======================  ========  ===========  =========  ===========  =========
``ld_req_ready``        core_clk  655.9        904.4      371.7        558.9
``ld_rsp_data``         core_clk  510.7        879.4      310.0        520.7
``ld_rsp_valid``        core_clk  610.1        854.8      356.2        516.3
``nc_epoch_ready``      core_clk  601.7        829.9      375.7        524.9
``nc_post_ready``       core_clk  537.5        838.4      336.3        518.2
``nc_pre_ready``        core_clk  596.2        902.8      362.5        555.4
``nc_rwd_ready``        core_clk  625.0        778.6      379.0        496.8
``nc_sweep_busy``       core_clk  603.4        692.7      354.8        405.2
``scan_out[0..12]``     core_clk  536.2        802.9      341.0        532.3
``mesh_e_out``          mesh_clk  344.1        498.9      228.3        309.9
``mesh_w_out``          mesh_clk  382.4        585.1      251.6        353.4
``scan_out[13..14]``    mesh_clk  383.8        778.4      256.0        534.2
``reg_ack``             reg_clk   266.1        345.7      146.8        202.9
``reg_rdata``           reg_clk   200.5        326.7      117.0        176.5
``scan_out[15]``        reg_clk   243.4        282.2      152.1        173.8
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
the synapse banks. Run 034's database carries them (``make
check-mesh-link`` passes on its final database: 288 bits, two flops
each, no logic but the reset gate).

5.2 Reset
---------

A ``mesh_rst_n`` pulse clears both stages of both pipelines to zero. The
reset bit rises on the third or fourth ``mesh_clk`` edge after the pin
falls, and ``mesh_e_out`` and ``mesh_w_out`` carry all-zero words from
the first edge after it rises until two cycles after it falls. A word sampled at the first edge after the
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
section 4, which the table below combines for run 034, in ps against each
copy's ``mesh_clk`` pin and as signed off, worst over the 144 bits of
each side. The setup margin is the 1,000 ps period less the sender's
latest output and the receiver's setup time, and the hold margin is the
sender's earliest output less the receiver's hold time. Each margin is
left for the wire between the copies and the skew between their clock
pins.

============  ======  =============  ======  ============  ===============  ======  ===========
Direction     Corner  Latest output  Setup   Setup margin  Earliest output  Hold    Hold margin
============  ======  =============  ======  ============  ===============  ======  ===========
west to east  SS      498.9          40.8    460.3         344.1            244.6   99.5
west to east  FF      309.9          -35.0   725.1         228.3            190.5   37.8
east to west  SS      585.1          9.4     405.5         382.4            206.3   176.1
east to west  FF      353.4          -39.0   685.6         251.6            171.1   80.5
============  ======  =============  ======  ============  ===============  ======  ===========

Hold on the link inputs is met in run 034 against the 0 ps minimum
budget from the mean arrival (worst ``mesh_w_in[55]``, +5.3 ps at FF),
and another copy as the neighbour, whose outputs change no earlier than
228.3 ps after its clock pin at FF, leaves the margins above.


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

The grid is built by ``flow/pdn.tcl`` and ``flow/pdn_macro_stacks.tcl``.
Its layers are below, with the M9 straps as the abstract of run 034
gives them.

======  ==========  ==================================================================
Layer   Direction   Shapes
======  ==========  ==================================================================
M9      vertical    straps 1.6 um wide at a pitch of 50/7 um (7.143 um), 39 of VDD
                    from x = 2.771 um and 39 of VSS half a pitch later, from
                    y = 1.04 to 176.35 um, which are the supply pins of the abstract
M8      horizontal  straps 0.15 um wide at a pitch of 0.54 um, one in each gap
                    between two rails, VDD below each VDD rail and VSS above it
M5 to   pads        over the macros only, one at each via stack from a macro's M4
M7                  rail to the M8 strap of its net (88.9 um2 of M7 in all)
M1, M2  horizontal  the rails of the standard-cell rows, joined to M9 by stacks two
                    cuts wide
======  ==========  ==================================================================

M3 and M4 carry no grid outside the macros, and M5 to M7 only the pads
of the stacks over the macros, so those layers stay free for signals as
the specification asks.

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
Full     38.07 mW  44.0 mW   82.1 mW   1.43%        1.30%        034
                                       (9.98 mV)    (9.08 mV)
Partial  7.93 mW   7.0 mW    14.9 mW   1.01%        1.15%        034
Idle     4.35 mW   1.2 mW    5.6 mW    1.01%        1.15%        034
=======  ========  ========  ========  ===========  ===========  ===========

The drop is that of ``make ir-loads`` with the stated SRAM figures
(the Quendar-SPE power and drop notes, section 6); at 1.25 times full
load it is 1.78% on VDD and 1.62% on VSS. Sign-off, which draws 110.0 mW
at the typical corner because it adds each macro's Liberty power to its
stated figure, reads 1.23% and 1.45%, and scaled to 1.25 times 1.53%
and 1.81% (``make ir-margin``), against the specification's limit of 3%
per rail. The whole of that limit is spent inside the block, between the
bump pads and the cell rails, so the drop of the chip's bumps and package
comes on top of it.


7 Test
======

7.1 Scan chains
---------------

The block has full scan in 16 chains, with ``scan_in[k]`` and
``scan_out[k]`` as the ends of chain ``k``, all on the south edge. No
chain crosses a clock domain, and the synchronizer and reset-synchronizer
flops are left off the chains. The chains of run 034's database are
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
run 034 (gatesim, 24 of 24 passing).


8 Open items
============

Release 1.0 is signed off: run 036, ``make signoff`` from a clean
checkout of release commit 37fea4e, ended in ``SIGNOFF PASS`` under the
release bars (``signoff run --release``), as did run 035's database
before it. ``signoff/pending`` is empty. Three points remain for the top level:

* Hold inside the block is met by 1.46 ps at FF in sign-off's own
  analysis, on top of the specification's 8 ps of hold uncertainty.
  A flat run at the top level that extracts the block again, or in
  which coupling to the top's wires over the block differs, can read
  hold inside the block a few ps apart from that, and the block keeps
  no further margin for it.
* The earliest output delays of the views are those of each output's
  slowest path (section 1.4). Hold at a receiver is taken from section
  4.3 or from a flat run.
* Power and drop with the macros rest on the stated SRAM figures and
  are estimates (section 6.4).
