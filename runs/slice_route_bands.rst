.. =============================================================================
.. slice_route_bands.rst : slice with crossing bands, placement to routing
.. =============================================================================

###############################################
Run S8, slice with crossing bands: first route
###############################################

1 Setup
=======

Run S8 places the slice of commit 1d1508a, whose floorplan adds a band of
5.40 um of rows above and below the macros (design review F1). At 53% the
outline becomes 367.200 x 102.600 um, against 410.832 x 91.800 um for S7.
The RTL, synthesis, margins and hooks are those of S7. Placement, the clock
tree and routing used 8 threads.

A second placement with bands of 8.10 um (348.624 x 108.000 um) was run
beside it to the same point and routed globally once, for comparison only.

2 Global route of the placed slice
==================================

Each placed database was routed globally with the flow's layers and margins
and three rip-up rounds (``flow/scripts/slice_fastroute.tcl``):

==============  ==========  ===================  ==========  ==========
bands           WNS (ps)    overflow, round 3    M4 usage    M6 usage
==============  ==========  ===================  ==========  ==========
none (S7)       +50.7       9,722 at round 5     n/a         n/a
5.40 um (S8)    +46.8       0                    22.1%       37.8%
8.10 um         +40.5       58                   23.8%       35.7%
==============  ==========  ===================  ==========  ==========

S7's figure is from the flow's global route of its clock-tree database.

With the bands the crossings over bank pair 1 take M2 and M4 in the rows
above and below the macros, and the overflow over bank pair 1 is gone. The
smaller bands were kept.

3 Clock tree and global route
=============================

After the tree and its repair (``flow/scripts/post_cts.tcl``), setup was met
with +1.8 ps and hold with 10,001 hold buffers, at 57% utilization. The
flow's global route then converged after five rip-up rounds with no
overflow, with the clock and hold buffers in place:

=======  ==========  ==========
layer    usage       overflow
=======  ==========  ==========
M2       31.4%       0
M3       29.8%       0
M4       26.6%       0
M5       13.0%       0
M6       36.2%       0
=======  ==========  ==========

The congestion map below is drawn from the gcell usage stored in S8's
global-route database (``make congestion-map-slice``, which runs
``flow/scripts/gcell_dump.tcl`` and ``scripts/heat_map.py``). Each pixel is
one gcell of 0.57 um, coloured by usage over capacity summed over M2 to M6,
from blue (empty) through green and yellow to orange (full), with red for
a gcell that has any layer over capacity; there is none. Blocked tracks
count as used, so the macros read full. The bar at the foot is the scale
from 0 to 100%. Outside the macros the busiest part is the data path
between bank pairs 1 and 2, from 180 to 270 um, where gcells average 57
to 68% with a 95th percentile of 84 to 86%; the ends of the slice
average 24 to 30%.

.. image:: images/l2_slice_congestion_s8.png

With global-route parasitics, setup read -260.2 ps before repair and
+0.003 ps after it. Hold read -184.2 ps over 3,195 endpoints, and the
repair took the utilization from 57% to 61% and left -37.4 ps (TNS
-0.29 ns) on scan-in pins of the data path's channel registers. After the
hold buffers setup read -33.9 ps, TNS -0.30 ns.

The hold loss at global route comes from the clock gates' tree. The tree
builder puts the 71 clock gates on a tree of their own, apart from the
2,751 ungated registers, and balances the two with delay buffers. The
gates' tree is sparse, with long nets, and with the global route's
parasitics it came about 100 ps later than at placement, while the
registers' tree hardly moved. Every path from an ungated register into a
gated one lost that much hold. At the fast corner, for one such path:

.. code-block:: text

                       delaybuf_12_clk  delaybuf_11_clk  clkbuf_leaf_16_clk  capture CLK  hold slack
   placement parasitics     114.4            143.8            188.7             305.3       +13.8 ps
   global route             167.5            195.2            285.5             436.4      -105.8 ps

