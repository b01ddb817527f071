.. =============================================================================
.. runs.rst : table of flow runs and their figures
.. =============================================================================

###########
Flow Runs
###########

1 Run table
===========

Every run that reached a stage worth recording is listed below. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
and before the clock tree it uses ideal clocks. Hold is not judged before the clock
tree. Overflow is the summed overflow of the global router's congestion
report after 15 rounds (S5) and 5 rounds (S6, S7), or 0 where the route
converged (S8). Hold is the worst hold slack in ps after the flow's repair,
or met. S8 and S10 reached detailed routing, and their DRC counts are the
router's after their last pass (pass 14 for S8, where it was stopped).
Cell counts exclude taps and fill.

=====  ==========  =========  ================  ========  ===========  ======  ========  ======  ===============
run    level       RTL        stage reached     WNS (ps)  TNS (ns)     hold    overflow  DRC     area
=====  ==========  =========  ================  ========  ===========  ======  ========  ======  ===============
S1     l2_slice    9c1ef53    synthesis         n/a       n/a          n/a     n/a       n/a     48,947 cells
T1     nettle_l2   9c1ef53    synthesis         n/a       n/a          n/a     n/a       n/a     33,571 cells
S2     l2_slice    9c1ef53    detailed place    -51.9     -0.769       n/a     n/a       n/a     57% utilization
S3     l2_slice    9c1ef53+   detailed place    0.0       0.000        n/a     n/a       n/a     56.4% utilization
T2     nettle_l2   6813272    detailed place    -674      -267         n/a     n/a       n/a     65% utilization
T3     nettle_l2   61c82e6    detailed place    -879      -5.69        n/a     n/a       n/a     65% utilization
S4     l2_slice    a5dadb5    detailed place    -37.0     -0.602       n/a     n/a       n/a     52,574 cells
S5     l2_slice    2f493f2    global route      +0.4      0.000        met     16,138    n/a     56.0% utilization
T4     nettle_l2   2f493f2    detailed place    -919      -110         n/a     n/a       n/a     66% utilization
T5     nettle_l2   2f493f2+   detailed place    -2628     -786         n/a     n/a       n/a     n/a
T6     nettle_l2   2f493f2+   detailed place    -138.8    -0.498       n/a     n/a       n/a     n/a
T7     nettle_l2   2f493f2+   detailed place    -33.7     -0.055       n/a     n/a       n/a     n/a
T8     nettle_l2   9abae96    clock tree        n/a       n/a          n/a     n/a       n/a     n/a
S6     l2_slice    32759e3-   global route      -55.1     -0.055       met     11,889    n/a     n/a
S7     l2_slice    32759e3    global route      -17.1     -0.017       -57.5   9,722     n/a     n/a
S8     l2_slice    1d1508a    detailed route    -33.9     -0.304       -37.4   0         560     61% utilization
T9     nettle_l2   752b81d    clock tree        -95.6     -8.8         -119.4  n/a       n/a     65% utilization
S9     l2_slice    6fbb3d7    global route      -2.2      -0.004       met     0         n/a     59% utilization
T10    nettle_l2   6174fbe    clock tree        -118.4    -0.27        met     1,194,647 n/a     n/a
T11    nettle_l2   3c4a09a    clock tree        -230.9    -4.96        -49.1   n/a       n/a     stopped
S10    l2_slice    779c189    GDS, sign-off     -54.2     -0.496       -15.0   0         107     58% utilization
S11    l2_slice    779c189+   global route      -28.7     -0.106       -24.9   0         n/a     58% utilization
S12    l2_slice    c6f95ba+   global route      +7.0      0.000        met     4         n/a     57% utilization
T12    nettle_l2   50c58a6+   clock tree        n/a       n/a          n/a     n/a       n/a     stopped
S13    l2_slice    280f247    detailed route    -9.9      -0.017       -11.3   0         n/a     58% utilization
T13    nettle_l2   978455f+   global route      -100.9    -0.18        -74.1   n/a       n/a     66% utilization
S13B   l2_slice    280f247    sign-off          -431.6    -4.70        -20.4   0         14      58% utilization
S13E   l2_slice    f937c7f    ECO, stopped      -10.8     -0.023       met     n/a       n/a     S13 + 646 cells
S14    l2_slice    f937c7f+   global route      -44.3     -0.871       met     0         n/a     58% utilization
T14    nettle_l2   f937c7f+   global route      -158.1    -9.69        -59.5   8,750     n/a     66% utilization
S16    l2_slice    3c753be    GDS, sign-off     -31.8     -0.232       -38.0   0         6       58% utilization
T15    nettle_l2   d90a967    global route      -61.9     -9.22        met     8,514     n/a     66% utilization
T16    nettle_l2   d90a967    GDS, sign-off     -85.3     -3.18        -36.4   7,654     39,769  66% utilization
T17    nettle_l2   40cf66c    GDS, power, ir    n/a       n/a          n/a     7,654     39,769  66% utilization
S17    l2_slice    5930789    GDS               -31.8     -0.232       -38.0   0         6       58% utilization
S17E   l2_slice    e1b8e9f    ECO repair        +30.1     0.000        +10.0   n/a       n/a     S17 + 726 cells
T18    nettle_l2   91c9038    GDS, sign-off     -265.0    -10.3        -23.9   4         22,055  66% utilization
T19    nettle_l2   4ebe94c    global route      -114.1    -0.91        -64.2   0         n/a     7,888 repeaters
T19R   nettle_l2   4ebe94c+   global route      +0.1      0.000        n/a     0         n/a     T19 + GRT repair
S17F   l2_slice    4ebe94c    ECO, GDS          -56.2     -0.523       -42.9   n/a       5       S17 + 904 cells
S18    l2_slice    c14e415    GDS, sign-off     -31.8     -0.232       -38.0   0         6       58% utilization
S18E   l2_slice    e6ec558    ECO, incremental  -48.7     -1.377       -50.2   n/a       8,229   S18 + 904 cells
T20    nettle_l2   c14e415    GDS               +0.2      0.000        +10.0   0         20,912  on S18's tree views
S19    l2_slice    d454cd8+   clock tree        n/a       n/a          -99.2   n/a       n/a     25 um clusters, hold margin 40
S19b   l2_slice    d454cd8+   global route      -39.7     -0.329       -21.2   0         n/a     25 um clusters
S19e   l2_slice    61516c3+   global route      +13.1     0.000        -9.0    0         n/a     heads, 28 leaf splits
T21    nettle_l2   d454cd8    GDS, sign-off     -51.2     -8.99        -41.3   0         18      on S18's final views
S20    l2_slice    63e2c35    GDS, sign-off     -271.0    -18.5        -78.4   9         44      44,955 cells, no repair
T22    nettle_l2   aa8e3ee    GDS, sign-off     -39.9     -0.858       -58.4   0         38      on S20's tree views
S21    l2_slice    b068b87    GDS, checks       -83.6     -1.477       -58.6   9         113     S20's tree, GRT repair
S22    l2_slice    4ff5535+   GDS, sign-off     -55.6     -0.371       -45.8   0         5       45,045 cells, GRT repair
T23    nettle_l2   f188901    detailed route    n/a       n/a          n/a     0         0       grid origin moved
T24    nettle_l2   36f7f17    global route      -457.9    n/a          n/a     n/a       n/a     stopped, core_ready
S23    l2_slice    36f7f17+   GDS, sign-off     -55.6     -0.371       -45.8   0         5       S22 + register-file pads
T25    nettle_l2   36f7f17+   detailed route    -13.2     n/a          +4.7    0         0       crossing repeaters
S24    l2_slice    78dd29d    ECO, stopped      +30.0     0.000        +10.0   n/a       9,632   S23 + 944 cells
=====  ==========  =========  ================  ========  ===========  ======  ========  ======  ===============

