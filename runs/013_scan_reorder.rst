=====================================
Run 013: scan chains ordered by leaf
=====================================

In run 011, 2,155 of the 2,007 hold endpoints' buffers went to scan inputs.
A chain stitched by location after global placement changes leaf net at
nearly every flop (3,985 changes over the 16 chains), and each change puts
the skew between two leaves against a QN to SI path that has only the
flop's own delay.

After the tree (``scan_reorder.tcl``, sourced by ``post_cts.tcl``), each
chain keeps its flops but visits them one leaf net at a time, leaves from
south to north and flops from west to east within a leaf. The chain's
first scan input and last output keep the nets that stitching gave them,
port buffers included. The leaf changes fell to 1,271, the number of
leaves that the chains cover less one each. The scan input's hold time is
about -4 ps at the fast corner, so a shift path inside one leaf needs no
buffer.

The table below compares the tree stage of runs 012 and 013; the tree and
the port register moves are the same in both.

=======================  ==========  ==========
Figure                   Run 012     Run 013
=======================  ==========  ==========
hold endpoints           2,007       1,117
hold buffers             3,732       2,149
setup WNS, slow          +1.3 ps     +0.3 ps
hold WNS, fast           +8.0 ps     +9.7 ps
cells                    88,863      87,281
cell area                11,675 um2  11,560 um2
SLVT share               22.5%       22.9%
=======================  ==========  ==========

The wire length of the chains was not measured. Ordering the leaves of a
chain by arrival, late to early, would make every change hold-safe, but it
sends the chain back and forth along its 22 um stripe, and was not tried.
