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
finding or a failing test. The frozen RTL has been placed, given clock
trees and scan, and routed globally (runs 016 and 017); the detailed
route, the final database and the sign-off run on it are recorded in
runs/ as they complete. The figures below name their runs. Runs 016 and
017 were made on the RTL of this commit; their flow scripts are this
commit's but for two steps on the global-route database described in run
017.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | +0.6 ps after the clock tree; -101.1 ps at global route (fails) | 016, 017 |
| Mesh clock setup | no violation | +27.7 ps at global route | 017 |
| Register clock setup | no violation | +5,009.9 ps at global route | 017 |
| Hold at SS and FF, 8 ps uncertainty | no violation | +10.0 ps at FF after the clock tree; -17.6 ps at FF at global route (fails) | 016, 017 |
| Port registers near their clock's mean arrival | sign-off's ASAP7 bound, 5% of the period or 30 ps | core_clk -41.2 ps, mesh_clk -88.2 ps at global route (mesh fails) | 017 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,693 at RULE_TERMS = 2 (109,932 at 3 before trimming) | 001, 016 |
| SLVT share of cells | at most 32% | 25.6% at global route | 017 |
| Utilization, aspect ratio | 52%, 1.6:1 | 52.0% at floorplan, core 280.368 x 175.230 um (1.600:1) | 016 |
| Static IR drop at full load | at most 2.4% per rail (3% at 1.25x) | early analysis: VDD 0.65%, VSS 0.90%; 1.27% and 1.63% with each macro's Liberty power added | early analysis on run 016's placement |
| Idle and partial-load power | at most 15% and 35% of full load | 12.4% and 15.3% on the placed netlist with placement estimates (not signed off: no clock tree, no extraction) | `make power-loads` on run 016's placement |
| Scan | 16 chains, full scan | 8,645 scan flops in 16 chains (13 x 614 or 615, 2 x 288, 79); `make scan-shift` flushes all 16 on the placed database | 016 |
| Mutants | 26 of 30, 14 of 20 | both draws pass | landing check |
| Coverage | 90% of lines and branches | 99.4% and 99.2%, the collars' fail branch excluded | landing check |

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
| `make bumps` | regenerates the bump feed points from the floorplan |
| `make picture` | the layout picture of the placed database |
| `make reset-xcheck` | four-state Icarus simulation: no control output is unknown after reset |
| `make vt-share` | the Vt mix of a database (`VT_DB`) against the 32% SLVT limit |
| `make layout` | route, timing repair on the routed database (`flow/eco_route.tcl`), fill, final report and GDS |
| `make signoff` | `make layout`, the whole `signoff run` into `build/signoff/full`, and the project's scripts on the final database |
| `make scan-shift` | flushes a pattern through all 16 chains of a database's netlist (`SCAN_DB`) in Icarus |
| `make power-loads` | standard-cell power at full, partial and idle load from the bench runs on the final netlist, with the two ratios |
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
  (`flow/eco_route.tcl`, `make layout ECO=1`) stops in the resizer
  (RSZ-0074) and is not yet part of the flow.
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
