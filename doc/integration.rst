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

The figures come from the final database of run 041, which lays out the
main branch's RTL (commit e661afa), with the five port mends that
release 1.0 lacks, by the flow of commit e69fb02 from an empty build
folder, and which release 1.1 signed off. The database carries the mesh link flops in columns beside their
edges (section 5) and the grid over the macros by via stacks (section 6).
The views committed under ``handoff/`` are run 041's.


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
netlist without physical cells equals the flow's ``6_final.v`` (run 041:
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
clock, mode, corner and check in run 041, two touch a macro. The worst
setup path of the functional mode at SS ends at pin ``wd_in[212]`` of
post bank 0 (``u_post_unit/g_bank[0].u_post_bank/u_macro``) against the
50 ps setup time of the typical view, so its +2.30 ps is an estimate. The
worst setup path at FF starts at ``rd_out[106]`` of synapse bank 0 and
keeps +201.9 ps. The worst hold path at FF (+0.94 ps) runs from the input
``nc_pre_axon[3]`` to its first flop and rests on no macro view. Hold at
FF on the paths from the macros' ``rd_out`` and on the BIST broadcasts
into the macros rests on the typical view and is an estimate.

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

``make handoff-ports``, run after ``make handoff`` (about 4 minutes a
corner on two threads), times every port of the block from the same
database, libraries and SPEF, once as signed off (derates and clock
uncertainty included) and once with nominal delays and no clock
uncertainty, and sets both against the arcs of the views. Outputs are
read at 4 fF plus the view's own pin capacitance. The figures of run 041
for one input and one output of each clock are below, in ps: setup and
hold against the clock pin, and the latest and earliest delay from it.
The inputs end at ``u_load_port/request_wdata[5]``,
``u_mesh_link/w2e_first[143]`` and ``u_reg_port/hold_wdata[3]``. The
outputs start at the ``nc_sweep_busy`` flop, ``u_mesh_link/e_out[5]`` and
``u_reg_port/reg_rdata[5]``, and ``ld_rsp_data[7]`` at
``u_load_port/response_read_ptr`` (latest) and
``u_load_port/response_data[0][7]`` (earliest) at both corners.

==================  ========  =========  ==========  =======  =========  ==========  =======
Port                Figure    SS signed  SS nominal  SS view  FF signed  FF nominal  FF view
==================  ========  =========  ==========  =======  =========  ==========  =======
``ld_req_data[5]``  setup     10.4       -50.9       -50.9    -57.9      -104.7      -104.7
``ld_req_data[5]``  hold      186.1      147.3       147.3    169.7      143.0       143.0
``nc_sweep_busy``   latest    791.8      754.1       752.4    503.2      479.2       476.9
``nc_sweep_busy``   earliest  676.9      712.5       738.5    433.1      455.9       472.4
``ld_rsp_data[7]``  latest    840.0      800.0       799.8    511.8      487.5       487.2
``ld_rsp_data[7]``  earliest  497.2      523.4       777.4    294.2      309.6       478.9
``mesh_w_in[143]``  setup     -23.2      -80.6       -80.6    -78.8      -126.1      -126.1
``mesh_w_in[143]``  hold      192.6      159.1       159.1    183.8      158.7       158.7
``mesh_e_out[5]``   latest    445.3      424.1       423.9    278.3      265.0       264.8
``mesh_e_out[5]``   earliest  390.3      410.9       423.3    244.2      257.0       263.6
``reg_wdata[3]``    setup     409.6      95.7        95.7     338.6      31.0        31.0
``reg_wdata[3]``    hold      -33.4      -54.1       -54.1    7.0        -8.5        -8.5
``reg_rdata[5]``    latest    278.7      265.4       265.2    155.3      147.9       147.7
``reg_rdata[5]``    earliest  239.3      251.9       261.3    135.3      142.4       147.7
==================  ========  =========  ==========  =======  =========  ==========  =======

The largest differences over all 2,002 port checks of each corner are below,
in ps. The view columns give the view less the nominal timing of the
block, and the signed columns give the signed-off timing less the
nominal one, that is the clock uncertainty and the derates on the inputs
and the derates alone on the outputs.