The RTL column names the commit the run was made from. A plus sign marks a
working tree with changes that were committed afterwards: for S3 slice RTL,
for T5 to T7, S23 and T25 flow scripts only. S5's timing is after the clock tree and its
repair (setup met, hold met with 8,952 hold buffers); its placed figures are
-36.8 ps and -0.146 ns. T4 and T5 are read with the flow's constraints,
scan_en free, and their worst paths are functional ones. T6 and T7 are read
with scan_en held at 0, as the mode func holds it; T7 reads the same with
scan_en free under the flow's 5.9 ns scan bound. T8 repeats T7's placement
by make and builds the top's clock trunk without timing repair. S6's timing
is after the tree and repair; its placement met setup (+10.1 ps). A minus
sign after a commit marks the floorplan of that commit less its last
change (S6 has the link pins over the data path, not the moved register
files).

S8 has the crossing bands above and below the macros (367.200 x 102.600
um). Its timing and hold are at global route after the flow's repair, and
its DRC count is the detailed router's after pass 14, where the route was
stopped without an end. T9 is the top on the
outline that follows, read with the slice's clock-tree views; its timing is
after the tree, the tap balance and repair, with placement parasitics. T10
repeats T9's tree step with every clock-gate branch balanced; its overflow
is a first global-route pass with M8 named as the top layer and no
rip-up (``runs/top_route_congestion.rst``), and T9's stock first pass left
2,051,407. S9 is S8's placement with the tree built without insertion
delay, through the flow's global route and repair. T11 is the top placed
again from T9's pin placement with the link buses spread by their own
repeaters; its tree step stopped in hold repair at the resizer's buffer
limit (RSZ-0060) after 18,005 hold buffers, and its timing is from that
repair's last report. S10 is the slice from synthesis with its scan chains
ordered by clock gate. S11 is S10's placement with the clock gates moved
up the tree after it was built (``NETTLE_GATE_LIFT``, committed later in
83ecf2d); its figures are at global route after the flow's repair. S10's
timing is sign-off's (extracted parasitics, setup at SS, hold at FF, where
it is worst), its DRC count the detailed router's after the fourth and last
pass, and its overflow that of the global route. ``runs/signoff.csv`` holds
S10's main figures as ``signoff run --record`` wrote them. S12's timing is
after the tree's repair (its global route stopped with an overflow of 4),
and its commit's working tree adds the later pin, scan and clock-buffer
commits up to 8fb6dfa. T12 ran the top from 50c58a6 with the scan buffer
fixes and was stopped in its tree step. S13's timing is at global route
after repair, with 30 ps of setup margin. T13's timing is after its second
tree and repair; its working tree is 978455f with ``top_tap_balance.tcl``
as committed later. S13B is S13's whole sign-off run, whose figures
``runs/signoff.csv`` now holds (hold at FF, DRC the routing check's
markers). S13E's timing is its repair's, before its detailed route, on
global-route parasitics for the changed nets. S14 is S13's placement with
the port registers on delay lines (``NETTLE_PORT_DELAY=1``); its timing is
the flow's report at global route, and its working tree adds nothing else.
T14's timing is after its tree and repair (setup on the APB hold gate's
enable), its overflow that of its global route after five rounds; its
working tree carries the global-route and detailed-route settings committed
up to bf132b6.

