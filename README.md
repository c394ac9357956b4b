# Quendar-SPE

Quendar-SPE is the synaptic plasticity engine of an on-chip-learning
neuromorphic processor. One copy sits beside each of the chip's 128 neuron
arrays. After every integration epoch it sweeps the array's 16,384 synapses,
eight per cycle, through a programmable activity-gated learning rule with
stochastic rounding. Between and during sweeps it keeps the pre- and
post-synaptic traces current from the neuron core's spikes. It also carries
the mesh router's 144-bit east-west link across its area. The block is one
flat ASAP7 level, `quendar_spe`, with twelve SRAM macros and a 1.1 GHz core
clock.

![Routed block, cells coloured by unit](doc/images/quendar_spe_final.png)

The picture shows the final database of run 024, cells coloured by unit:
lanes green, post-trace unit red, pre-trace unit orange, sequencer purple,
synapse array blue, load port teal, mesh link yellow, registers brown,
macros dark grey. The eight synapse banks form the row under the north
edge, the two post-trace banks lie in the south half, the row table and
the pre-trace macro in the south-west corner. It is drawn by
`scripts/picture.tcl` and `scripts/picture.py` (`make picture` draws the
placed database) and reduced to 800 x 500 pixels.

## Status

The design is **not signed off**. The RTL is frozen at commit 3d1c1ae,
whose netlist of 73,693 cells set the outline: die 283.824 x 177.390 um
(50,347.5 um2), core 280.368 x 175.230 um, 52.0% utilization at
floorplan. A later RTL change needs a reason from a report, a review
finding or a failing test. `make signoff` has run once to its end from a
clean checkout, of commit 2725028 (run 020): it rebuilt the routed
database and GDS from the committed files, ran every check of the
sign-off command in both modes at every corner, and ran the project's
scripts. A second clean-checkout run, of commit 566798e (run 026),
rebuilt synthesis, placement and the tree and stopped in the global-route
stage with a crash of the timer, which this commit's flow avoids; it
reached neither routing nor sign-off.

