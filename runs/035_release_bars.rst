====================================================
Run 035: the release bars on its signed-off database
====================================================

Run 035's clone (its build folder as ``make signoff`` left it) was
brought to commit 37fea4e, which changes no file that sign-off reads
but ``runs/signoff.csv`` (then committed with the figures that run 035
wrote) and ``signoff/pending`` (empty, as it was). It then ran::

  signoff run signoff/quendar_spe.toml --release -j 6 --out build/signoff/release

in 40 minutes on 6 threads (08:05 to 08:45 UTC). The verdict was
``SIGNOFF PASS``, with ``"release": true`` in ``report.json``: 30 groups
passed, and frozen, antenna, levels and faults were not applicable
(nothing frozen, no antenna rules in the kit, no hardened block, no
fault listed). Nothing is on ``signoff/pending``, so the release bars
held nothing open.

What differs from the run's own sign-off
========================================

* ``record`` now applies: it compared the run's 17 figures with
  ``runs/signoff.csv`` and passed 19 of 19 items, every figure equal to
  the recorded one (setup +0.005252 ns, hold +0.001459 ns, power
  110.04 mW, wire 838,387 um, 73,538 synthesized cells, 39,021 timed
  endpoints, 4 exceptions over 316 endpoints, sweep 2,065 cycles).
* Every other group passed with the same item counts as in run 035's
  sign-off. ``drc`` ran on the same 105 of the die's 522 windows, with
  0 violations and 69,438 markers in the 20 rules that stock blocks
  break too. ``mutants`` drew the same mutants: 96.7% of 30 and 85.0% of
  20 in control logic, survivors 25, 91, 93 and 106 (design review
  finding C8).
* The configuration has no ``[[extra_bench]]`` and no fault marked for
  the release only, so the function groups ran the same benches.

Further DRC draws
=================

Sign-off checks the deck on a fifth of the die's windows, drawn by its
seed. Three other draws ran on the same GDS, each with ``signoff run
signoff/quendar_spe.toml --only drc --seed N -j 3`` and its own
``--out`` (each ``SIGNOFF PARTIAL``, since only one group ran).

=====  ========================  ==========  =================  =================
Seed   Windows                   Violations  Stock markers      Time
=====  ========================  ==========  =================  =================
none   105 of 522 (sign-off's)   0           69,438 (20 rules)  38 min, 6 threads
1      105 of 522                0           67,155 (20 rules)  31 min, 3 threads
2      105 of 522                0           70,034 (20 rules)  31 min, 3 threads
3      105 of 522                0           66,254 (20 rules)  32 min, 3 threads
=====  ========================  ==========  =================  =================

The draws may overlap, and their union was not counted, so the four
cover at most 420 of the 522 windows. The stock markers lie in the
rules that sign-off lists for stock blocks, and are not judged.