========  ========  =======  =========  =======  =========
Figure    Clock     SS view  SS signed  FF view  FF signed
========  ========  =======  =========  =======  =========
setup     core_clk  +0.0     +65.0      -0.0     +50.4
setup     mesh_clk  +0.0     +59.3      -0.0     +48.0
setup     reg_clk   -0.0     +318.2     -0.0     +310.9
hold      core_clk  +0.0     +40.3      -0.0     +27.8
hold      mesh_clk  +0.0     +34.9      +0.0     +26.2
hold      reg_clk   +0.0     +20.7      +0.0     +15.5
latest    core_clk  -18.6    +41.4      -19.1    +25.9
latest    mesh_clk  -9.6     +38.4      -10.1    +26.9
latest    reg_clk   -5.6     +16.0      -6.1     +8.8
earliest  core_clk  +275.1   -37.6      +179.7   -24.8
earliest  mesh_clk  +22.5    -37.1      +14.4    -25.6
earliest  reg_clk   +27.0    -14.1      +7.9     -8.4
========  ========  =======  =========  =======  =========

The setup and hold times of the views equal the nominal timing of the
block to 0.002 ps on every input at both corners. The latest output
delays of the views lie below it by up to 19.1 ps, on the scan outputs,
whose pin wires are long, because the view leaves out the resistance of
that wire. The earliest output delays of the views are those of the
slowest path, up to 275.1 ps late on ``ld_rsp_data``, up to 22.5 ps (SS)
and 14.4 ps (FF) late on the mesh link and up to 27.0 ps (SS) late on
``reg_ack``.

To time a boundary path as the block was signed off, the top level sets
the block's clock uncertainty on its clocks and adds the derate part of
the inputs' setup and hold times (the signed-off less the nominal
figure above, less the clock uncertainty of section 4.1), which in run
041 is at most 37.7 and 32.3 ps on ``core_clk``, 29.3 and 26.9 ps on
``mesh_clk`` and 18.2 and 12.7 ps on ``reg_clk`` at SS. The earliest change of an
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
read from the abstract of run 027, which run 041's equals byte for byte.
The capacitance of each input pin is given in the views. In the SS view
of run 041 it lies between 0.6 and 19.2 fF. It is above 10 fF on seven
of the eight bits of ``nc_rwd_value``, on ``nc_rwd_valid``, ``reg_req``
and ``scan_in[0]``, and on three bits of ``mesh_e_in`` and two of
``ld_req_data``.


3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and each enters on its own
pin. Their periods and the insertion delays from the pin to the registers
are below, in ps for the insertion delays, which are those of the views
of run 041: the earliest and the latest rising arrival at the block's
registers, with nominal delays and no driver on the pin.

============  ====  =====  =========  ============  ============  ============  ============
Clock         Edge  Pin    Period     Shift period  SS insertion  TT insertion  FF insertion
                    (fF)
============  ====  =====  =========  ============  ============  ============  ============
``core_clk``  N     16.1   909 ps     10 ns         320 to 462    243 to 364    197 to 307
``mesh_clk``  W     24.7   1.0 ns     10 ns         287 to 339    227 to 284    190 to 253
``reg_clk``   S     8.0    10 ns      10 ns         95 to 104     74 to 81      62 to 67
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
the clock pin. The means of run 041 at sign-off, with a
``BUFx2_ASAP7_75t_R`` on each clock pin, are below.

============  =========  =========  =========
Clock         SS         TT         FF
============  =========  =========  =========
``core_clk``  427.0 ps   312.1 ps   248.9 ps
``mesh_clk``  396.2 ps   298.7 ps   246.3 ps
``reg_clk``   137.5 ps   98.9 ps    77.5 ps
============  =========  =========  =========

Sign-off times every port register against a budget counted from the
mean, and requires each port register's clock to arrive within 5% of the
period of the mean (run 041: at most 32.3 ps off on ``core_clk`` and
28.7 ps on ``mesh_clk``, both at FF). A neighbour that meets the budgets
against the mean arrival therefore meets them at every register. The views of
section 1 count from the clock pin instead.

4.2 Setup and hold at the inputs
--------------------------------