Run 024 is the latest signed-off database: run 022's tree, balanced again
on the global-route stage's own route, repaired there with hold cells
sized to their setup room and a second slew repair, routed, and given
threshold-voltage swaps on the routed database (`flow/eco_vt.tcl`). The
whole sign-off command and the project's scripts ran on it. Function,
logic, layout, clocks (port-register skew and clock pin slew included),
drop, DRC and LVS checks pass, and setup is met at every corner. Open:
hold misses by 0.97 ps at FF on one endpoint, two sweep-clock leaf
buffers see 356.6 ps of input slew against 320, and one output is
0.21 fF over its capacitance limit; each stands in `signoff/pending`.
The figures below come from run 024 unless the Run column names another:
run 022's tree (commit c55cb92's flow), the global-route stage of commit
1c72565 and the layout steps of commit bb4cc73. This commit's flow is
run 024's, with the tree stage's global route given its routing layers
(run 025), the Vt swaps mending hold up to +3 ps, the clock-net split of
`flow/clock_split.tcl` on by default, the tree built with
`-no_obstruction_aware`, the fast corner loaded first from
the global route on, a capacitance margin of 25% in the global-route
repair, and constraints loaded without reference pins wherever a session
reads the SDC again (run 026). On run 026's placement its tree and
global-route stages ran to their end in sessions of their own (the trials
of run 026's record); detailed routing and the steps after it have not
run on this flow.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | +5.8 ps at SS, +157.2 ps at TT, +231.2 ps at FF in the functional mode; +721.8 ps at SS in shift (passes; run 022: -49.8 ps, 90 endpoints) | 024 |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | -0.97 ps at FF on 1 of 19,038 endpoints, in both modes (fails); +12.7 ps at SS, +6.2 ps at TT (run 022: -15.6 ps at FF, 30 endpoints) | 024 |
| Port registers near their clock's mean arrival | sign-off's ASAP7 bound, 5% of the period (45.5 ps core, 50 ps mesh) | 41.2 ps worst at SS (mesh_clk; core_clk 26.0 ps in the flow's final report), within bound (passes; run 022: 55.1 and 67.9 ps) | 024 |
| Clock pin slew | 60 ps at TT | 59.6 ps (passes; run 022: 60.9 ps on one pin) | 024 |
| Slew and capacitance | Liberty and SDC limits | 2 pins over 320 ps at every corner, the inputs of two sweep-clock leaf buffers (356.6 ps at SS); one pin 0.21 fF over its capacitance limit (fails; run 022: 10 pins, worst 736.1 ps) | 024 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Testbench on the synthesized and final netlists | all 12 runs, 4 starts each | pass with run 024's bench, BIST of all twelve macros included; the bench of commit 0b77d51 has not run on a netlist | 024 (gatesim) |
| Equivalence, final netlist to synthesis and to RTL | proved | proved (scan_en = 0) | 024 |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,538 by sign-off's count, 67,854 with buffers and ties aside | 024 |
| SLVT share of cells | at most 32% | 25.8% (`make vt-share`) | 024 |
| Utilization, aspect ratio, pin sides | 52% at floorplan, 1.6:1, pins by interface | 52.0% at floorplan, 53.2% final; die 283.824 x 177.390 um (1.600:1); every pin on its edge (`make check-final`) | 024 |
| Routing | M1 to M7, no violation | zero router violations, 824,617 um of wire, 970,855 vias; routing and LVS checks pass | 024 |
| DRC | no class beyond a stock block's | none on 105 of the die's 522 windows (sign-off's sample) | 024 |
| Static IR drop | at most 3% per rail at 1.25 times full load (2.4% at full load) | VSS 10.18 mV, VDD 9.82 mV at full load, fed at the bump points; at 1.25 times VDD 1.75%, VSS 1.82% (`make ir-margin`) | 024 |
| Idle and partial-load power | at most 15% and 35% of full load | 12.0% and 21.6% (standard cells 4.53, 8.12 and 37.65 mW, extracted parasitics) | 024 (`make power-loads`) |
| Total power at full load | estimate | 81.6 mW with the stated SRAM figures (44 mW); sign-off reads 109.7 mW, adding each macro's Liberty power to them | 024 |
| Scan | 16 chains, full scan | 8,645 scan flops in 16 chains; all 16 flushed on the final netlist in 1,294 cycles (`make scan-shift`) | 024 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 (run 024's bench: 28 and 14) | bench of commit 0b77d51 |
| Coverage | 90% of lines and branches | 100% of 1,297 lines and of 512 branches, the collars' fail branch excluded | bench of commit 0b77d51 |

## Use

The tools are the installed ones: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
the slang front end, OpenROAD, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan with grid and scan swap, global and detailed placement under `build/pd/` |
| `make ci-place` | placement plus the constraint and floorplan checks |
| `make ci` | the landing check: bench with coverage and mutants, `reset-xcheck`, `ci-place`, and `signoff run --early` on the placed database |
| `make ir-early` | the early drop analysis on the placed database, fed at the bump points of `signoff/quendar_spe_bumps.toml` |
| `make clock-drift` | each leaf's clock arrival from placement and from global-route estimates, on the global-route database |
| `make bumps` | regenerates the bump feed points from the floorplan |
| `make picture` | the layout picture of the placed database |
| `make reset-xcheck` | four-state Icarus simulation: no control output is unknown after reset |
| `make vt-share` | the Vt mix of a database (`VT_DB`) against the 32% SLVT limit |
| `make layout` | route, fill, threshold-voltage swaps on the routed database (`flow/eco_vt.tcl`), final report and GDS; with `ECO=1` also the timing repair by new cells on the routed database (`flow/eco_route.tcl`), whose detailed routing has not yet run to its end |
| `make signoff` | `make layout`, the whole `signoff run` into `build/signoff/full`, and the project's scripts on the final database |
| `make scan-shift` | flushes a pattern through all 16 chains of a database's netlist (`SCAN_DB`) in Icarus |
| `make power-loads` | standard-cell power at full, partial and idle load from the bench runs on the final netlist, with the two ratios |
| `make ir-margin` | drop per rail at 1.25 times full load from a sign-off run's drop results (`IR_RUN`), at most 3% |
| `make check-final` | outline, utilization, pin sides, scan and layer checks on the final database |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and a Liberty view for each corner in `build/handoff/` |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to
a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | plain-overwrite simulation models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model |
| `tests/cases/` | test inputs and expected results, with their generator `gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS settings and the floorplan, grid, scan and clock-tree scripts |
| `scripts/` | checks and reports on the placed database |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each open item of the sign-off stands in `signoff/pending` with its figure.
The main ones are below.

* Hold misses by 0.97 ps at FF on one endpoint of run 024
  (`g_lane[3].u_lane/product_s3[0][6]`), where the flow's final report,
  from one extraction for both corners, read +1.6 ps. The Vt swaps on
  the routed database have no cell left to slow on that path; a delay
  cell after detailed routing needs the routing repair
  (`flow/eco_route.tcl`, `make layout ECO=1`), whose detailed routing
  works on the whole block and has not yet run to its end. The flow's
  sessions had the slow corner loaded first, which gives the fast
  corner the slow library's arcs of XOR2, XNOR2 and HAxp5; this commit
  loads the fast corner first from the global route on. In a trial of
  the Vt swaps in that order on run 024's filled database, a session
  with the fast corner alone read hold at +1.71 ps (core_clk) and
  +3.70 ps (mesh_clk), and setup at +5.8 ps.
* Two leaf buffers of the sweep clock (`clkbuf_leaf_116` and
  `clkbuf_leaf_119_sweep_clk`) see 356.6 ps of input slew at SS against
  320 ps, at the far end of a 244 um tree net, and one output
  (`u_post_unit/_14496_/Y`) is 0.21 fF over its capacitance limit.
  `flow/clock_split.tcl` buffers such far ends (22 ps at those inputs on
  run 023's global route) and is now on by default; no routed database
  has been made with it yet.
* The flow of this commit has not run whole from a clean checkout. Run
  026 stopped in the global-route stage with a crash of the timer when
  the SDC was read again (mended here), and its tree stage left the core
  clock's port registers 168.7 ps off the mean on that stage's global
  route. The late registers hang on one sweep-clock net of 267 um
  (`clknet_5_27__leaf_sweep_clk`) whose far leaf the global route makes
  160 ps later than the placement estimates do (391 ps of slew at its
  input). Run 024 reused run 022's tree, whose tree stage had run its
  last step in a session of its own. The tree builder places that net's
  driver in the channel under the synapse banks, 150 um from its
  farthest load. Built again from run 026's placement in a session of
  its own with `-no_obstruction_aware`, no sweep-clock buffer had a load
  over 100 um away and the core clock's latest register on the global
  route came 17 ps earlier (621.0 against 638.3 ps at SS, before any
  balance). The flow now builds the tree with that option and the
  clock-net split: on run 026's placement its global-route stage ended
  with the core clock's port registers +31.6 ps and the mesh clock's
  -37.5 ps off the mean at SS (bounds 45.5 and 50 ps), hold met at both
  corners, and setup at -27.1 ps (TNS -288.4 ps), before routing. No
  database has been routed with it.
* The grid puts M7 stripes over the macros, where the specification puts
  the grid on M8 and M9 alone (`grid_layers`).
* Detailed routing took 2 h 22 min on 11 threads in run 024 (1 h 54 min
  on 12 in run 022), most of it in the first three iterations.
* The block is 73,693 cells against a planned 50,000. The remaining
  difference lies in the per-term arithmetic of the eight lanes and in the
  enable flops of the post-trace unit (run 001, run 003).
* The mesh link's flops stand in columns beside their edges since run
  028, which took the flow to the end of the tree stage (599 more cells,
  setup +1.5 ps there); no database with the columns has been routed, and
  run 027, the latest whole run, predates them.
* Five mutants survive the two draws (2 of 30 and 3 of 20), with the
  bench of commit 0b77d51. One changes the post bank collar's fail flag,
  which the plain-overwrite models never raise; one changes how load
  operations count in the pre unit's pending flag, which the load port's
  busy signal already covers; two change the scrub-in-flight flags of
  both trace units, which no run exposes since the scrub always runs
  alone; one starts the first synapse issue a cycle earlier,
  which the specification allows (`nc_sweep_busy` falls a cycle
  sooner). For the other four, no output differed from the RTL's in any
  cycle of the twelve runs.
* An access abandoned by a register-clock reset relies on the reset
  lasting more than two core cycles. The `reset_reg` run holds the reset
  for exactly three register-clock cycles over a read and a write in
  flight; this has run on the RTL only, not on a netlist.
* The scan shift simulation runs without cell delays and adds 100 ps from
  clock to output on the scan flops, so it proves the chains' connection,
  not their timing. The power script's activity also comes from runs
  without delays, so glitch power is left out.