S16 is the slice from a clean build of commit 3c753be (S15's flow: the
denser register-file grid, 1.62 um macro-grid halos and the port registers
on delay lines); its timing is sign-off's (setup at SS, hold at SS, where
it is worst), its DRC count the detailed router's after its sixth pass
(57 minutes on 10 threads). T15 is the top on S16's clock-tree views with a
tap in each port strip, through global route; its timing is after its tree
and repair. T16 is the top on S16's routed views, through detailed route
(one pass, 31 minutes on 14 threads), fill and GDS; its timing is
sign-off's (setup at SS, hold at FF). ``runs/top_route_pins.rst``, section
8, has S16, T15 and T16; T17 is T16 with both bump straps a rail, run through power, ir and crossings only.

S17 is the slice from a clean build of commit 5930789, on a new machine; its
slice files are S16's, and it gave S16's figures again (825 hold buffers at
global route, 6 detailed-route violations after six passes, and in its ECO
session the same setup and hold as S16's sign-off), so S16's sign-off
stands for it. S17E is the post-route ECO's repair step
(``flow/scripts/slice_eco.tcl``) on a copy of S17's routed database; its
timing is the repaired netlist's, on extracted parasitics for the nets it
kept and global-route parasitics for the 1,760 it changed; its route step
was not run. T18 is the top on S17's clock-tree views (floorplan to tree at commit c485635, with the bump straps to the die edge) and the global-route
change of commit 91c9038 (M7 kept whole over the slices); its tree is T15's,
its overflow that of its own global route after 30 rounds, and its DRC
count the detailed router's after its one pass; its timing is sign-off's
(setup at SS, hold at FF), its TNS the setup misses' sum.
``runs/top_route_pins.rst``, sections 9 and 10, has S17, S17E and T18.

T19 is the top from synthesis to global route at commit 4ebe94c, with a
repeater in every channel on each link net and the channels' rails joined
to the grid, on S17's routed slice views; its timing is an own session's on
its global route (global-route parasitics, ``SIGNOFF_MODE=func``, setup and
hold at SS). T19R is T19's tree through global route with the flow's repair
there (the config change after 4ebe94c); its setup is the repair's own
report. S17F is the ECO stage of commit 4ebe94c (chain heads on delay
lines) on S17's routed database, through the full re-route, fill and GDS;
its timing is the route step's own report on extracted parasitics (setup at
SS, hold at FF, where it is worst), its DRC count the router's after its
sixth pass. ``runs/top_route_pins.rst``, section 11, has T19, T19R and S17F.

S18 is the slice rebuilt from a clean checkout of commit c14e415 on a new
machine; every figure of its sign-off run equals S16's. S18E is the ECO
stage with the incremental route (``NETTLE_ECO_ROUTE=incremental``, the
scripts of commit e6ec558) on S18's routed database; its timing is the
route step's report on extracted parasitics (hold at FF), its DRC count
the router's after its last pass, and it was not kept. T20 is the top on
S18's clock-tree views (``SLICE_ABSTRACT=cts``) through global route with
the flow's repair (its timing is the repair's report), one detailed-route
pass, fill and GDS on S18's final views. ``runs/top_route_pins.rst``,
section 12, has S18, S18E and T20.