The worst setup and hold times of each group of inputs against its clock
pin, as signed off (derates and clock uncertainty included), are below in
ps for run 041 (``make handoff-ports``, signed-off column, worst of each
group). A negative setup time allows the data after the edge at the
pin.

======================  ========  ========  ========  =======  =======
Inputs                  Clock     Setup SS  Setup FF  Hold SS  Hold FF
======================  ========  ========  ========  =======  =======
``core_rst_n``          core_clk  -37.5     -55.8     201.3    150.8
``ld_req_addr``         core_clk  101.8     17.1      242.2    182.2
``ld_req_data``         core_clk  23.5      -49.4     333.6    214.2
``ld_req_valid``        core_clk  101.2     65.7      241.5    191.8
``ld_req_write``        core_clk  88.3      -10.2     162.4    160.8
``ld_rsp_ready``        core_clk  -43.9     -56.8     273.4    201.2
``nc_epoch_valid``      core_clk  -5.3      -0.8      282.8    194.5
``nc_post_neuron``      core_clk  -28.0     -68.1     246.0    174.6
``nc_post_valid``       core_clk  53.2      -11.7     281.5    201.5
``nc_pre_axon``         core_clk  -73.8     -71.8     295.7    209.5
``nc_pre_valid``        core_clk  90.1      10.5      250.3    185.4
``nc_rwd_valid``        core_clk  -4.8      -16.9     319.4    202.3
``nc_rwd_value``        core_clk  21.3      -22.4     325.9    210.6
``scan_in[0..12]``      core_clk  -32.3     -36.2     294.2    188.8
``mesh_e_in``           mesh_clk  -8.0      -35.6     287.6    198.6
``mesh_rst_n``          mesh_clk  -19.1     -69.2     180.5    170.9
``mesh_w_in``           mesh_clk  30.3      -52.7     230.0    205.1
``scan_in[13..14]``     mesh_clk  -14.1     -45.9     208.4    159.0
``reg_addr``            reg_clk   366.1     334.1     58.9     43.8
``reg_req``             reg_clk   515.0     416.5     40.4     37.3
``reg_rst_n``           reg_clk   337.8     303.0     26.0     34.5
``reg_wdata``           reg_clk   409.6     338.7     70.3     54.2
``reg_we``              reg_clk   333.5     311.6     42.7     37.2
``scan_in[15]``         reg_clk   330.2     314.8     36.1     27.4
======================  ========  ========  ========  =======  =======

4.3 Delays to the outputs
-------------------------

The earliest and latest delay from the clock pin to each group of outputs
at 4 fF, as signed off (derated, without uncertainty), are below in ps for
run 041 (``make handoff-ports``). The earliest figures are the ones to use
for hold at the receiving side.

======================  ========  ===========  =========  ===========  =========
Outputs                 Clock     SS earliest  SS latest  FF earliest  FF latest
======================  ========  ===========  =========  ===========  =========
``ld_req_ready``        core_clk  561.0        859.6      344.3        528.4
``ld_rsp_data``         core_clk  465.0        869.3      276.1        525.7
``ld_rsp_valid``        core_clk  583.2        868.6      351.2        536.1
``nc_epoch_ready``      core_clk  567.8        794.6      349.0        500.1
``nc_post_ready``       core_clk  504.7        850.2      311.5        533.6
``nc_pre_ready``        core_clk  540.7        835.5      334.4        520.2
``nc_rwd_ready``        core_clk  570.3        719.4      354.7        468.3
``nc_sweep_busy``       core_clk  676.9        791.8      433.1        503.2
``scan_out[0..12]``     core_clk  492.4        818.0      295.8        543.9
``mesh_e_out``          mesh_clk  372.1        537.3      229.4        319.1
``mesh_w_out``          mesh_clk  402.8        589.6      273.5        384.6
``scan_out[13..14]``    mesh_clk  407.9        806.3      264.1        565.8
``reg_ack``             reg_clk   266.8        335.9      151.4        184.1
``reg_rdata``           reg_clk   197.3        319.1      113.7        169.1
``scan_out[15]``        reg_clk   259.2        299.4      159.3        182.6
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
the synapse banks. Run 041's database carries them. ``make
check-mesh-link`` passes on its final database, with 288 bits of two
flops each and no logic but the reset gate.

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
section 4, which the table below combines for run 041, in ps against each
copy's ``mesh_clk`` pin and as signed off, worst over the 144 bits of
each side. The setup margin is the 1,000 ps period less the sender's
latest output and the receiver's setup time, and the hold margin is the
sender's earliest output less the receiver's hold time. Each margin is
left for the wire between the copies and the skew between their clock
pins.

