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

The picture shows the final database of run 018, cells coloured by unit:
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
finding or a failing test. The frozen RTL has been taken to a routed
database and GDS (runs 016 to 018) and through every check of the
sign-off command (run 019, in six groups side by side). Function, logic,
layout, drop, DRC and LVS checks pass; setup, hold, port-register skew, clock
slew and data slew miss, and each miss stands in `signoff/pending`. The
figures below name their runs, all made on the RTL of this commit. Run
018's database comes from this commit's flow, except that its clock-tree
step ran before the fix of the scan join in `flow/scan_reorder.tcl` and
its grid was rebuilt on the global-route database; run 017 describes
both. `make signoff` has not yet been run from a clean checkout.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | -117.6 ps on core_clk, 437 endpoints (fails); mesh_clk and reg_clk met | 019 |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | -21.9 ps at FF, -4.2 ps at TT, 9 endpoints (fails) | 019 |
| Port registers near their clock's mean arrival | sign-off's ASAP7 bound, 5% of the period (45.5 ps core, 50 ps mesh) | core_clk 109.3 ps, mesh_clk 80.6 ps at SS (fails) | 019 |
| Clock pin slew | 60 ps at TT | 377.4 ps, 26 of 8,658 pins over (fails) | 019 |
| Slew and capacitance | Liberty and SDC limits | 145 pins over 320 ps at SS (fails) | 019 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Testbench on the synthesized and final netlists | all 12 runs, 4 starts each | pass, BIST of all twelve macros included | 019 (gatesim) |
| Equivalence, final netlist to synthesis and to RTL | proved | proved (scan_en = 0) | 019 |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,538 by sign-off's count (73,693 in the synthesis report) | 019, 016 |
| SLVT share of cells | at most 32% | 25.6% (`make vt-share`) | 018 |
| Utilization, aspect ratio, pin sides | 52% at floorplan, 1.6:1, pins by interface | 52.0% at floorplan, 53.0% final; die 283.824 x 177.390 um (1.600:1); every pin on its edge (`make check-final`) | 018 |
| Routing | M1 to M7, no violation | zero router violations, 828,956 um of wire; routing and LVS checks pass | 018, 019 |
| DRC | no class beyond a stock block's | none on 105 of the die's 522 windows (sign-off's sample) | 019 |
| Static IR drop | at most 3% per rail at 1.25 times full load (2.4% at full load) | 1.45% (10.2 mV) at full load, fed at the bump points; at 1.25 times VDD 1.48%, VSS 1.82% (`make ir-margin`) | 019 |
| Idle and partial-load power | at most 15% and 35% of full load | 11.8% and 21.4% (standard cells 4.40, 8.01 and 37.44 mW, extracted parasitics) | 018 (`make power-loads`) |
| Total power at full load | estimate | 81.4 mW with the stated SRAM figures (44 mW); sign-off reads 109.6 mW, adding each macro's Liberty power to them | 018, 019 |
| Scan | 16 chains, full scan | 8,645 scan flops in 16 chains (13 x 614 or 615, 2 x 288, 79); all 16 flushed on the final netlist (`make scan-shift`) | 018 |
| Mutants | 26 of 30, 14 of 20 | both draws pass | 019 |
| Coverage | 90% of lines and branches | 99.4% and 99.2%, the collars' fail branch excluded | 019 |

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
| `make layout` | route, fill, final report and GDS; with `ECO=1` also the timing repair on the routed database (`flow/eco_route.tcl`), whose detailed routing has not yet run to its end |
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

* Timing is not met on the routed database (run 019). Setup misses by
  117.6 ps at the slow corner on 437 endpoints, mostly paths into the
  synapse banks' write data that carry HB4 hold cells placed before
  routing, which take about 250 ps each at the slow corner. Hold misses by
  21.9 ps at the fast corner on 9 endpoints, and 145 pins exceed the
  320 ps slew limit at the slow corner. The repair on the routed database
  (`flow/eco_route.tcl`, `make layout ECO=1`) fails in the resizer
  (RSZ-0074, or a crash in its unbuffer move) and is not yet part of the
  flow.
* The port registers of `mesh_clk` lie up to 80.6 ps from their clock's
  mean arrival at the slow corner in the final database (run 018); the
  `core_clk` ones up to 40.1 ps.
* `make signoff` has not yet run from a clean checkout. The database of
  run 018 was made by this commit's flow with two steps on the
  global-route database (run 017): a fix of one scan join that the chain
  reordering had made on a shared buffer, now fixed in the script, and the
  grid of this commit built in place of the floorplan's.
* The grid puts M7 stripes over the macros, where the specification puts
  the grid on M8 and M9 alone (`grid_layers`).
* Detailed routing took 1 h 52 min on 12 threads, three quarters of it in
  the first three iterations.
* The block is 73,693 cells against a planned 50,000. The remaining
  difference lies in the per-term arithmetic of the eight lanes and in the
  enable flops of the post-trace unit (run 001, run 003).
* The mesh link's flops are not held to columns beside their edges, as the
  plan asks.
* Several mutants survive each draw although both draws pass their bars.
  The survivors in the trace units' scrub and pending-entry logic change
  only timing or idle outputs and have no better test yet.
* An access abandoned by a register-clock reset relies on the reset
  lasting more than two core cycles; no check covers that case.
* The scan shift simulation runs without cell delays and adds 100 ps from
  clock to output on the scan flops, so it proves the chains' connection,
  not their timing. The power script's activity also comes from runs
  without delays, so glitch power is left out.
