===========================================================
Run 025: the tree stage run whole, with the clock-net split
===========================================================

Runs 022 to 024 reused one tree database, whose tree stage had run its
last step (``flow/balance_grt.tcl``, the balance on a global route of its
own) in a session of its own. Run 025 runs the tree stage whole from run
022's placement (``make grt FLOW_VARIANT=r025 NUM_CORES=3``), with the
far ends of slow clock nets buffered first (``flow/clock_split.tcl``,
then on in the working tree, now behind ``CLOCK_SPLIT=1``).

What it found
=============

* The tree stage of commit c55cb92 stops in its last step: the platform's
  ``fastroute.tcl`` reads ``MIN_ROUTING_LAYER``, which the flow passes to
  the routing stages only (``can't read "::env(MIN_ROUTING_LAYER)"``,
  after 24 min 53 s). ``flow/config.mk`` now passes the three routing
  layers under the project's names, and the step sets them. With that,
  the stage ran to its end (43 min 50 s on three threads).
* The split put ten buffers on four nets (three of ``sweep_clk``'s
  fifth level, one of ``core_clk_regs``' third), where loads saw 212 to
  381 ps of slew on the stage's global route.
* The balance after it left the port registers at +106.1 ps (core_clk)
  and +27.5 ps (mesh_clk) off the mean at SS (before it: +108.0 and
  +30.0 ps), against +29.6 and +28.0 ps at the same point of run 022's
  tree without the split. It moved 25 leaf buffers; the register 106 ps
  late was not among the leaves it reported, and the cause is not yet
  found. Setup before repair at this point: -122.3 ps.

* The global-route stage (1 h 31 min on three threads, with the split
  and the balance) left the port registers at +22.8 ps (core_clk) and
  +22.9 ps (mesh_clk) after its balance, but its end report, after
  repair, read +68.5 ps on core_clk at nearly the same mean arrival
  (513.0 and 513.2 ps) and +23.3 ps on mesh_clk; setup -11.8 ps, hold
  -2.6 ps at FF, 76,420 cells. Between the balance and the end report
  either the registers counted as port registers or their arrivals
  changed; the cause is not yet found. The stage reads the SDC again
  after the balance, and the balance works on the set of port registers
  found before it. Not routed.

The split stays behind ``CLOCK_SPLIT=1`` until the late registers are
understood.
