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

![Placed block, cells coloured by unit](doc/images/quendar_spe_placed.png)

The picture shows the trial placement of run 004, cells coloured by unit:
lanes green, post-trace unit red, pre-trace unit orange, sequencer purple,
synapse array blue, load port teal, mesh link yellow, registers brown. The
eight synapse banks form the row under the north edge, the post-trace banks
lie in the south half, the row table and the pre-trace macro in the
south-west corner. It is drawn by `make picture` (`scripts/picture.tcl` and
`scripts/picture.py`) and reduced to 800 x 500 pixels.

## Status

The design is **not signed off**. The RTL is frozen for the trial layout.
The reference model, the self-checking testbench, the constraints of both
modes and the flow through detailed placement are in place, and the block
meets setup at 909 ps at the slow corner with ideal clocks. A trial clock
tree misses hold at the fast corner, routing, GDS and the whole sign-off
run are not done, and the drop on VSS misses its limit. The figures below
come from the runs recorded in `runs/`. Runs 004 and 015 were made on the
RTL of commit 7590854, which differs from this commit's RTL only by one
declaration moved ahead of its use in `spe_pre_unit.sv`. The other runs
name the netlists or databases that they used.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | +10.2 ps at detailed placement (ideal clocks) | 004 |
| Mesh clock setup | no violation | +124.2 ps at detailed placement | 004 |
| Register clock setup | no violation | +5,329.5 ps at detailed placement | 004 |
| Hold at SS and FF, 8 ps uncertainty | no violation | after the clock tree: +10.1 ps at SS, -27.1 ps at FF on core_clk (fails); setup +1.0 ps | 015 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,693 at RULE_TERMS = 2 (109,932 at 3 before trimming) | 001, 003 |
| SLVT share of cells | at most 32% | 26.2% of placed cells (`make vt-share`) | 004 |
| Utilization, aspect ratio | 52%, 1.6:1 | 52.0% at floorplan, core 280.368 x 175.230 um (1.600:1) | 004 |
| Static IR drop at full load | at most 2.4% per rail (3% at 1.25x) | early analysis: VDD 1.36%, VSS 5.47% (fails) | 005 |
| Idle and partial-load power | at most 15% and 35% of full load | not measured | |
| Scan | 16 chains, full scan | 8,645 scan flops stitched into 16 chains after global placement; no shift simulation yet | 004 |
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
| `make vt-share` | the Vt mix of a placed database against the 32% SLVT limit |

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

* The clock tree of the frozen netlist (run 015) leaves 277.8 ps of hold
  TNS at the fast corner, on scan paths from the ungated register tree into
  lane leaves under the sweep gate. Global route of the earlier netlist
  (runs 011 and 014) reached zero overflow, but clock nets that cross the
  bank row detour around it and setup fell to -223.6 ps before repair. No
  detailed route or GDS exists yet, so the layout, timing and deck checks
  have not run.
* The drop on VSS reads 5.47% at full load against 2.4%, worst on the west
  side, which has no VSS pad over it (run 005). The sign-off power check
  also adds each macro's Liberty clock power to the stated figures, which
  would read 10.2%.
* The block is 73,693 cells against a planned 50,000. The remaining
  difference lies in the per-term arithmetic of the eight lanes and in the
  enable flops of the post-trace unit (run 001, run 003).
* The mesh link's flops are not held to columns beside their edges, as the
  plan asks.
* Several mutants survive each draw although both draws pass their bars.
  The survivors in the trace units' scrub and pending-entry logic change
  only timing or idle outputs and have no better test yet.
* Gate-level simulation, the scan shift simulation and the power scripts
  are not written yet. The four-state reset simulation (`make
  reset-xcheck`, Icarus) runs on the RTL only.
