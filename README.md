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

The picture shows the final database of run 041, cells coloured by
unit:
lanes green, post-trace unit red, pre-trace unit orange, sequencer purple,
synapse array blue, load port teal, mesh link yellow, registers brown,
macros dark grey. The eight synapse banks form the row under the north
edge, the two post-trace banks lie in the south half, the row table and
the pre-trace macro in the south-west corner; the mesh link's flops
stand in columns along the west and east edges. It is drawn by
`scripts/picture.tcl` and `scripts/picture.py` (`make picture` draws the
placed database; this one ran the two scripts with `PICTURE_DB` set to
the final `6_final.odb`) and reduced to 800 x 500 pixels with
ImageMagick's `convert -resize 800x500`.

## Status

Release 1.1 is commit 2d27f9e (`doc/release.rst`). Its layout is run 041
(`runs/041_port_buffers_far_loads.rst`), made by `make layout
NUM_CORES=12` and `make handoff NUM_CORES=12` in one clone on an empty
build folder, with every stage current under commit e69fb02 and under
the release commit. On that database `signoff run --record` wrote
`runs/signoff.csv` and ended in `SIGNOFF PASS`, and `signoff run
--release` with the views of the release commit ended in `SIGNOFF PASS`
under the release bars, with 30 groups passing in both modes at every
corner, frozen, antenna, levels and faults not applicable, nothing held
open, and the record's 17 figures equal to `runs/signoff.csv`. The project's scripts on the same
database (`make -k signoff-scripts`: reset-xcheck, check-final,
scan-shift, power-loads, ir-margin, vt-share, check-mesh-link) all
pass. `signoff/pending` is empty. Figures in this README, the release
notes, the integration notes and the power notes are run 041's unless
another run is named.

