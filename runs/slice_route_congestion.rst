.. =============================================================================
.. slice_route_congestion.rst : global routing of the slice
.. =============================================================================

#############################################
Run S5, global route: horizontal congestion
#############################################

1 Setup
=======

The clock-tree database of run S5 (commit 2f493f2) was routed globally by
the flow's global route step on M2 to M6, with the clock on M4 to M6, first
with the platform's margin of 25% on every layer and then with 5% on M4 and
M6 and 15% on M2, M3 and M5 (``flow/scripts/slice_fastroute.tcl``, commit
9abae96). The first-pass figures below come from a separate global route of
the same database with no rip-up rounds, which is not part of the flow.

2 Result
========

Neither attempt converged. The first-pass overflow by layer, as the router
reports it:

=======  ===================  ===================
layer    25% margin           5% on M4 and M6
=======  ===================  ===================
M2       4,945                1,051
M3       86                   51
M4       33,268               6,913
M5       91                   108
M6       3,206                1,311
total    41,596               9,434
=======  ===================  ===================

With 25% the router ran 30 rounds, dropped the clock's non-default rule and
ran 30 more; its congestion report after round 25 of the second series still
listed about 10,000 overflowed grid cells, with a summed overflow of 15,505.
With the smaller margins the report after round 15 listed about 10,000 cells
with 16,138. The runs were stopped there.

The overflow is horizontal. The table gives its sum at the first pass (25%
margin) in bins of 40 um by 20 um, x from the slice's west edge.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
y \\ x  0      40     80     120    160    200    240    280    320    360
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
80      0      0      0      8      85     264    0      33     1,117  106
60      0      0      0      0      1,027  1,649  120    730    2,265  785
40      0      0      0      29     2,460  2,638  132    440    1,141  184
20      0      0      0      0      1,097  2,351  269    1,079  207    11
0       0      0      0      0      93     1,453  13     392    49     0
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

3 Diagnosis
===========

The hot bins lie over bank pairs 0 and 1 (x = 139 to 233 um) and 2 and 3
(x = 300 to 380 um), on either side of the data path and atomic unit. Over
an upright data macro only M6 runs east and west, and M2 and M4 have no
capacity there, so every net between the west end (request input, tracker,
tag pipe and the incoming link pins), the data path in the middle and the
east end (response port, outgoing link pins) crosses two bank pairs on M6
or squeezes into the bank channels. The plan counted about 900 crossing
nets against about 1,150 M6 tracks; the first pass shows more demand than
that. The slice's logic is placed at 56% of the core, and the regions
beside the macros' pin edges fill M4 as well.

4 Run S6: link pins over the data path
=======================================

Run S6 places the slice with the link pins on the north edge over the data
path, between bank pairs 1 and 2, incoming to the west of outgoing
(``flow/floorplan/plan.py``, design review F1), with the margins of the
second attempt. Its placement met setup (worst slack +10.1 ps, TNS 0), and
after the tree and repair the worst setup slack was -55.1 ps on two clock
gate enables of the response queue (``u_rsp_out.u_cg_out``), with 10,150
hold buffers. Its global route's congestion report after round 5 summed
11,889 over 6,790 grid cells, against 16,608 over about 10,000 for the
second attempt of S5 at the same round. By bins 40 um wide:

==============  ======  ======  ======  ======  ======  ======  ======  ======
x (um)          0-120   120     160     200     240     280     320     360
==============  ======  ======  ======  ======  ======  ======  ======  ======
S6, round 5     0       0       1,635   10,204  9       30      5       0
==============  ======  ======  ======  ======  ======  ======  ======  ======

The overflow over bank pairs 2 and 3 is gone. What remains lies in one
column, x = 200 to 240 um, where bank pair 1 ends and the middle region
begins. The two register files stood there, at the west side of the middle
region, and with bank 1 they walled off M2 to M4 for everything that enters
the data path from the west: the request data, the west half's read and
write buses, the tracker's and tag pipe's control, and now the link's
incoming control. The run was stopped after round 7.

5 Run S7: register files at the east side
==========================================

Run S7 (commit 32759e3) moves the two register files to the east side of
the middle region, pins facing west to the data path
(``flow/floorplan/plan.py``), where the traffic from the east is now light.
Its placement met setup with a worst slack of +50.7 ps. After the tree and
repair, setup missed by 17.1 ps on one endpoint (the response queue's clock
gate enable again), and hold repair stopped after 1,645 buffers with 57.5 ps
and 4.15 ns of hold still missing, on scan-in pins of the atomic unit.

Its global route's congestion report after round 5 summed 9,722 over 6,892
grid cells, against 11,889 for S6. By bins 40 um wide:

==============  ======  ======  ======  ======  ======  ======  ======  ======
x (um)          0-120   120     160     200     240     280     320     360
==============  ======  ======  ======  ======  ======  ======  ======  ======
S6, round 5     0       0       1,635   10,204  9       30      5       0
S7, round 5     0       0       1,712   7,668   0       299     42      0
==============  ======  ======  ======  ======  ======  ======  ======  ======

The worst 10 um column is x = 220 to 230 um (4,035), over bank 1's east
macro, where only M6 crosses. Moving the register files took a fifth off
the column, but what crosses bank pair 1 (the west half's read and write
buses, the request data and the control of the west end) still exceeds the
M6 tracks over a macro.

6 Next
======

If the west side of the data path stays congested, the remaining candidate
is to widen the rows above and below the macros, which changes the outline
and so goes through the design review. Detailed routing, GDS and the slice's
routed views wait for a global route without overflow.