============  ======  =============  ======  ============  ===============  ======  ===========
Direction     Corner  Latest output  Setup   Setup margin  Earliest output  Hold    Hold margin
============  ======  =============  ======  ============  ===============  ======  ===========
west to east  SS      537.3          30.3    432.4         372.1            230.0   142.1
west to east  FF      319.1          -52.7   733.6         229.4            205.1   24.3
east to west  SS      589.6          -8.0    418.4         402.8            287.6   115.1
east to west  FF      384.6          -35.6   651.0         273.5            198.6   74.9
============  ======  =============  ======  ============  ===============  ======  ===========

Hold on the link inputs is met in run 041 against the 0 ps minimum
budget from the mean arrival (worst ``mesh_w_in[103]``, +3.2 ps at FF),
and another copy as the neighbour, whose outputs change no earlier than
229.4 ps after its clock pin at FF, leaves the margins above.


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
Its layers are below, with the M9 straps as the abstract of run 041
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
Full     39.02 mW  44.0 mW   83.0 mW   1.59%        1.62%        041
                                       (11.12 mV)   (11.32 mV)
Partial  8.08 mW   7.0 mW    15.1 mW   0.73%        1.11%        041
Idle     4.10 mW   1.2 mW    5.3 mW    0.73%        1.11%        041
=======  ========  ========  ========  ===========  ===========  ===========

The drop is that of ``make ir-loads`` with the stated SRAM figures
(the Quendar-SPE power and drop notes, section 6); at 1.25 times full
load it is 1.98% on VDD and 2.02% on VSS. Sign-off, which draws 110.7 mW
at the typical corner because it adds each macro's Liberty power to its
stated figure, reads 1.24% and 1.59%, and scaled to 1.25 times 1.55%
and 1.99% (``make ir-margin``), against the specification's limit of 3%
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
flops are left off the chains. The chains of run 041's database are
below, as ``make scan-shift`` flushed them (16 chains, 9,210 flops, 1,382
cycles). A chain marked inverted delivers the complement of the bits shifted
into it.

=======  ==========  ======  ========
Chain    Clock       Length  Output
=======  ==========  ======  ========
0        core_clk    658     true
1        core_clk    658     true
2        core_clk    658     true
3        core_clk    658     true
4        core_clk    658     true
5        core_clk    658     true
6        core_clk    658     true
7        core_clk    658     true
8        core_clk    658     true
9        core_clk    658     true
10       core_clk    658     true
11       core_clk    658     true
12       core_clk    659     inverted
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
run 041 (gatesim, 24 of 24 passing).


8 Open items
============

Release 1.1 is signed off: ``signoff run --release`` on run 041's final
database, with the views committed under ``handoff/``, ended in
``SIGNOFF PASS`` under the release bars, and ``signoff/pending`` is
empty. Three points remain for the top level:

* Hold is met by 0.94 ps at FF in sign-off's own analysis, on the input
  ``nc_pre_axon[3]`` against its 0 ps minimum budget from the mean
  arrival, and by 2.9 ps between two flops inside the block (``epoch[1]``
  into the scan input of ``u_mbist/bist_addr[4]``), on top of the
  specification's 8 ps of hold uncertainty. A flat run at the top level
  that extracts the block again, or in which coupling to the top's wires
  over the block differs, can read hold inside the block a few ps apart
  from that, and the block keeps no further margin for it.
* The earliest output delays of the views are those of each output's
  slowest path (section 1.4). Hold at a receiver is taken from section
  4.3 or from a flat run.
* Power and drop with the macros rest on the stated SRAM figures and
  are estimates (section 6.4).