S19, S19b and S19e are trials of the slice from S18's placed database
(``FLOW_VARIANT=s19``). S19's tree had clusters of at most 25 um and a hold
margin of 40 ps; its hold repair after the tree stopped at -99.2 ps (with
the margin) and it was stopped. S19b kept the clusters with the margin of
10 ps; its timing is the global route's report. S19e is S18's tree with
the scan chain heads on delay lines (``NETTLE_PORT_DELAY_HEADS=1``) and
the clock leaves split on the global routes (``NETTLE_CLOCK_SPLIT=1``);
its hold is after the split, which the flow's repair did not see. Its
detailed route was stopped by the kernel for memory. T21 is the top on
S18's final views with the slice's supply straps split in its abstract and
a detailed route of seven passes; its timing and hold are from its
``signoff run --only`` runs (hold at FF, where it is worst).
``runs/top_route_pins.rst``, section 13, has S19 to S19e and T21.

S20 and T22 are both levels on the RTL of commit 52a0482, from a clean
checkout on a new machine. S20 was placed and its tree built at commit
aa8e3ee, and its global route ran at 63e2c35 with
``SKIP_INCREMENTAL_REPAIR=1`` given to ``make abstract-slice``; its timing is
its whole sign-off run's (hold at FF, where it is worst; at global route,
without repair, setup -242.9 ps and hold -67.1 ps). T22 is the top on S20's
clock-tree views (``SLICE_ABSTRACT=cts``) at aa8e3ee, to GDS; its timing is
its whole sign-off run's on S20's final views (hold in shift at FF, where it
is worst; at global route, after repair, setup +0.6 ps and hold -3.8 ps),
and its DRC count the router's. ``runs/rtl_repairs.rst`` has both.

T25's timing is the global route's repair report (setup at SS with
global-route parasitics, hold after the repair to its 5 ps margin), and
its DRC count the detailed router's after its seventh pass. S24 is
the post-route ECO on S23's routed database; its timing is the repair's
report, with global-route estimates for the changed nets, and its DRC
count is the route's first pass, after which it was stopped.
``runs/core_ready_crossing.rst`` has T24, T25, S23 and S24.

2 Records
=========

* :doc:`slice_place_first` covers S1 and S2, the first slice placement.
* :doc:`slice_place_regions` covers S3, the slice after the logic regions were
  rebalanced.
* :doc:`top_place_trial` covers T1 to T3, the first top placements.
* :doc:`slice_place_ports` covers S4 and S5, port registers held at their
  pins and chains stitched by location.
* :doc:`top_place_fences` covers T4 to T7, the top with fenced regions.
* :doc:`slice_route_congestion` covers the global routes of S5 to S7,
  which did not converge.
* :doc:`top_clock_trial` covers T8, the first run of the top's clock trunk.
* :doc:`slice_route_bands` covers S8, the slice with crossing bands, from
  placement to detailed routing.
* :doc:`top_clock_balance` covers T9, the top on the new outline, with
  each tap's delay line set after the tree, and T10, with every clock-gate
  branch balanced.
* :doc:`top_route_congestion` covers the top's global route on T9 and
  T10 and the trials with M7 opened over the slices and the link buses
  spread.
* :doc:`slice_route_chains` covers S10, with the scan chains ordered by
  clock gate, and trial S11, with the clock gates moved up the tree.
* :doc:`slice_route_ports` covers S12 and S13, with the port registers on
  the free clock, the link and scan pins along the edges and the denser
  grid.
* :doc:`slice_route_ports` also covers S13's whole sign-off run (S13B),
  the cause of its port-register skew, the ECO S13E and run S14 with the
  port registers on delay lines.
* :doc:`top_route_pins` covers T12 to T14, the top on the slice's spread
  pins, T14 on the routed slice S13 and its sign-off runs, S16, T15 and
  T16, the top's congestion cause (T18), S17, S17E and T18, T19, T19R
  and S17F with the link repeaters, the channels' rails and the chain
  heads' delay lines, S18, S18E and T20 from a clean checkout, and the
  slice trials S19 to S19e and T21, the top with the split supply pins and
  a converged detailed route.
* :doc:`rtl_repairs` covers the RTL repairs of commit 52a0482 and their
  tests, and S20 and T22, both levels laid out on that RTL, with T22's
  whole sign-off run.
* :doc:`probe_admission` covers the probe admission of commit 4ff5535 and
  its test, S21 (S20 with the flow's repair at global route), S22 and
  T23.
* :doc:`core_ready_crossing` covers both levels made again from an empty
  build, the link agent's ``core_ready`` path to the APB registers (T24)
  and its channel repeaters (T25), the register-file pads (S23) and the
  slice's post-route ECO (S24).
