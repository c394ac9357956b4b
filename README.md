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

The picture shows the final database of run 022, cells coloured by unit:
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
finding or a failing test. `make signoff` has run once from a clean
checkout of commit 2725028 (run 020): it rebuilt the routed database and
GDS from the committed files, ran every check of the sign-off command in
both modes at every corner, and ran the project's scripts. Run 022 routed
the flow of commit c55cb92, which balances the port registers on
global-route estimates at the end of the tree stage, and ran the whole
sign-off command and the project's scripts on it; its tree stage's last
step ran in a session of its own on the saved tree database (see its
record). Function, logic, layout, drop, DRC and LVS checks pass; setup,
hold, port-register skew, one clock pin's slew and data slew miss, and
each miss stands in `signoff/pending`. This commit's flow is that of run
022, with a second balance at the global-route stage behind
`GRT_BALANCE=1`, not yet routed.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | -49.8 ps on core_clk, 90 endpoints, and -21.4 ps on the output ld_rsp_valid (fails); met at TT and FF, and on mesh_clk and reg_clk | 022 |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | -15.6 ps at FF, 30 endpoints; -3.3 ps at SS and -2.2 ps at TT on two input-port paths (fails) | 022 |
| Port registers near their clock's mean arrival | sign-off's ASAP7 bound, 5% of the period (45.5 ps core, 50 ps mesh) | core_clk 55.1 ps (22 of 527 over), mesh_clk 67.9 ps (21 of 577 over) at SS (fails; run 020: 112.8 and 89.5 ps) | 022 |
| Clock pin slew | 60 ps at TT | 60.9 ps, 1 of 8,658 pins over (fails; run 020: 288.3 ps, 21 pins) | 022 |
| Slew and capacitance | Liberty and SDC limits | 10 pins over 320 ps at SS (worst 736.1 ps), one pin 0.88 fF over its capacitance limit (fails; run 020: 70 pins) | 022 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Testbench on the synthesized and final netlists | all 12 runs, 4 starts each | pass, BIST of all twelve macros included | 020 (gatesim) |
| Equivalence, final netlist to synthesis and to RTL | proved | proved (scan_en = 0) | 020 |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,538 by sign-off's count, 67,854 with buffers and ties aside | 020 |
| SLVT share of cells | at most 32% | 25.8% (`make vt-share`) | 020 |
| Utilization, aspect ratio, pin sides | 52% at floorplan, 1.6:1, pins by interface | 52.0% at floorplan, 53.1% final; die 283.824 x 177.390 um (1.600:1); every pin on its edge (`make check-final`) | 020 |
| Routing | M1 to M7, no violation | zero router violations, 822,087 um of wire; routing and LVS checks pass | 020 |
| DRC | no class beyond a stock block's | none on 105 of the die's 522 windows (sign-off's sample) | 020 |
| Static IR drop | at most 3% per rail at 1.25 times full load (2.4% at full load) | VSS 10.2 mV, VDD 9.3 mV at full load, fed at the bump points; at 1.25 times VDD 1.65%, VSS 1.82% (`make ir-margin`) | 022 |
| Idle and partial-load power | at most 15% and 35% of full load | 12.0% and 21.6% (standard cells 4.47, 8.05 and 37.31 mW, extracted parasitics) | 020 (`make power-loads`) |
| Total power at full load | estimate | 81.3 mW with the stated SRAM figures (44 mW); sign-off reads 109.5 mW, adding each macro's Liberty power to them | 020 |
| Scan | 16 chains, full scan | 8,645 scan flops in 16 chains; all 16 flushed on the final netlist in 1,294 cycles (`make scan-shift`) | 020 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 14 of 20 | 020 |
| Coverage | 90% of lines and branches | 100% of 1,297 lines and of 512 branches, the collars' fail branch excluded | 020 |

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

* Timing is not met on the routed database of run 022. Setup misses by
  49.8 ps at the slow corner on 90 endpoints, and the output
  `ld_rsp_valid` by 21.4 ps; hold misses by 15.6 ps at the fast corner on
  30 endpoints that hold repair left for their tight setup, and by 3.3 ps
  at SS on two input-port paths; 10 pins exceed the 320 ps slew limit
  (worst 736.1 ps on a mesh link flop's D pin). Nothing repairs the
  routed database yet: the repair (`flow/eco_route.tcl`, `make layout
  ECO=1`) made its netlist edits on run 018's database, but its detailed
  routing works on the whole block, took as long as routing from
  scratch, and was stopped before its end (run 021).
* Port registers lie up to 55.1 ps (core_clk) and 67.9 ps (mesh_clk) from
  their clock's mean arrival at the slow corner (run 022), against 45.5
  and 50 ps. The tree stage balances them on a global route of its own
  (29.6 and 28.0 ps there), but the global-route stage routes afresh and
  the long clock nets take other paths (62.4 and 80.4 ps at its end). A
  second balance on that stage's own route (`GRT_BALANCE=1`) ended the
  global-route stage at 29.5 and 32.6 ps, with setup -29.7 ps and hold
  -28.1 ps at FF there (run 022's record); it has not been routed.
* One register clock pin exceeds the 60 ps clock slew limit at TT by
  0.9 ps (run 022).
* The grid puts M7 stripes over the macros, where the specification puts
  the grid on M8 and M9 alone (`grid_layers`).
* Detailed routing took 1 h 54 min on 12 threads in run 022 (2 h 04 min
  in run 020), most of it in the first three iterations.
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
