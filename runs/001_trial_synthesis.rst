==========================================
Run 001: trial synthesis and RULE_TERMS
==========================================

The first synthesis of the complete RTL used the flow's settings
(``make synth``: Yosys with the slang front end, ``-noabc``, an empty adder
map, LVT, RVT and SLVT cells at the WC corner, hierarchical). It counted
109,932 cells at ``RULE_TERMS = 3``, against a plan of about 50,000. The
largest units were the eight lanes (48,700 cells together) and the post-trace
unit (25,800).

The specification allows two to four product terms per rule once trial
synthesis gives the area. Two terms bring the block nearest the plan, so
``RULE_TERMS`` was set to 2. The lane and sequencer were then trimmed (one
shared pre-trace decay unit, a 27-bit sum, coefficients taken straight from
the term registers), which the bench and a comparison of 300,000 random words
against the earlier lane showed to be equal in function.

The table below gives the counts from the flow's synthesis report.

==========================  ==========  ===========  ====================
Netlist                     RULE_TERMS  Cells        Cell area (um2)
==========================  ==========  ===========  ====================
first complete RTL          3           109,932      13,100
first complete RTL          2           97,076       11,419
after lane and decay trims  3           101,895      not recorded
after lane and decay trims  2           85,384       10,543
==========================  ==========  ===========  ====================

The post-trace unit holds 25,152 of the 85,384 cells and is the next target.
The count still stands well above the planned 50,000, which the
specification calls an estimate.
