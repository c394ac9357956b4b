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

The picture shows the final database of run 027, cells coloured by unit:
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
finding or a failing test.

`make signoff` has run to its end from a clean checkout twice: of commit
2725028 (run 020) and of commit 3609e25 (run 027). Run 027 rebuilt the
routed database and GDS from the committed files in 3 h 59 min on 12
threads, ran every check of the sign-off command in both modes at every
corner, and ran the project's scripts. Function, logic, layout, clocks,
electrical (slew and capacitance clean at every corner for the first
time), drop, DRC and LVS checks pass, and setup is met at every corner
(+5.4 ps at SS). Open: hold misses by 7.65 ps at FF on two mesh link
inputs and by 1.46 ps at SS on one scan path of the mesh link, each in
`signoff/pending`; the run record (`runs/signoff.csv`) is written only by
a run that passes.

Run 032 (`make signoff NUM_CORES=12` from a clean checkout of commit
67083ad, `runs/032_make_signoff_clean_checkout.rst`) is the first whole
run with the stacked grid over the macros and the mesh link columns. It
routed clean and passed 19 groups, the grid check among them, with setup
met at every corner and both link directions' port registers within
bound, but ended `SIGNOFF FAIL`: a repair split the `scan_out[14]` net
and left the port's name on the internal half, which the final Verilog
merges with the port (structure); equivalence to synthesis fails on two
link registers and gate-level simulation on one `mesh_w_out` bit, so
power and drop could not run; equivalence to the RTL, three slew pins
and hold (-7.35 ps at SS on one scan input) fail too. With that net
renamed in a copy of run 032's final database, structure, equivalence
to synthesis and to the RTL, gate-level simulation (24 of 24) and the
scan flush pass;
this commit's flow renames such nets (`flow/port_net_names.tcl`) and
`make check-final` fails on any left. The table below therefore keeps
run 027's figures.

