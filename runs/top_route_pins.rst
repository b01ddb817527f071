.. =============================================================================
.. top_route_pins.rst : top on the slice's spread pins
.. =============================================================================

###################################################################
Runs T12 and T13: the top on the slice's spread link and scan pins
###################################################################

1 Inputs
========

Both runs read the slice as an abstract written from the pin placement of
run S12 (T12) or S13 (T13) with ``write_abstract_lef
-bloat_occupied_layers``, and the slice's timing views of run S10. Only the
pins matter for the top's placement and routing, and they do not move after
pin placement. The top's own settings changed as follows:

===================================  ===========================  ===========================
item                                 T10                          T13
===================================  ===========================  ===========================
slice link pins                      52.5 um window               1.4 to 366.4 um
slice scan pins                      south-west corner, 26 um     1.2 to 365 um, chain order
top port registers                   gated and free               free, with enables
link buses' own repeaters            no                           no (``NETTLE_LINK_BUSES``)
slice insertion for the taps         535 ps (S8)                  400 ps (S12's port registers)
===================================  ===========================  ===========================

T12 stopped twice in placement on the scan port buffers (ODB-0369 and
RSZ-3006, both fixed in ``flow/scripts/scan_stitch.tcl``) and was then
replaced by T13, which also carries the top's RTL change.

2 Clock tree
============

T13's first tree left hold at -244 ps (TNS -34.6 ns) after repair, nearly
all on scan and data inputs of the port registers. With those registers
free, each channel's free branch was padded to its latest gated branch by
BUFx2 stages that stood behind the leaf buffers and drove the leaf's
registers themselves. The far registers of such a leaf came up to 135 ps
after its near ones, for example:

.. code-block:: text

    21.37  431.70 ^ clk_pad109_1/Y (BUFx2_ASAP7_75t_R)
    78.61  510.32 ^ clk_pad109_2/Y (BUFx2_ASAP7_75t_R)
   135.07  645.38 ^ gen_slice[1].u_port_regs.u_response.out_data[55]$_DFFE_PP_/CLK

The stages now go ahead of the leaf buffer (``flow/scripts/
top_tap_balance.tcl``). The second tree, from the same placement:

=====================================  ======================  ======================
item                                   first tree              second tree
=====================================  ======================  ======================
slice registers, target                892.4 ps                892.4 ps
channel means after balancing          n/a                     884.7 to 960.6 ps
setup after repair                     -101.1 ps               -100.9 ps, 3 endpoints
hold after repair                      -244.0 ps, -34.6 ns     -74.1 ps, -7.33 ns
hold buffers                           n/a                     12,462
=====================================  ======================  ======================

The setup misses are the APB hold gate's enable, as in T10. Hold repair
still stopped short (RSZ-0064). The worst endpoints are the data inputs
of slice 3's request port registers, whose branch is clocked about 100 ps
after the channel's mean; within a channel the branches still spread over
up to 100 ps. The tree step took 20 minutes.

3 Global route
==============

T13's global route on the second tree (4 threads, 30 rounds allowed)
listed 10,514 congested gcells after 5 rounds and 5,460 after 10, against
a full list of 20,000 after 15 rounds in T10's probe. Each round took
about three and a half minutes, so it was stopped after 14 rounds in favour
of two routes that leave the rest to the detailed router: T13A (10 rounds,
then the flow's repair) and T13B (5 rounds, no repair). T13A was stopped
in its repair's incremental rounds to free memory for the slice's detailed
route. T13B's route took 28 minutes and left this overflow:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M3      5998978    614178    10.24%      0 / 2 / 8640
   M5      4422318    272517     6.16%      0 / 1 / 1801
   M6      2972930    137538     4.63%      4 / 0 / 627
   M7      7344600    1766717   24.05%      1 / 1 / 904
   Total   29971863   3600886   12.01%      11 / 4 / 12150

The flow's power recovery then reroutes incrementally without
``-allow_congestion`` and stopped on GRT-0116, so T13B wrote no global-route
database. Of the listed overflow, 10,158 is vertical, and most of it lies
between x = 250 and 350 um over the slice column (y = 300 to 900 um), that
is over slice x = 190 to 290 um, the western third of the response
channel's pins. The likely cause, not yet checked on the routes
themselves, is that the buses turn towards the link agent's registers in
the north region within the channels between the slices, and rise
together instead of at their own pins. If so, the link agent's capture
registers placed along x in the order of the pins, or guides for the
buses, would let them rise where they leave the slice.

The first pass of the same route, with no rip-up rounds
(``make congestion-map-top-trial NETTLE_GRT_TRIAL=m8`` on T13's tree),
shows where the demand goes before the router spreads it (summed overflow
220,091, against 1,194,647 for T10 with the same setting):

.. image:: images/nettle_l2_congestion_t13_m8.png

Red gcells have a layer over capacity. Over every slice the red columns
lie between about slice x = 174 and 316 um, over the lower slices as well
as the upper ones. Over the lower slices, the link buses cannot be the
cause, since they leave each slice northwards. On T13's tree database,
754 signal nets have pins both south and north of slice 0, and 372 of them
are scan nets, which run south to the cluster's scan pins on the east half
of its south edge (x = 243 to 486 um); the other 382 carry repair buffers'
names and were not traced further. In the first pass these take short
paths and crowd together; after five rip-up rounds (T13B) the listed
overflow lay mostly above y = 300 um, over slices 2 to 7.

4 Run T14: the top on S13's slice, scan ports beneath the slices
================================================================

T14 (commit f937c7f's flow, 4 threads, in a copy of the working tree)
starts from T13's synthesis, floorplan and first placement, and reads the
routed slice of run S13: its abstract (the same pins as T13's), its GDS
and its timing views, written one corner a session. Changes against T13:

===================================  ===========================  ===========================
item                                 T13                          T14
===================================  ===========================  ===========================
slice views                          S10's                        S13's (routed)
slice insertion for the taps         400 ps                       350 ps (S13's port
                                                                  registers, section 6 of
                                                                  ``slice_route_ports.rst``)
slice scan ports of the cluster      anywhere on the east half    beneath each slice's scan
                                     of the south edge            pins, offset by slice
global route                         30 rounds, stopped at 14     15 rounds, then congestion
                                                                  allowed (incremental routes
                                                                  too)
===================================  ===========================  ===========================

Placement put all 720 slice scan ports beneath their slices' scan pins
(``flow/scripts/top_pins.tcl``) and ended at 66% utilization. The tree and
its repair (16 minutes) left setup at -158.1 ps on the APB hold gate's
enable (T13: -100.9 ps) and hold at -59.5 ps (TNS -5.07 ns) after 12,590
hold buffers, with 4,184 endpoints in hold repair; the worst is again a
request port register of slice 3 (``slice_data[57]``). S13's views did not
reduce the hold buffers (T13: 12,462 on S10's), so they come from the top's
own tree: the channels' branches still spread from 803.5 to 926.5 ps
around the slices' 842.2 ps, and the north region's from 874.5 to
1,010.4 ps.

On an own probe of T14's tree database, the nets that cross each slice
vertically (pins south and north of it) lie, by their x span, at most
about 90 to a 10 um column, over x = 240 to 380 um; about half of those
over slice 0 are scan nets, and over slices 4 to 7 nearly all carry
repair buffers' names, that is the link buses' segments. The aligned scan
ports did not change the count of congested gcells after five rounds:

=========  ===========================  ===========================
rounds     T13                          T14
=========  ===========================  ===========================
5          10,514                       10,891
10         5,460                        5,058
=========  ===========================  ===========================

After five rounds 9,983 of T14's 10,891 entries are vertical over the
slices, between x = 240 and 360 um (slice x = 180 to 300 um), above the
response channel's pins (``lnk_rsp_*``, the east group of the slice's
north edge, slice x = 185.5 to 366 um). There the router counts
4 tracks of M7 in each 0.57 um gcell, and 0 under the top's M7 straps,
against about 8.9 at M7's 64 nm pitch; the reason for that count was not
found. The seven lower slices' response channels, about 175 nets each,
need about 68 tracks in each 10 um there.

After its 15 rounds, T14's first global route took the non-default rule
off one clock net (GRT-0273, ``clk_tap5_net``) and began 15 more rounds of
about four minutes each; 198 nets carry such a rule. It was stopped, and
the route was run again with the rules taken off every net before it
(``flow/scripts/top_grt_layers.tcl``), five rounds, and congestion
allowed. Two more attempts stopped after the route itself: the flow's
incremental routes and then its antenna repair, run after a route that
ended with overflow, left no routes for the parasitics that follow
(EST-0005). The top now takes no repair and no antenna repair at global
route (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``; the kit has no
antenna rules), and the hook leaves out incremental calls when nothing has
changed. The third route (pin access and route, 24 minutes on 4 threads)
wrote T14's global-route database:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4677006        457829            9.79%             3 /  0 / 154
   M3             5998978        607422           10.13%             0 /  2 / 6660
   M4             4556088        285539            6.27%             3 /  0 / 241
   M5             4422318        283186            6.40%             0 /  1 / 540
   M6             2972930        115059            3.87%             4 /  0 / 972
   M7             7344600       1763032           24.00%             1 /  1 / 183
   Total         29971920       3512067           11.72%            11 /  4 / 8750

Its rounds took about two minutes each without the rules (T13B with
them: 12,150 after five rounds). ``make congestion-map-top`` draws the
result (8,233 gcells with a layer over capacity):

.. image:: images/nettle_l2_congestion_t14.png

The lower four slices are now clear, where T13's first pass had its red
band over every slice; what is left lies over slices 5 to 7 and in single
columns over slices 3 and 4, where the response channels of the lower
slices gather. The detailed router is left to clear it. T14's first
detailed route stopped at once: the router refuses
``-top_routing_layer`` (DRT-0509), and ``flow/scripts/top_drt_layers.tcl``
now holds it to M7 with ``set_routing_layers``. The second, on 6 threads
with three passes beside S14's route, held 22.6 GB and reached 10% of its
first pass in 13 minutes (2,305 violations so far); it was stopped and the
route started again alone, one pass on 14 threads. That pass stood at 50%
of the die with 18,368 violations after 40 minutes, when this was
written; fill, the final database, the GDS and the sign-off run follow it
in the same scripts.

While the route ran, ``signoff run signoff/nettle_l2.toml --only
lock,design,rtl,bench,coverage,mutants,gatesim`` (run T14PRE, 12 minutes
31 seconds) checked what needs no routed top: lock, design, bench (16 of
16), coverage (99.33% of lines, 99.25% of branches) and mutants (29 of 30
and 18 of 20; the read meeting its issuing tail, which 978455f's draw had
lost, is caught by the protocol run's directed test) pass; gatesim passes
on the synthesized netlist, and it and rtl stop on the missing final
database, as they must before the top's route ends.

5 T14's detailed route and GDS
==============================

T14's detailed route ran alone on 14 threads, one pass, held to M7 (commit
93b8350's flow). The pass took 1 hour 29 minutes with a peak of 31.4 GB and
ended with 42,969 violations, most of them over slices 5 to 7 and the north
region, where global route had left its overflow:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1065      0   1170      0    976      0   1167      0
   EOL                  0   1000      0    183      0     60      0      6      0      4      0    439
   Metal Spacing      100    547      0   1011      0    159      0    345      0    172      0    903
   Recheck             25   3603      0   2918      0   1150      0    287      0    184      0      2
   Short                0   2406    147   1850    100   2195    114   1954     65   2977    193    911
   eolKeepOut           0   6298      0    770      0    572      0   1239      0    822      0   2880

The routed wire is 2,012,108 um (1,007,061 um of it on M7) with 872,757
vias. Fill (38 seconds), the final database with its extraction (23
minutes) and the GDS merge with S13's slice GDS (1 minute) followed with the
flow's own steps, so the top has a GDS. ``make flow-images-route`` draws the
routed top:

.. image:: images/nettle_l2_route_t14.png

The port strips west and east of the slices, the link agent's region under
the north pins and the scan ports along the south edge carry the top's own
logic. The passes that would clear the violations were not run; how far
further passes bring them down is not known.

6 T14's sign-off runs
=====================

``signoff run signoff/nettle_l2.toml`` in full on T14 (run T14) was stopped
in its drc check: the kit's deck cut the die into 961 windows and took
about a minute for each, 8 to 16 hours in all, longer than a working
session. The checks that had ended by then, and the reruns of the rest with
``--only`` (run T14B: structure, crossings, frozen, parasitics, slack,
electrical, corners, routing, antenna, power, ir, lvs, clocks, sdc,
constrained, exceptions, rebuilt, levels, goals, faults and record; run
T14C: power, ir and levels with the slice's sign-off folder of S13B beside
the top's), gave:

==============================  ========  ================================================
check                           verdict   figure, run
==============================  ========  ================================================
lock, size, design, grid,       PASS      T14
placement, macros, rtl,
parasitics, corners
bench                           PASS      16 of 16, T14
coverage                        PASS      99.33% of lines, 99.25% of branches, T14
equiv                           PASS      T14
gatesim                         PASS      24 of 24, T14
mutants                         PASS      29 of 30 and 18 of 20, T14
structure, crossings            FAIL      T14: the APB read handshake's synchronizers and
                                          the two unread byte-offset address bits were not
                                          listed; PASS in T14B after 2e1b3e2
sdc, constrained, exceptions    PASS      T14B
electrical                      FAIL      slew on 559 pins at SS, worst 1.152 ns on the
                                          clock pins of slice 3's request port registers;
                                          capacitance on 160 pins, worst 103.6 fF on
                                          output3818/Y; the slices' ``lnk_req_addr``
                                          pins see 21 fF against their 10 fF; T14, T14B
slack                           FAIL      setup -388 ps at SS on 741 endpoints, worst
                                          ``scan_in[57]`` to the first scan flop of a
                                          link-agent chain; -263 ps at TT, -161 ps at FF;
                                          hold -37 ps at SS, -79 ps at TT, -100 ps at FF
                                          on 1,476 endpoints; pulse width -632 ps on
                                          registers under the taps' clones; T14, T14B
clocks                          FAIL      port-register skew 384 ps at SS, 308 ps at TT,
                                          263 ps at FF (4,180 of 4,900 port registers
                                          outside the window); clock-pin slew 1,112.9 ps
                                          at TT on 1,480 pins; T14B
power                           PASS      20.52 mW for the top's own cells (T14B, without
                                          the slices' folder); 546.8 mW for the cluster
                                          with the eight slices at S13B's 65.79 mW (T14C)
ir                              ERROR     the feed points of ``power_sources.toml`` lie on
                                          no wire of their rail (first: M9 at x = 14.648,
                                          y = 6.62 um on VDD); T14B, T14C
levels                          FAIL      the slice's sign-off report (S13B) is FAIL; T14C
drc                             not run   stopped for run time, as above
routing, antenna, lvs, frozen,  unknown   T14B was still in these checks when the machine
rebuilt, goals, faults, record            that ran it was replaced; their reports were
                                          lost, and ``runs/signoff.csv`` has no row of T14
==============================  ========  ================================================

The verdicts and figures above are from the runs' own summaries as read
while they ran; the report folders did not survive the machine. The
clock-pin slews, the pulse-width misses and most of the port-register skew
come from the taps' clones (section 7). The setup misses at all three
corners start at the top's own scan ports: the first flops of the link
agent's chains lie about 900 um north of the south scan pins, the flow
bounds those paths by the 5.9 ns shift bound, and func timed them against
its 610 ps scan budget. A scan flop takes its scan-in pin only while
``scan_en`` is high, which func holds low, but the Liberty of SDFH and SDFL
has an unconditioned setup check on SI. Setup from the top's scan ports is
now cut in func (``constraints/nettle_l2.sdc``), with the equivalence
check's proof of the netlist with ``scan_en`` at 0 as the reason; hold
from them stays, and shift times them at 4 ns.

The ir error is a grid fault. ``flow/floorplan/plan.py`` gave
``add_pdn_stripe`` each bump strap's west edge as its offset, but the grid
generator centres a strap on its offset, so every strap lay 0.8 um west of
its plan. And it left out the second strap of every rail in every bump
column and row: the two 1.6 um straps stood 0.8 um apart, and M8 and M9
want 1.0 um beside a wire over 1 um wide with more than 1.8 um of common
run. T14's die therefore has one M9 strap a rail a column (VDD at x =
10.648 to 12.248 um, VSS at 18.648 to 20.248 um in column 0) and one M8
strap a rail a row, and the feed points, written at the planned centres,
miss them. The plan now gives centre offsets and 1.0 um between a rail's
straps; no top build has yet run with it, so the cluster's IR drop is not
known.

7 Clones of the taps, and trial T15T
====================================

T14's sign-off run found clock slews of up to 1.15 ns on the request port
registers of slices 3 and 4. An own probe of T14's databases traced them to
the tree builder: ahead of building, it clones the driver of a listed clock
net whose sinks form clusters farther apart than the longest wire the
resizer allows, unless that driver is fixed, and the clones' nets are not
on the ``-clk_nets`` list, so they get no tree. Each tap stands at the
centre line and serves both port strips, so every tap was cloned:

=======================================  ==========  ================================
net after the tree                       clock pins  what hangs on one BUFx12
=======================================  ==========  ================================
``clonenet_1_clk_tap1_net`` to ``7``     155 each    the east strip's response
                                                     registers of one slice
``clonenet_1_clk_tap4_net``              152         the same for slice 3
``clonenet_2_clk_tap4_net``              416         the west strip's request
                                                     registers of slices 3 and 4
=======================================  ==========  ================================

``flow/scripts/top_clock.tcl`` now legalizes the trunk and makes its 70
buffers FIRM before the tree builder runs. Trial T15T (commit 6bb1e9b's
clock script on T14's placement, 3 threads, clock tree and its repair only)
built one tree under each tap over both strips, with no clones:

=====================================  ==========================  ==========================
item after the tree and its repair     T14                         T15T
=====================================  ==========================  ==========================
hold                                   -59.5 ps after 12,590       met (+10.0 ps margin)
                                       buffers                     after 8,498 buffers
setup                                  -158.1 ps, APB hold gate    -106.0 ps, the same
                                       enable                      endpoint
channel arrival after the delay        847.8 to 958.7 ps           831.3 to 930.5 ps
lines, channels 0 to 8 (target about
841 ps)
=====================================  ==========================  ==========================

A tree across both strips is longer: the delay lines, already taken to
none on most channels, leave channels 1 to 8 up to 90 ps after the
slices' registers, which the port budgets across the slice boundary must absorb.
A tap of its own in each strip would keep the trees short; that change was
not made. T15T's global route was stopped to leave the machine to the
slice's detailed route, so T15T has no routed figures.

8 Runs S16, T15 and T16
=======================

S16 is the slice built from a clean checkout of commit 3c753be. Its global
route has no overflow and its flow report reads setup at +8.7 ps after 825
hold buffers; its detailed route (10 threads, six passes, 57 minutes, 25.4
GB) ends with 6 violations (S13: 14). Its whole sign-off run
(``signoff run signoff/l2_slice.toml -j 8 --record``, about 15 minutes)
gives SIGNOFF FAIL with 20 checks passing; drc and ir now pass in substance
and failed only on their stale pending rows, which are removed:

==========  ==================================  =====================================
check       S13B                                S16
==========  ==================================  =====================================
ir          0.42% VDD, 0.53% VSS (FAIL)         0.376% VDD (2.63 mV), 0.329% VSS
                                                (2.31 mV), limit 0.4%
drc         4 markers beyond the stock rules    none beyond the stock rules (82 of
                                                407 windows)
slack       setup -431.6 ps, hold -20.4 ps FF   setup -31.8 ps at SS (23 endpoints),
                                                hold -38.0 ps at SS, -31.6 ps at FF
                                                (192 endpoints)
clocks      port skew 173 ps, 781 of 782 over   port skew 145 ps at SS, 33 of 784
                                                over; clock slew 193.8 ps on 58 pins
electrical  86 pins, worst 1.07 ns              3 pins, worst 0.378 ns
routing     14 markers, 4 shorts                6 markers, 1 short
lvs         4 shorts                            1 short
power       65.79 mW                            66.45 mW
==========  ==================================  =====================================

The IR map (M1 nodes in 1 um bins, blue none, orange 12 mV and more) is
drawn by ``scripts/heat_map.py ir`` from S16's ``ir/VDD.voltage.csv``:

.. image:: images/l2_slice_ir_vdd_s16.png

T15 is the top on S16's clock-tree views with commit d90a967's clock script,
which gives each channel a tap in the west strip, one in the east strip and
one at the centre line. After the tree, each channel's branches lie within
about 1,000 to 1,016 ps against the slices' 1,012 ps, but for channel 8
(the north region, 993 to 1,087 ps); hold is met after 11,583 buffers and
setup reads -61.9 ps on the link agent (T14: -158.1 ps, hold -59.5 ps).
Its global route leaves an overflow of 8,514, 7,020 of it on M3 over
slices 6 and 7 between x = 280 and 340 um.

T16 is the same top on S16's routed views, to GDS: global route overflow
7,654, one detailed-route pass on 14 threads in 31 minutes with 39,769
violations, 2,003,855 um of wire. Its sign-off run
(``signoff run signoff/nettle_l2.toml -j 14 --record``) was still running
when this was written; the checks that had ended gave:

==========  =============================================================
check       T16
==========  =============================================================
slack       setup -85.3 ps at SS on 207 endpoints (a slice's
            ``lnk_rsp_data`` to the link agent's capture register;
            T14: -388 ps); hold -11.6 ps at SS, -36.4 ps at FF on 54
            endpoints
electrical  slew on 80 pins at SS, worst 0.448 ns on an output buffer;
            capacitance on 181 pins, worst 111.4 fF; the slices'
            ``lnk_rsp_data`` pins see up to 22.6 fF against 10 fF
ir          error: the second strap of each rail was still missing
crossings   FAIL: 360 scan_in ports to the slices' scan_in pins taken for
            asynchronous, by the func setup cut of commit d90a967
power       PASS, each slice at S16's 66.45 mW
==========  =============================================================

pdngen keeps only the first of two ``add_pdn_stripe`` calls on one layer
and net; one call with ``-nets {VDD VDD} -spacing 1.0`` gives both straps
(tried on T16's floorplan). Commit 40cf66c makes that change and holds the
func scan cut to the top's own scan-in pins; run T17 carries both, and
was started when this was written.

``make flow-images-route`` draws S16's routed slice and T16's routed top:

.. image:: images/l2_slice_route_s16.png

.. image:: images/nettle_l2_route_t16.png

T16's sign-off run was killed by the kernel in its drc check, when the
command's own process held 45 GB of the machine's 48; clocks, routing,
lvs, drc, antenna, goals, faults and record had not ended, so T16 has no
rows in ``runs/signoff.csv``.

Run T17 is T16 with commit 40cf66c's grid: both straps of each rail in
one call. Its route is T16's (overflow 7,654, 39,769 violations after one
pass), since the change touches M8 and M9 only. ``signoff run
signoff/nettle_l2.toml -j 8 --only power,ir,crossings`` on it: crossings
passes with the func scan cut ended at the top's scan-in pins; power
passes at 554.02 mW for the cluster, each slice at S16's 66.45 mW; ir
still stops, now on the top bump row: its feed points reach y = 968.6 um,
but pdngen ends each M9 strap at the last M8 strap (y = 959.8 um on VDD).
The feed points of the rows below lie on their straps. Extending the bump
straps to the core's edge, or holding the feed points within them, is the
next change; the cluster's IR drop is therefore still not measured.

9 The top's congestion over the slices: M7 halved as a transition layer
========================================================================

Every top run from T13 to T17 left most of its global-route overflow on M3
over the northern slices (T16: 7,020 of 7,654 between x = 280 and 340 um),
although the slices' abstract blocks M1 to M6 whole. Run T18 is the top on
S17's clock-tree views (commit c485635, 4 threads), and its tree was taken
through a global-route trial with no congestion rounds
(``flow/scripts/grt_trial.tcl``, mode m8) to read the gcell grid:

- Over slice 7 (y = 870 um), M7 read full from x = 68 to 390 um (usage 8
  to 9 of 9 tracks a gcell), and the nets that did not fit lay on the
  slices' blocked M3, the red columns of the earlier maps.
- Only 1,451 nets cross that line over the slice, about 90 a 20 um bin on
  M7 against about 310 tracks; and over slice 0, which almost no net
  crosses, M7 read 1,876 of 2,182 tracks used between x = 240 and 380 um.
  The top's M7 straps take 14.1 um of those 140 um (10%).
- The global router (OpenROAD's GlobalRouter, adjustTransitionLayers)
  halves the capacity of a "transition layer" in every gcell over a macro
  obstruction on the layer below, to leave room for fat vias. A layer is
  one when the first via above it has an M-layer box of more than 0.8 of
  the layer's track pitch: VIA78's M7 box is 0.054 um against a pitch of
  0.064 um. So M7 lost half its tracks over every slice, whose M6 is one
  obstruction, although the top lands no via on the slices' M6.
- The router reads those first vias from the OR_DEFAULT property when any
  via has it. Two trials on T18's tree with the flow's layer settings and
  five congestion rounds (3 threads each) compare: without the property,
  M7 over slice 0 read 1,672 of 2,182 tracks used and the route ended at
  an overflow of 7,629 (6,300 on M3); with OR_DEFAULT on VIA12 to VIA67
  and VIA89 (none on VIA78), 557 of 2,182, and an overflow of 1,110, none
  on M3, M5 or M7. With the property and 30 rounds (18 minutes) the
  overflow was 5.

Commit 91c9038 makes this the flow: ``top_grt_layers.tcl`` sets the
property around each global route and removes it afterwards, and the top
takes 30 congestion rounds and five detailed-route passes.

T18's own global route (the flow's, 4 threads, 30 rounds, 55 minutes with
the slice's detailed route beside it) ends at an overflow of 4 (2 on M4, 2
on M6), against T16's 7,654. Its map, drawn as ``make congestion-map-top``
draws it (``flow/scripts/gcell_dump.tcl`` and ``scripts/heat_map.py
congestion``) from T18's ``5_1_grt.odb``, has no red column over the
slices left:

.. image:: images/nettle_l2_congestion_t18.png

10 Runs S17, S17E and T18
=========================

The machine was replaced before this session, so the slice was built again
from a clean checkout (S17, commit 5930789, ``make abstract-slice``). Its
slice files are S16's, and it gave S16's figures again: 825 hold buffers at
global route, 6 detailed-route violations after six passes (126 minutes on
10 threads, with other runs beside it), and in the ECO session below the
same setup and hold as S16's sign-off. S16's sign-off run therefore stands
for S17; it was not run again.

S17E is the ECO stage's repair step (``flow/scripts/slice_eco.tcl``, 10
threads) on a copy of S17's routed database. With OpenRCX parasitics read
into each corner it first read sign-off's own figures, then split 20 clock
leaves whose far pins read over 70 ps at SS, repaired slew, setup (412 s)
and hold (40 s), and legalized 726 new and 104 resized cells with every
other cell held (36 moved):

======  =========================================  =====================================
corner  before (S16's sign-off figures)            after repair (changed nets on global
                                                   routes)
======  =========================================  =====================================
SS      setup -31.8 ps (23 endpoints, TNS          setup +30.1 ps, hold +10.6 ps, no
        -231.9 ps), hold -38.0 ps (10), 3 slew     slew or capacitance miss
        misses
FF      hold -31.6 ps (212 endpoints), 2 slew      hold +10.0 ps, no slew or
        misses                                     capacitance miss
======  =========================================  =====================================

The incremental global route left five of the split clock leaves (a buffer
beside its one register) without guides; the route step
(``flow/scripts/slice_eco_route.tcl``) now gives such local nets guides over
their pins, and was tried up to the route on S17E's database (all 53,309
signal nets' wires destroyed, none left without guides). The route itself
was not run: it needs about 26 GB, and the top's detailed route held 27 GB
of the machine's 48 until the session's end.

T18 is the top on S17's clock-tree views: floorplan to tree at commit
c485635 (bump straps to the die's edge), global route with commit 91c9038
(overflow 4 after 30 rounds, 4 threads, 55 minutes), one detailed-route
pass on 14 threads (about 65 minutes, 22,055 violations; a first attempt at
five passes was stopped when the second pass had covered 10% of the die in
7 minutes), fill and GDS. Its tree is T15's (setup -61.9 ps after the
tree's repair, hold met after 11,583 buffers). Its sign-off ran as four
``signoff run --only`` runs side by side on T18's database (each with its
own ``--out``; drc was left out, see below), so it is no sign-off run and
records nothing in ``runs/signoff.csv``:

==========  =============================================================
check       T18
==========  =============================================================
lock, design, bench, coverage, mutants
            PASS (coverage 99.33% of lines, 99.25% of branches; mutants
            29 of 30 and 18 of 20)
size, equiv, rtl, structure, crossings, corners, parasitics
            PASS
gatesim     PASS (24 of 24)
placement, grid, macros, power
            PASS
slack       setup -265.0 ps at SS on 456 endpoints (slice 0's
            ``lnk_req_addr`` to the link agent's capture registers); hold
            -8.4 ps at SS, -6.1 ps at TT, -23.9 ps at FF on 235 endpoints,
            port-register scan inputs; shift hold -16.5 ps at SS
electrical  slew on 139 pins at SS (worst 0.846 ns); capacitance on 175
            pins, the slices' link outputs up to 51.7 fF against 10 fF
lvs         1,216 shorts, VDD to VSS among them, from the router's
            unfixed violations
levels      open: no passing run of the slice's own on this GDS
goals,      error in the run that held them: the bench figures were
record      measured in another of the four runs (``--only`` split); the
            bench run itself measured hit latency 8, intervals 2, 2 and
            1.258 cycles
ir          open: 29.884% on VDD (209 mV at wire4319, x = 202.0, y =
            372.9 um) and 14.463% on VSS (101 mV at wire4358, x = 217.5,
            y = 260.3 um) against 2%, average VDD drop 0.93 mV; both worst
            nodes are buffers in the 10 um channels between slices, whose
            rails reach the straps only from the strips
routing,    had not ended when this was written
clocks, sdc,
constrained,
exceptions
drc         not run: the deck's 961 windows take about a minute each, and
            in T16 the command held 45 GB at 14 workers
==========  =============================================================

Against T16 the route is much cleaner (overflow 4 against 7,654, 22,055
violations against 39,769), but setup is worse (-265 ps against -85 ps):
the slices' link outputs now drive up to 51.7 fF of long M7 wire with no
buffer near the pin, since the top takes no repair at global route. That
repair, which the low overflow now allows, is the next change, with straps
or vias that join the channels' rails to the grid above.

``make flow-images-route``'s script (``flow/scripts/layout_image.tcl``)
draws T18's routed top:

.. image:: images/nettle_l2_route_t18.png

11 Runs T19, T19R and S17F
==========================

**The link buses' own repeaters.** T18's worst setup path, slice 0's
``lnk_req_addr[18]`` into the link agent's capture register (-265.0 ps at
SS), ran through 16 BUFx6f that the resizer had put about 47 um apart,
alternately in the west strip (x = 57 um) and in the channels just east of
it (x = 78 um), since standard cells stand only in the strips, the channels
and the two regions. Their routed segments held 9 to 42 fF, up to twice
their straight length, and the capture register itself stood in the west
strip at y = 891 um. ``flow/scripts/top_link_repeaters.tcl``
(``NETTLE_LINK_REPEATERS = 1``, from ``place_release.tcl`` after global
placement) now gives each link net that joins one slice to the north region
a BUFx6f in every channel that it crosses and one at the foot of the north
region, in the column of its slice pin, on rows that run across the slices'
width, and marks the chain's nets dont_touch. Nets shared by several slices
(the grant and probe buses) keep the resizer's buffering. On T19's
placement: 1,756 link nets, 7,888 repeaters, 1,428 shared slice pins left
as they were.

**The channels' rails.** T18's worst IR nodes (29.9% on VDD at x = 202.0,
y = 372.9 um; 14.5% on VSS at x = 217.5, y = 260.3 um) sat on the rail of
the row next to a slice, at the top or bottom of a channel. With the
slices' PDN halo of 1.08 um the core grid's M5 straps in the channels
stopped 0.5 um short of that rail (for instance 372.353 um against the rail
at 372.870 um), so it had no via to the grid for the 378 um between the
strips. An own probe of the floorplan's special wires (every M2 rail, the
longest run without a via up to M5) found 9 such rails in T18 and none over
30 um with the halo at 0.27 um (``flow/scripts/top_pdn.tcl``).

**T19** is the top from synthesis to global route with both changes, on
S17's routed slice views (4 threads). Its tree step met hold with 10,967
buffers and left setup at -60.6 ps on the link agent's ``slice_ready[1]``
register (the tree's report; T18: -61.9 ps); on the tree's database, with
placement parasitics, slice 0's ``lnk_req_addr[18]`` now reaches the link
agent through its eight repeaters, 81 ps a stage, with 229 ps to spare at
SS. Its global route converged in its first pass, with no overflow on any
layer (4.5 minutes of routing in a 19-minute stage, 12 of them the pin
access; T18: overflow 4 after 30 rounds, 55 minutes); M7 is used to 18.7%.

.. image:: images/nettle_l2_congestion_t19.png

On T19's global route (own OpenROAD session, global-route parasitics, the
committed SDC read with ``SIGNOFF_MODE=func``) setup is -114.1 ps at SS on
slice 7's response reset register (TNS -0.91 ns) and hold -64.2 ps at SS
and -28.1 ps at FF, on the request port registers in the west strip (TNS
-22.1 ns at SS): their clock comes about 190 ps after the mean arrival of
all registers, from which their input budget counts, although the tree's
hold repair had met hold on placement parasitics.

**T19R** is T19's tree through global route again with the flow's repair at
global route (``SKIP_INCREMENTAL_REPAIR = 0``, now that the route ends with
no overflow; 4 threads, 2 hours 10 minutes). repair_design added 24 buffers
on 123 nets (13 slew and 110 capacitance misses); setup repair took its
1,556 failing endpoints to +0.1 ps (11 buffers added, 18 removed, 185
cells resized, 6 cloned), and hold repair its 2,632 failing endpoints to
its margin of +10.0 ps with 431 buffers, in 1 hour 50 minutes of
global-route parasitic updates. The incremental routes that follow ended
with no overflow. ``scan_en`` still reaches its far flops through a chain
of 51 buffers that the resizer built, 5.5 ns from the pin at SS, within
the flow's bound of 5.9 ns (own session on T19R's global route); no
sign-off mode times it.

The top's port registers were judged on T19R's global route by an own
probe (one OpenROAD session, global-route parasitics, ``SIGNOFF_MODE=func``,
registers that an input reaches or that reach an output with no register
between, slice pins aside). Against the mean clock arrival of all 13,375
registers of ``clk`` (1,016.4 ps at SS), 589 of the 4,902 port registers
lie outside 55.6 ps (439 early, 150 late; T14's sign-off: 4,180 of 4,900):
slice 7's request strip (134 early, 74 late) and response strip (149
early), slice 1's request strip (75 late), slice 2's response strip (100
early) and slice 4's response strip (53 early). Those taps' delay lines
(``top_tap_balance.tcl``) are set on placement parasitics, before the
repair at global route.

**S17F** is the slice's post-route ECO stage on S17's routed database
again, with the scan chain heads on delay lines (``slice_eco.tcl``). In
func the first register of each of the 45 chains is a port register too,
since its scan input is timed from its ``scan_in`` port, and sign-off's
clocks check read 33 of them 94 to 156 ps before the mean arrival (the
worst, ``u_tracker.upg_mask_q[8]``, at 352.8 ps against 498.2 ps at SS,
own ``signoff run --only clocks`` on S17). Each head more than 20 ps early
now gets a BUFx2 line of its own between its leaf net and its clock pin:
39 lines, 157 stages, the heads then at 502.3 to 538.6 ps against a mean of
533.6 ps (unrouted lines). With the 20 clock leaves split as in S17E, the
repair step added 904 cells and resized 126 and read, on global-route
parasitics for the 2,056 nets it changed, setup +30.1 ps and hold +10.6 ps
at SS, hold +10.0 ps at FF.

The route step (``slice_eco_route.tcl``, 10 threads) then routed the whole
slice again on the kept guides, as S17's own route had: six passes,
29,272, 6,346, 5,114, 206, 23 and 5 violations, 2 hours 25 minutes beside
T19's runs. On the extracted result the repair's margins are gone: setup
-56.2 ps at SS on 45 endpoints (``u_bank3_hi`` write data and the
tracker's slot registers), hold -40.8 ps at SS and -42.9 ps at FF (the
delayed chain heads' scan inputs and a link input beat register). The
slice's last router markers stand where S16's and S17's did: a short on M2
between ``net11730`` and ``_22500_`` at x = 223.2 um, y = 27.4 um, where two
mirrored OA211x2 (``_52160_``, ``_52264_``) abut with the same four input
nets, and an M3 spacing between ``_31191_`` and a VDD via stack at x =
204.1 um, y = 4.05 um, at the output of the OR3x1 ``_63816_``. A full
re-route thus costs more than two hours and does not keep the repair's
slack; the next ECO repairs again on the routed result and routes only the
nets it changes, and moves the cells at repeating markers by a few sites.

S17F's whole sign-off run (``signoff run signoff/l2_slice.toml -j 4
--record``, after its abstract and its three views were written, one corner
a session) gives:

==========  =============================================================
check       S17F
==========  =============================================================
clocks      port-register skew passes at every corner (S16: 145 ps at
            SS, 33 of 784 over, all chain heads); clock-pin slew 95.2 ps
            at TT on 6 pins of the link input's beat registers (S16:
            193.8 ps on 58)
ir          PASS: 0.35% on VDD (2.47 mV), 0.33% on VSS (2.32 mV) against
            0.4% (S16: 0.376% and 0.329%)
slack       setup -56.2 ps at SS on 45 endpoints; hold -29.3 ps at SS,
            -38.1 ps at TT, -42.9 ps at FF, the link input's
            ``gnt_in_data_q[28]`` to its beat register
electrical  slew on 2 pins at SS, worst 0.396 ns against 0.32 ns
routing     21,879 M2 and 1,960 M3 minimum-area misses, and the router's
            markers
lvs         8 M2 wires of the database missing from the GDS
drc         FAIL: V1 enclosure by M2 (18,510), M3 and M2 corner spacing
            (2,321 and 409), V1 corner spacing (17) and M4 spacing (4) in
            the deck's 82 windows (S16: PASS)
passing     lock, placement, size, structure, grid, design, crossings,
            power, macros, parasitics, equiv, corners, ir, bench, coverage,
            exceptions, constrained, sdc, rtl, gatesim
==========  =============================================================

The routing check's own note names the cause of the minimum-area misses:
the route step wrote the database after ``extract_parasitics``, which drops
the router's patch wires (the final DEF holds 849 rectangles, most of them
in via definitions, against S17's 100,061). ``slice_eco_route.tcl`` now
writes the database before the extraction (commit f60f91d); S17F was not
routed again in this session.

T19R's detailed route (one pass, 14 threads) was started beside S17F's
sign-off run and stopped at 20% of its first pass (2,460 violations so
far; T18 had 2,493 at the same point), so that the sign-off run could end
within the session; T19R has no routed result yet, and its ir, timing and
clocks are not measured.

12 Runs S18, S18E and T20 from a clean checkout
===============================================

The machine was replaced, and its build folder with it, so both levels were
rebuilt by make from a clean checkout of commit c14e415.

S18 is the slice: synthesis to global route in 38 minutes (8 threads;
setup +8.7 ps after the repair at global route), detailed route in 56
minutes (10 threads, 25.8 GB, 6 markers after six passes), fill, GDS and
views. Its whole sign-off run (``signoff run signoff/l2_slice.toml -j 2
--record``, 50 minutes beside the top's runs) gives **SIGNOFF FAIL** with
21 checks passing, ir among them, and every figure equal to S16's: setup
-31.8 ps at SS on 23 endpoints, hold -38.0 ps at SS and -31.6 ps at FF,
port-register skew 145.4 ps at SS (33 of 784 over), clock-pin slew 193.8
ps at TT on 58 pins, slew 0.378 ns on 3 pins, one M2 short and the 6 router
markers. drc passes (S17F's failure came from its ECO's dropped patch
wires), so its pending row is removed. ``runs/signoff.csv`` holds S16's
figures, which S18 repeats.

S18E is the ECO stage on S18's routed database with the scripts of commit
e6ec558. The extraction now runs in a session of its own
(``slice_eco_extract.tcl``, 48 s), so that the repair's database keeps the
router's patch wires; it read S16's figures again. The repair split the
same 20 clock leaves, put 39 chain heads on 157 delay stages (none outside
55.5 ps, lines unrouted), moved the four cells under the router markers
(OA211x2 ``_52160_`` and ``_52264_`` by 0.432 um apart, OR3x1 ``_63816_``
and AND3x1 ``_63817_`` by 0.324 um), added 904 cells and resized 126, and
read setup +30.1 ps, hold +10.6 ps at SS and +10.0 ps at FF on
global-route parasitics for 2,070 changed nets. With
``NETTLE_ECO_ROUTE=incremental`` the route kept every other net's wires
(2,109 nets without wires), but the router still worked the whole slice in
every pass (about 10 minutes a pass, 23 GB), stopped three times on
DRT-1231 at pins of untouched flops beside new cells (the script read the
pins from its log, destroyed their nets' wires and routed again), and its
last two passes stood at 8,229 violations. Extracted, setup was -48.7 ps at
SS (73 endpoints) and hold -38.4 ps at SS and -50.2 ps at FF. S18E was not
kept; S18's routed database went on to GDS unrepaired.

T20 is the top on S18's clock-tree views: synthesis to the tree in about 20
minutes (4 threads; setup -66.4 ps after the tree's repair on
``slice_ready[1]``, hold met with 10,939 buffers), global route with the
flow's repair in 60 minutes (no overflow; 27 buffers for slew, setup +0.15
ps, hold +10.0 ps with 411 hold buffers; T19R took 130), one detailed-route
pass in 30 minutes (14 threads, 30.4 GB, 20,912 violations), then fill,
final report and GDS on S18's final views (the abstract LEF of the tree
database and of the final database are the same file but for the date).
Three ``signoff run --only`` runs on T20, each with its own ``--out``, so
not a sign-off run:

==========  =============================================================
slack       setup -51.2 ps at SS on 119 endpoints (``rsp_ready[3]`` to the
            response port register's clock-gate enable; T18: -265.0 ps);
            hold -14.2 ps at SS, -24.8 ps at TT, -54.7 ps at FF on 138
            endpoints (slice 3's ``lnk_rsp_data[102]`` to the link agent's
            capture register); output hold -26.6 ps at FF on 161
            ``rsp_data`` ports; shift hold -48.3 ps at SS (``scan_in[104]``
            to slice 0)
electrical  slew on 469 pins at SS, worst 0.529 ns at the resizer's clones
            ``clone21566``/``clone21565``; capacitance on 32 pins at SS,
            worst 14.9 fF on slice 7's ``rsp_data[106]`` against 10 fF
lvs         1,176 shorts, VDD to VSS among them, from the router's one pass
passing     parasitics, corners, placement, grid, macros, power
==========  =============================================================