Commit 87bad8a, after release 1.1, adds step 7 to the bench's
`reset_core` run: a trace in each of the 256 pre-trace words and each of
the 256 post-trace groups, read back, a core reset, and every word read
again after the clear. It changes only test inputs in `tests/cases/`; the
RTL, constraints, flow and views are those of release 1.1. On that
commit `.ci/run` passed on a clean clone (bench 17 of 17 items, coverage
3 of 3, mutants 2 of 2). Run 042 (`runs/042_reset_core_step7.rst`) made
the layout again at commit ac4b130 with `make layout NUM_CORES=12`,
`make handoff NUM_CORES=12` and `make signoff NUM_CORES=12` on an empty
build folder. Every stage gave run 041's result, the whole `signoff
run` ended in `SIGNOFF PASS` (30 groups; gatesim 24 of 24, step 7
included, on both netlists; rebuilt and record equal to the committed
views and `runs/signoff.csv`), and the project's scripts all passed.

The RTL carries five mends made after release 1.0, each with a test that
fails without it (design review findings P1 to P5): load reads counted
from their acceptance, post spikes taking turns with the scrub in a queue
of 104, a row queue of 16, the BIST start closing the ports at once, and
post spikes on one word applied one every two cycles, so that the
backlog of a worst-case sweep drains under the rated stream. Release 1.0
(commit 37fea4e, run 036) carries all five defects, and release 1.1
replaces it.

Run 040's layout of the same RTL failed sign-off on a bare scan input and
on far loads over the slew limit. The global-route stage now mends both
before detailed routing. Every data port still joined to logic at its end
gets a buffer by its pin (`flow/port_buffers.tcl`), and nets of 16 loads
or more are held to 224 ps of slew on the worse of the placement and
global-route estimates, their far loads split off in groups with buffers
of their own (`flow/far_loads.tcl`, 106 buffers in run 041). The worst
slew at sign-off is 298.8 ps against 320 ps. The Vt step swaps the leaf
buffers of port registers from 30 ps off the mean, and names each port's
net after its port before the netlist is written
(`flow/port_net_owners.tcl`).

The RTL was frozen at commit 3d1c1ae, whose netlist of 73,693 cells set
the outline: die 283.824 x 177.390 um (50,347.5 um2), core 280.368 x
175.230 um, 52.0% utilization at floorplan. It has changed since only
for the five mends above, each with a test that fails without it. A
later RTL change needs a reason from a report, a review finding or a
failing test.

The stages are keyed on the content of their inputs, so that `make`
redoes exactly the stages whose inputs changed.

The targets of the specification, each with its limit and the figure
that release 1.1 signed off, are set out in the Quendar-SPE release
notes, section 2 (`doc/release.rst`). The fakeram macros are timed at
every corner with their only Liberty view, the typical one, so every
figure of a path that ends or starts at a macro is an estimate.

## Use

The tools are the installed ones: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
the slang front end, OpenROAD, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan with grid and scan swap, global and detailed placement under `build/pd/` |
| `make ci-place` | placement plus the constraint and floorplan checks |
| `make ci` | the landing check: bench with coverage and mutants, the BIST runs with misplaced faults, `reset-xcheck`, `ci-place` (with `check-mesh-link`), `signoff run --early` on the placed database, `check-stage-keys` and the excerpt script's bad case |
| `make ir-early` | the early drop analysis on the placed database, fed at the bump points of `signoff/quendar_spe_bumps.toml` |
| `make clock-drift` | each leaf's clock arrival from placement and from global-route estimates, on the global-route database |
| `make bumps` | regenerates the bump feed points from the floorplan |
| `make picture` | the layout picture of the placed database |
| `make reset-xcheck` | four-state Icarus simulation: no control output is unknown after reset |
| `make vt-share` | the Vt mix of a database (`VT_DB`) against the 32% SLVT limit |
| `make layout` | route, fill, threshold-voltage swaps on the routed database (`flow/eco_vt.tcl`), final report and GDS |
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
| `make path-excerpts` | the worst setup and hold path of each clock, mode and corner of a whole sign-off run (`EXCERPT_RUN`), as `runs/NNN_worst_paths.rst` is written |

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

Nothing stands in `signoff/pending`. The open items below are the
project's own findings and limits (the design review's closure findings
C1, C3 and C8 among them).

* Sign-off's DRC runs on a sample of 105 of the die's 522 windows, and
  only that sample ran on run 041's GDS. Three more draws of 105
  (`--only drc --seed 1` to `3`) on run 035's GDS (release 1.0) found 0
  violations; their union with the sample was not counted.
* Setup is met only after the Vt swaps on the routed database: in run
  041 the flow's own extraction read -61.4 ps at SS before them and
  +2.3 ps after (52 cells to SLVT, 19 to RVT; SLVT share 24.9%), and
  sign-off +2.30 ps. The global-route stage ends at +0.2 ps on its
  estimates.
* core_clk's port registers are held within sign-off's 45.45 ps by the
  Vt step's clock leaf swaps (`flow/eco_vt_clock.tcl`), which take every
  leaf and parent buffer they can to a faster flavour while port
  registers stand over 30 ps off the mean. In run 041 they swapped 11
  buffers and left four leaves of `core_clk_regs` and `load_clk` at
  +30.3 to +32.3 ps with no faster flavour; sign-off reads 32.3 ps at FF,
  13.2 ps inside the bound.
* The global-route estimates do not yet serve clock and signal nets at
  once: the platform's layer values put the clock arrivals 44 to 60 ps
  late (run 033), and values fitted to the clock nets put them within
  8 ps but the data paths 140 ps short (run 031). A split estimate,
  clock nets with their fitted values and signal nets with the
  platform's (`make rc-compare RC_CLOCK_LAYER_FILE=flow/parasitics_clock.tcl`),
  put run 033's global-route means at 466.8 and 375.1 ps at SS against
  509.4 and 429.3 with the platform's values and 465.2 and 369.4 from its
  own extraction, but read setup 31.5 ps better than extraction (the
  platform's values: 10.5 ps); the flow does not use it yet.
* Detailed routing took 56 min on 12 threads in run 041 (36.2 GB), and
  the global-route stage 42 min. Run 040 went from an empty build folder
  to GDS and views in 2 h 21 min on 12 threads.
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
* Two repairs of the routed database stay in the tree, and no make
  target calls them. `flow/eco_repair.tcl` with
  `flow/eco_detail_route.tcl` buffers bare ports and far loads over the
  slew limit and routes every signal net again, which cost run 040 28 to
  38 ps of setup; it runs as `make layout ECO=1` at commit 94f657b.
  `flow/eco_route.tcl` puts in hold and setup cells and has not run to
  its end; it runs as `make layout ECO=1` at commit 7bf116f.
* Hold at FF has 0.94 ps of margin in run 041 (`nc_pre_axon[3]` to
  `u_pre_unit/staging_axon[3]`, through an RVT input buffer and an RVT
  AO21, so the Vt step has no slower flavour for it), and setup at SS
  2.30 ps (`clear_index[7]` into `wd_in[212]` of post bank 0).
* The block is 76,706 cells by sign-off's count against a planned 50,000
  (the frozen RTL: 73,693). The remaining
  difference lies in the per-term arithmetic of the eight lanes and in the
  enable flops of the post-trace unit (run 001, run 003).
* Four mutants survive the two draws of the mutants check on the RTL with
  this commit's bench (1 of 30 and 3 of 20). The fifth survivor of run 027,
  the post bank collar's fail flag held at 0, is caught by the `bist` run,
  whose stuck-at fault in `g_bank[1].u_post_bank` that flag must report.
  Two of the four are equivalent. The other two move the end of a scrub or
  the first issue of a sweep by one to three cycles and leave the traces and
  synapses within what the specification allows. The counts below come from
  a monitor bound into the RTL in a separate simulation of the twelve runs,
  which is not part of the bench, and from the twelve runs repeated with
  each mutant written into the RTL, all with the bench as it stood before
  `reset_core` step 7 (commit 3a685b0); they were not taken again with
  step 7, under which the mutants check finds the same four survivors.
  * Mutant 25 counts a load write instead of a load read in stage s3 of the
    pre unit's pending flag. The flag leaves the unit only through the
    sweep start, which also waits for the load port's busy signal, and a
    load operation is in the pre unit's pipeline only while the load port
    holds its request. Busy is therefore 1 in every cycle in which the
    mutant changes the flag. Step 5 of the `epoch` run accepts a pre-trace
    load write or read and starts an epoch handshake 0 to 7 cycles later.
    The flag differed in 12 cycles of that step and in one of `hazards`
    step 5, each time with busy at 1, and every run passes with the mutant.
  * Mutant 106 drops stage s0 from the flag that keeps the pre unit's scrub
    running while its operations are in flight. The flag counts only after
    the scrub's last operation has issued. Pre spikes and loads are held off
    during the scrub, so nothing else enters the pre unit, and each of its
    64 operations issues two cycles after the one before. The last one is
    therefore in s0 while the one before it is in s2, which covers the
    dropped stage. In the 313 scrubs of the twelve runs all 19,719 gaps were
    two cycles, and the dropped term never decided the flag.
  * Mutant 91 drops stage s2 from the same flag in the post unit, and it is
    not equivalent. The post unit takes a scrub operation and a queued spike
    in turn, so while spikes wait its scrub operations start four or six
    cycles apart. When a spike issues between the last two, the last scrub
    operation is the only one in the pipeline while it is in s2, and the
    mutant clears the flag three cycles early. This happened in 129 of the
    313 post scrubs. In 65 of them (63 in `queue` and `scrub_stream`, two in
    `backlog`) the post unit finished after the pre unit, so STATUS[1] fell
    and `nc_epoch_ready`, `nc_pre_ready` and `ld_req_ready` rose one to
    three cycles early. The bench bounds the scrub only from above, and it
    measured 136 cycles instead of 137 or 138 in three scrubs. No result
    changes, because a load or spike on the last scrubbed word still waits
    for the scrub operation through the hit rules, and a handshake taken
    before its write-back leaves an entry stamped with the closing epoch,
    which holds the sweep's first issue through `old_in_entries`. No bench
    run offers the handshake that early. A random simulation that offers it
    in every cycle took 74 of 900 handshakes before that write-back with the
    mutant, with no assertion failure and no sweep read of a word whose
    update of the closing epoch was still in an entry.
  * Mutant 93 leaves the entries out of the post unit's flag for updates of
    the closing epoch, and it is not equivalent either. Before the first
    post read of a sweep no sweep read or held word stops a write-back, and
    the head register starts an operation at most every second cycle, so
    such an entry is held back only by an s0 read of its bank. The entries
    decided the flag alone in 196 cycles of eight runs, each a cycle in
    which the entry was written back. The mutant's first issue then comes a
    cycle earlier, and its first post read a cycle after that, so the read
    still finds the update in the bank. The first change in each of six runs
    is a sweep that ends one cycle sooner (253 against 254 cycles in the
    first sweep of `rule`). Later sweeps of `queue` and `scrub_stream` then
    move by up to five cycles, and in the `backlog` and `scrub_stream` runs
    one load response fewer matched an alternative outcome of a post spike
    during a sweep. The specification bounds the sweep's length and lets its
    first read wait only for the closing epoch's writes, which both meet, so
    no test written from it can tell them apart. A random simulation of
    40,000 handshakes with the mutant found no sweep read of a word whose
    update of the closing epoch was still in an entry. It remains a
    survivor.
* An access abandoned by a register-clock reset relies on the reset
  lasting more than two core cycles. The `reset_reg` run holds the reset
  for exactly three register-clock cycles over a read and a write in
  flight; it passes on both netlists of run 041 (gatesim).
* The scan shift simulation runs without cell delays and adds 100 ps from
  clock to output on the scan flops, so it proves the chains' connection,
  not their timing. The power script's activity also comes from runs
  without delays, so glitch power is left out.
