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

The picture shows the trial placement (run 002): the synapse-bank row under
the north edge, the post-trace banks in the south half, the row table and the
pre-trace macro in the south-west corner. It is drawn by `make picture`
(`scripts/picture.tcl` and `scripts/picture.py`) and reduced to 800 x 500
pixels.

## Status

The design is **not signed off**. The RTL, the reference model, the
self-checking testbench, the constraints of both modes and the flow through
global placement are in place, and the block meets setup at 909 ps at the
slow corner at placement. Clock trees, routing, GDS and the full sign-off run
are not done yet. The figures below come from the runs recorded in `runs/`
on commit `HEAD` of this file's history unless a run names another.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | +8.0 ps at global placement, +64.0 ps at detailed placement (ideal clocks) | 002 |
| Mesh clock setup | no violation | +95.4 ps at global placement | 002 |
| Hold at SS and FF, 8 ps uncertainty | no violation | not measured (no clock tree yet) | |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench, `+test=workload` |
| Synthesized cells | about 50,000 (limit 100,000 planned, 150,000 at synthesis) | 85,384 at RULE_TERMS = 2 | 001 |
| SLVT share of cells | at most 32% | 29.3% of the synthesized cells | 002 |
| Utilization, aspect ratio | 52%, 1.6:1 | 51.7% after placement, 288.144 x 180.090 um core (1.600:1) | 002 |
| Static IR drop at full load | at most 2.4% per rail (3% at 1.25x) | fails: 28% worst on VDD in the early analysis | 002 |
| Idle and partial-load power | at most 15% and 35% of full load | not measured | |
| Scan | 16 chains, full scan | flops swapped to scan flops; chains not stitched in the placed run | 002 |

## Use

The tools are the installed ones: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
the slang front end, OpenROAD, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan with grid and scan swap, global and detailed placement under `build/pd/` |
| `make ci-place` | placement plus the constraint and floorplan checks |
| `make ci` | the landing check: bench with mutants, `ci-place`, and `signoff run --early` on the placed database |
| `make picture` | the layout picture of the placed database |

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