The hold repair spent about an hour on this, and twice stopped improving
for hundreds of rounds while it added and removed buffers (RSZ-0064 at the
end).

4 Detailed route
================

Detailed routing (8 threads) took 45 minutes for its first pass in the
first attempt, which was stopped after three passes (33,454, 10,254 and
8,715 violations). It was run again from the same global route on 10
threads, and the violation count after each pass fell as below:

=====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========
0      27,142      5      1,894       10     1,007
1      9,796       6      1,678       11     834
2      8,321       7      1,531       12     601
3      2,872       8      1,442       13     558
4      2,393       9      1,266       14     560
=====  ==========  =====  ==========  =====  ==========

The first three passes took about 40 to 55 minutes each and the later
ones about 10 to 18. The router's table after pass 12 holds end-of-line
keep-out, shorts and spacing on M2 to M4, as after the first pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     20      0     12      0      1      0
   EOL                  0     17      0     16      0     28      0      2      0      1
   Metal Spacing        3     19      0     38      0     14      0      0      0      1
   Recheck              0      7      0     12      0      3      0      0      0      0
   Short                0     79      4     22      1     42      1      3      0      1
   eolKeepOut           0     72      0     50      0    133      0     18      0      3

The count stopped falling after pass 13, and the route was stopped after
pass 14, four hours and three quarters in, because it would not end within
the session; S8 has no GDS, no routed views and no sign-off figures. S9,
with fewer hold buffers and 59% utilization, replaces it.

5 Trial S9t: tree without insertion delay
=========================================

By default the tree builder puts the 71 clock gates on a tree of their own
and matches its insertion delay with a chain of delay buffers (27 in S8).
Trial S9t repeated S8's tree step from S8's placement with
``-no_insertion_delay`` (4 threads), so that no such chain is built, and
then both tree databases were routed globally and timed with global-route
parasitics and no repair (``flow/scripts/grt_hold_trial.tcl``, five
rip-up rounds, the same script for both):

======================================  ==============  ==============
item                                    S8              S9t
======================================  ==============  ==============
hold buffers after the tree's repair    10,001          8,477
setup after the tree's repair           +1.8 ps         +1.2 ps
hold at global route, before repair     -150.8 ps       -83.1 ps
register inputs failing hold there      3,209           1,452
setup at global route, before repair    -154.3 ps       -143.1 ps
======================================  ==============  ==============

The slice's flow now builds its tree without insertion delay
(``CTS_ARGS`` in ``flow/l2_slice/config.mk``); S8's layout keeps the stock
tree. Run S9 took S9t's tree database through the flow's own global route
and repair (commit 6fbb3d7, 4 threads, 56 minutes):

======================================  ==================  ==================
item                                    S8                  S9
======================================  ==================  ==================
overflow after the rip-up rounds        0 (5 rounds)        0 (5 rounds)
setup before repair                     -260.2 ps           -72.5 ps
hold before repair                      -184.2 ps, 3,195    -52.7 ps, 2,114
setup after repair                      -33.9 ps, -0.30 ns  -2.2 ps, -3.9 ps
hold after repair                       -37.4 ps            met
utilization                             61%                 59%
======================================  ==================  ==================

S9 is the slice that detailed routing should start from in the next pass. The worst hold path left in S9t runs from a bank SRAM, clocked from a
leaf of the registers' tree at 406 ps, into a channel register behind its
clock gate at 716 ps: the gate hangs on a leaf of the same tree, and its
own three levels come on top. Moving such gates up the tree is the next
step. An attempt to pad early clock-gate branches with BUFx2 stages found
no early branch in S9t (every gated branch was later than the ungated
registers' mean of 386 ps) and was dropped.

6 Not checked
=============

No sign-off run of the layout exists for S8. OpenROAD's own heat map
stays empty after a global route in batch mode (GUI-0066), so the
congestion map above is the project's own drawing of the same data. Sign-off's function checks (lock,
design, bench, coverage, mutants, size) were run on S8's tree with
``signoff run --only`` and passed.
