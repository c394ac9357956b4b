=================================================================
Run 021: macro clock buffers and shared delay cells, to global route
=================================================================

The clock-tree and global-route stages ran again on the placement of
run 016 (``3_place.odb`` of this session's base folder) with four
changes, each from a finding of run 019:

* The worst setup path of run 019 (``bank_wdata_q[49]`` to bank 7's
  ``wd_in[49]``, -117.6 ps) carried two HB4xp67 cells. The first was put
  in by hold repair after global routing, at the flop's QN, in front of
  both the next scan flop's SI and the functional path, which had a
  delay cell of its own from the tree stage. At the fast corner with
  extracted parasitics each cell added about 100 ps, and the SI and the
  macro input then kept 103 ps and 167 ps of hold slack; at the slow
  corner each added about 250 ps of setup delay. After each hold repair
  (tree and global-route stages) ``flow/eco_hold_cells.tcl`` now moves
  every load of a delay cell back to the cell's input where its hold
  slack at both corners, less the cell, keeps 15 ps; removes cells left
  without loads; and on failing setup paths removes or swaps delay cells
  for smaller ones where hold allows. Any endpoint left short of hold
  gets a delay cell of its own (``flow/hold_leftovers.tcl``).
* The tree builder had left one or two registers on 45 nets that also
  drive buffers (run 018's final database), among them the register
  with the worst clock-pin slew of run 019 (377.4 ps at TT). Such
  registers now move to the nearest leaf below their net, and leaves
  are nets that drive no buffer.
* Each macro's 25 fF clock pin hung on a shared leaf. The leaf carrying
  bank 5's pin arrived 108.8 ps after the mean in run 018's final
  database (55.7 ps at the tree), with two port registers on it. Each
  macro now gets a BUFx12 of its own, driven by the net above its
  nearest leaf.
* The flow counted port registers from the data ports only (its worst
  figure in run 018's final database was 40.1 ps on core_clk), while
  sign-off counts every register that captures a path from a non-clock
  input, outside ``set_max_delay`` paths, and every startpoint in the
  fan-in of an output with an output delay: 1,178 registers, whose worst
  was 109.3 ps on the same database, as sign-off read it. The flow now
  counts them as sign-off does, and a late leaf that clocks one of them
  hangs its buffer one level higher where that level's driver is within
  60 um.

Each stage ran on three or four threads beside the run from a clean
checkout (run 020). The tree stage ran twice, the second time on this
commit's scripts after a rewrite that shares code between steps, and gave
the same figures to the tenth of a picosecond; the global-route stage ran
once, on this commit's scripts. Figures are the flow's own stage reports (slow corner for
setup and arrival, fast for hold), against runs 016 and 017, which had
the same placement.

==========================================  ==============  ===============
Figure                                      Runs 016, 017   Run 021
==========================================  ==============  ===============
Tree: setup, core_clk                       +0.6 ps         +0.1 ps
Tree: hold at FF, core_clk                  +10.0 ps        +9.7 ps
Tree: port registers off the mean, core     +72.9 ps (1)    +49.7 ps
Tree: port registers off the mean, mesh     -81.3 ps (1)    -31.6 ps
Tree: core_clk arrival, min to max          386.7-543.1 ps  431.7-529.4 ps
Global route: setup, core_clk               -101.1 ps       -25.5 ps
Global route: TNS                           -6.99 ns        -0.15 ns
Global route: hold at FF, core_clk          -17.6 ps        +1.5 ps
Global route: hold at FF, mesh_clk          +10.1 ps        +10.2 ps
Global route: port registers, core          -41.2 ps (1)    +130.8 ps
Global route: port registers, mesh          -88.2 ps (1)    -36.6 ps
Global route: core_clk arrival, min to max  416.6-632.5 ps  460.2-670.8 ps
Cells                                       76,211          75,942
==========================================  ==============  ===============

(1) counted from the data ports' registers only.

At the tree stage the registers moved off buffer-driving nets were 27,
the late leaves lifted one (the BIST clock's), and five leaves of
``core_clk_regs`` that clock the load port's ``request_wdata``
registers, 38 to 47 ps late, had no higher net within reach. After
global-route repair, 43 loads moved back before their delay cells and
9 delay cells were left without loads and removed; none on a failing
setup path could be removed or made smaller.

The core clock's latest registers drift by well over 100 ps between the
tree's placement estimates and the global-route estimates, so that the
port-register figure of the tree stage does not hold after routing. A
script on the global-route database (``scripts/clock_drift.tcl``, one
thread) read each leaf's mean arrival at the slow
corner both ways. The load port's nine leaves of ``load_clk`` moved most,
from 443-457 ps to 587-597 ps (+139 to +143 ps), then leaves of
``sweep_clk`` under the lanes (+108 to +120 ps); the core clock's mean
went from 468 to 524 ps. On the load port's branch the global-route
arrivals were::

  delaybuf_3_core_clk                 308.3 ps
  u_load_clock_gate/delaybuf_0        381.7 ps   (delaynet_3: 141 um routed, 51 um box)
  u_load_clock_gate/u_icg             413.0 ps
  clkbuf_0_load_clk                   451.0 ps
  clkbuf_1_1_0_load_clk               497.5 ps
  clkbuf_leaf_11_load_clk             624.7 ps   (clknet_1_1_0_load_clk: 12 pins, 140 um on M4-M6)

The gated branch has two levels above its leaves, and one level-1 buffer
drives eleven leaf buffers across 93 um; that net alone takes 127 ps at
the slow corner. The next tree is to give such branches more levels or
buffers along their long nets, and to judge the result at global route.
A tree built with ``-distance_between_buffers 30`` added to the tree
builder's arguments moved each tree's buffer count by two to four and
left every tree's number of levels as it was (load_clk's still one
above its leaves); it was stopped after the tree step.

The same edits first ran as the repair on the routed database of run 018
(``flow/eco_route.tcl`` on three threads, extracted parasitics at both
corners). They moved 114 loads back before their delay cells and removed
18 cells, among them both cells on run 019's worst path, and resized 37
drivers on nets over the slew limit. Its detailed routing was stopped by
hand: pin access took 24 minutes and the first tenth of the first
iteration 12 minutes at 16.7 GB, as long as routing the block from
scratch, so the edits now run at the tree and global-route stages
instead, where they need no detailed routing.