Run 033 (`make signoff NUM_CORES=12`, flow of commit 43215e5,
`runs/033_make_signoff_advance_scan_margin.rst`) carries three changes
over run 032: a global-route step that clocks a register earlier when it
launches near-failing paths and has room at its inputs
(`flow/advance_registers.tcl`; it took `u_sweep_seq/post_read_valid`,
the source of run 027's worst setup class, out of the worst 20), 20 ps
more hold on the scan inputs in the flow's SDC only, and a slew guard in
the routed Vt step. Its global-route stage read setup -24.1 ps and hold
+1.5 ps at FF (run 032: -30.4 and -10.6 ps) with 0 overflow. It routed
with 0 violations in 1 h 41 min; after the Vt swaps its own extracted
report reads setup +5.3 ps at SS (-34.6 ps before them, run 032: -48.4),
hold +14.8 ps at SS and +1.5 ps at FF, and no pin over the slew guard,
but the load port's port registers stand +48.5 ps off core_clk's mean,
past sign-off's 45.5 ps. Its sign-off had not ended when this commit was
made; by then slack (every corner, both modes), electrical, structure,
equivalence, gate-level simulation (24 of 24), power, drop, grid and LVS
had passed, and rebuilt had failed on the Liberty views, which are still
run 027's.

The figures below come from run 027, commit 3609e25's flow, unless the
Run column names another. Run 032 carried the mesh link columns of run
028 (`flow/mesh_columns.tcl`) and the grid over the macros by via stacks
instead of M7 stripes (run 029, `flow/pdn_macro_stacks.tcl`) through a
whole run, which did not pass sign-off (above).
The stages are keyed on the content of their inputs, so that `make`
redoes exactly the stages whose inputs changed.

The table below sets each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | no violation | +5.4 ps at SS, +131.3 ps at TT, +205.7 ps at FF in the functional mode; +721.5 ps at SS in shift (passes; run 024: +5.8 ps) | 027 |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | -7.65 ps at FF on 2 of 19,038 endpoints (mesh link inputs), -1.46 ps at SS on one mesh scan path, in both modes (fails); +1.03 ps at TT (run 024: -0.97 ps at FF, 1 endpoint) | 027 |
| Port registers near their clock's mean arrival | sign-off's ASAP7 bound, 5% of the period (45.5 ps core, 50 ps mesh) | 32.2 ps (core_clk) and 35.8 ps (mesh_clk) worst at SS, within bound (passes; run 024: 41.2 ps) | 027 |
| Clock pin slew | 60 ps at TT | 52.6 ps (passes; run 024: 59.6 ps) | 027 |
| Slew and capacitance | Liberty and SDC limits | no pin over a limit at any corner; worst slew 317.0 ps against 320 at SS, worst capacitance 22.71 fF against 23.04 at FF (passes; run 024: 2 slew pins, 1 capacitance pin) | 027 |
| Sweep of a full table with rated post spikes | at most 2,080 cycles | 2,065 cycles (`bench_sweep_cycles`) | bench `+test=workload` |
| Testbench on the synthesized and final netlists | all 12 runs, 4 starts each | pass with the bench of commit 0b77d51, BIST of all twelve macros included (24 of 24); this commit's bench, with the two BIST fault runs, also passes 24 of 24 on run 027's netlists | 027 (gatesim) |
| Equivalence, final netlist to synthesis and to RTL | proved | proved (scan_en = 0) | 027 |
| Synthesized cells | about 50,000 (sign-off limit 150,000) | 73,538 by sign-off's count, 67,854 with buffers and ties aside; 75,591 placed | 027 |
| SLVT share of cells | at most 32% | 26.0% (`make vt-share`) | 027 |
| Utilization, aspect ratio, pin sides | 52% at floorplan, 1.6:1, pins by interface | 52.0% at floorplan, 53.0% final; die 283.824 x 177.390 um (1.600:1); every pin on its edge (`make check-final`) | 027 |
| Routing | M1 to M7, no violation | zero router violations, 814,907 um of wire, 962,788 vias; routing and LVS checks pass | 027 |
| DRC | no class beyond a stock block's | none on 105 of the die's 522 windows (sign-off's sample) | 027 |
| Static IR drop | at most 3% per rail at 1.25 times full load (2.4% at full load) | VSS 13.06 mV (1.87%), VDD 9.89 mV at full load, fed at the bump points; at 1.25 times VDD 1.77%, VSS 2.33% (`make ir-margin`) | 027 |
| Idle and partial-load power | at most 15% and 35% of full load | 12.4% and 21.9% (standard cells 4.64, 8.21 and 37.45 mW, extracted parasitics) | 027 (`make power-loads`) |
| Total power at full load | estimate | 81.4 mW with the stated SRAM figures (44 mW); sign-off reads 109.4 mW, adding each macro's Liberty power to them | 027 |
| Scan | 16 chains, full scan | 8,645 scan flops in 16 chains; all 16 flushed on the final netlist in 1,294 cycles (`make scan-shift`) | 027 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 17 of 20 (run 027, bench of commit 0b77d51: 28 and 17) | RTL, with this commit's bench |
| Coverage | 90% of lines and branches | 100% of 1,305 lines and of 520 branches, nothing excluded (run 027's bench: 1,297 and 512, the collars' fail branch excluded) | RTL, with this commit's bench |

## Use

The tools are the installed ones: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
the slang front end, OpenROAD, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan with grid and scan swap, global and detailed placement under `build/pd/` |
| `make ci-place` | placement plus the constraint and floorplan checks |
| `make ci` | the landing check: bench with coverage and mutants, the BIST runs with misplaced faults, `reset-xcheck`, `ci-place` (with `check-mesh-link`), `signoff run --early` on the placed database, and `check-stage-keys` |
| `make ir-early` | the early drop analysis on the placed database, fed at the bump points of `signoff/quendar_spe_bumps.toml` |
| `make clock-drift` | each leaf's clock arrival from placement and from global-route estimates, on the global-route database |
| `make bumps` | regenerates the bump feed points from the floorplan |
| `make picture` | the layout picture of the placed database |
| `make reset-xcheck` | four-state Icarus simulation: no control output is unknown after reset |
| `make vt-share` | the Vt mix of a database (`VT_DB`) against the 32% SLVT limit |
| `make layout` | route, fill, threshold-voltage swaps on the routed database (`flow/eco_vt.tcl`), final report and GDS; with `ECO=1` also the timing repair by new cells on the routed database (`flow/eco_route.tcl`), whose detailed routing has not yet run to its end |
| `make signoff` | `make layout`, `make handoff`, the whole `signoff run` into `build/signoff/full`, and the project's scripts on the final database |
| `make rc-compare` | global-route estimates against extraction, net by net and per layer, on a routed variant (run 030) |
| `make check-mesh-link` | two flops per bit on each mesh link direction, the reset gate the only logic between them (`LINK_DB`) |
| `make stage-keys` | keys the stages of a build folder made before stages were keyed, taking its results as made from the checkout's files |
| `make check-stage-keys` | the stage keys on a database changed under its old date and on an unreadable key file (`tests/cases/stage_key_bad.sh`) |
| `make scan-shift` | flushes a pattern through all 16 chains of a database's netlist (`SCAN_DB`) in Icarus |
| `make power-loads` | standard-cell power at full, partial and idle load from the bench runs on the final netlist, with the two ratios |
| `make ir-loads` | static drop per rail at each load and at 1.25 times full load, from the instance power that `power-loads` wrote, with a drop map of each rail |
| `make ir-margin` | `ir-loads`, then the drop per rail at 1.25 times full load from a sign-off run's drop results (`IR_RUN`), at most 3% |
| `make check-final` | outline, utilization, pin sides, scan and layer checks on the final database |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and a Liberty view for each corner in `build/handoff/` |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to
a cache folder; every result is rebuilt from committed files.

Each layout stage, from synthesis to GDS, runs again only when its key
changes (`scripts/stage_key.py`, keys in `results/.../keys/`). The key is
a hash of the settings ORFS resolves for the stage, of the scripts it runs
and sources, of the constraints, RTL and kit files named by those
settings, and of the files it reads from the stage before. File dates play
no part, so a build folder restored beside a fresh clone is reused as it
is, and a database changed after its stage ran is made again. `NUM_CORES`
is one of the settings: a build with another thread count starts again
from synthesis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | plain-overwrite simulation models of the four SRAM macros, with run-time fault injection for the BIST runs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model |
| `tests/cases/` | test inputs and expected results, with their generator `gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS settings and the floorplan, grid, scan and clock-tree scripts |
| `scripts/` | checks and reports on the placed database |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, power at the three loads, integration notes, release notes |
| `handoff/` | the committed LEF abstract and Liberty views, which every whole run rebuilds and compares |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each open item of the sign-off stands in `signoff/pending` with its figure.
The main ones are below.

* Hold. Run 027 missed on the mesh link (at FF `mesh_w_in[143]` and
  `[141]`, -7.65 ps; at SS one link scan hop, -1.46 ps). Run 032, with the
  link flops in columns along their edges, had no link endpoint short of
  hold, but missed by 7.35 ps at SS on `scan_in[11]` to
  `u_load_port/request_wdata[96]/SI`, which its global-route stage read
  as met; the port drives the scan pin over a long wire, and the Vt swaps
  find no cell to slow on it. This commit's flow asks 20 ps more hold on
  the scan inputs at the tree and global-route stages (run 033, not yet
  routed). A delay cell after detailed routing needs the routing repair
  (`flow/eco_route.tcl`, `make layout ECO=1`), whose detailed routing has
  not yet run to its end.
* Setup is met at every corner of run 027 only after the Vt swaps on the
  routed database (-54.2 ps before them, +5.4 ps after, 119 cells to
  SLVT); the global-route stage ends at -27.1 ps (TNS -288.4 ps).
* The grid of run 027 put M7 stripes over the macros, where the
  specification puts the grid on M8 and M9 alone (`grid_layers`). Since
  run 029 each macro rail joins M8 by via stacks with pads on M5 to M7
  only at the stacks (88.9 um2 of M7 against 677.9). Run 032 routed it
  with sign-off's grid check passing (7 of 7) and a drop at full load of
  1.11% (VDD) and 1.43% (VSS) on its final database with the port net
  renamed; a whole run that passes sign-off has yet to carry it.
* The global-route estimates do not yet serve clock and signal nets at
  once: the platform's layer values put the clock arrivals 43 to 57 ps
  late (run 030), and values fitted to the clock nets put them within
  8 ps but the data paths 140 ps short (run 031). A split estimate,
  clock nets with their fitted values and signal nets with the
  platform's (`make rc-compare RC_CLOCK_LAYER_FILE=flow/parasitics_clock.tcl`),
  put run 033's global-route means at 466.8 and 375.1 ps at SS against
  509.4 and 429.3 with the platform's values and 465.2 and 369.4 from its
  own extraction, but read setup 31.5 ps better than extraction (the
  platform's values: 10.5 ps); the flow does not use it yet.
* Detailed routing took 1 h 55 min on 12 threads in run 027 (2 h 22 min
  on 11 in run 024), most of it in the first three iterations.
* The block is 73,693 cells against a planned 50,000. The remaining
  difference lies in the per-term arithmetic of the eight lanes and in the
  enable flops of the post-trace unit (run 001, run 003).
* The mesh link's flops stand in columns beside their edges since run
  028. Run 031 routed that placement with the layer values fitted in run
  030 (not a whole run: run 027's grid, no GDS checks). Sign-off's timing
  groups on it found no hold miss on the link in either mode (run 027:
  three), both link directions' port registers within bound (+39.1 and
  -22.3 ps), and the global-route stage's clock arrivals within 8 ps of
  the routed ones. Its setup missed by 15.5 ps at SS after the Vt swaps
  (-142.8 ps before them), hold by 3.69 ps at FF on three lane LFSR
  endpoints, and slew on 43 pins at SS: the fitted values, those of the
  clock nets, read signal nets 10% light, and the stage repaired against
  them. This commit's flow therefore keeps the platform's layer values.
* Run 027's worst setup paths before the Vt swaps mostly start at one
  flop, `u_sweep_seq/post_read_valid`, clocked 83 ps after the post
  banks it writes (`runs/027_setup_classes.rst`). Since run 033 the
  global-route stage clocks it one tree level earlier
  (`flow/advance_registers.tcl`), and the stage's worst 20 paths then
  start at `u_regs` (ungated, 140 to 157 ps after the lanes it feeds) and
  at `u_sweep_seq/select_bank_s1`. A trial second round of the step after
  the stage's repair left setup at -24.1 ps: the `u_regs` registers are
  port registers, which the step leaves alone, and `select_bank_s1`'s
  tree net two levels up lies out of its 60 um reach.
* Four mutants survive the two draws of the mutants check on the RTL with
  this commit's bench (1 of 30 and 3 of 20). The fifth survivor of run 027,
  the post bank collar's fail flag held at 0, is caught by the `bist` run,
  whose stuck-at fault in `u_post_bank[1]` that flag must report. Three of
  the four are equivalent, and the fourth changes only the sweep's length.
  The counts below come from a monitor bound into the RTL in a separate
  simulation of the twelve runs, which is not part of the bench.
  * Mutant 25 counts a load write instead of a load read in stage s3 of the
    pre unit's pending flag. The flag leaves the unit only through the
    sweep start, which also waits for the load port's busy signal, and a
    load operation is in the pre unit's pipeline only while the load port
    holds its request. Busy is therefore 1 in every cycle in which the
    mutant changes the flag. Step 5 of the `epoch` run accepts a pre-trace
    load write or read and starts an epoch handshake 0 to 7 cycles later.
    The flag differed in 12 cycles of that step and in one of `hazards`
    step 5, each time with busy at 1, and every run passes with the
    mutant.
  * Mutants 91 and 106 drop one stage (s2 in the post unit, s0 in the pre
    unit) from the flag that keeps a scrub running while its operations are
    in flight. The flag counts only after the scrub's last operation has
    issued. Nothing else enters a trace unit during its scrub, because pre
    spikes and loads are held off and post spikes wait behind the scrub.
    From the ninth operation on, each scrub operation therefore issues
    exactly two cycles after the one before, at the edge at which the entry
    of the operation three before it is written back, so the last one
    trails the one before it by two stages. That covers the dropped stage.
    Over the 239 scrubs of the twelve runs the gap was always two cycles,
    and the dropped term never decided the flag.
  * Mutant 93 leaves the entries out of the post unit's flag for updates of
    the closing epoch. The first synapse issue then comes a cycle or two
    earlier, in the cycle in which the last such entry is written back, and
    the first post read still finds it in the bank. Sweeps end a cycle
    sooner, for example in the `rule` and `hazards` runs (253 against 254
    cycles in the first sweep of `rule`). The specification bounds the
    sweep's length and lets its first read wait only for the closing
    epoch's writes, which both meet, so no test written from it can tell
    them apart. It remains a survivor.
* An access abandoned by a register-clock reset relies on the reset
  lasting more than two core cycles. The `reset_reg` run holds the reset
  for exactly three register-clock cycles over a read and a write in
  flight; it passes on both netlists of run 027 (gatesim).
* The scan shift simulation runs without cell delays and adds 100 ps from
  clock to output on the scan flops, so it proves the chains' connection,
  not their timing. The power script's activity also comes from runs
  without delays, so glitch power is left out.
