.. =============================================================================
.. top_route_congestion.rst : top global route, link buses over the slices
.. =============================================================================

##################################################
Run T9, top global route: link buses over slices
##################################################

1 Setup
=======

The flow's global route of run T9 (the top on the clock-tree views of run
S8, 4 threads) had not converged after ten rounds of overflow removal.
Each round ended with GRT-0273, which takes the non-default rule off one
clock net and starts five more iterations, so the run would not end in
useful time. To see where the overflow lies, T9's clock-tree database was
routed once more with overflow allowed and no removal rounds
(``flow/scripts/grt_trial.tcl``, ``make congestion-map-top-trial``, 4
threads), and
the usage of every gcell was read back from the database
(``flow/scripts/gcell_dump.tcl``) and drawn by ``scripts/heat_map.py``.

2 Result
========

The first pass took 1 minute 27 seconds and left the overflow below.

=====  =========  =========  ==========
layer  capacity   demand     overflow
=====  =========  =========  ==========
M2     4,702,544  654,906    17,120
M3     6,027,778  1,998,839  1,467,123
M4     4,581,736  388,191    16,322
M5     4,443,863  638,774    487,186
M6     2,990,204  76,206     6,162
M7     2,840,728  79,067     57,494
total  25,586,853 3,835,983  2,051,407
=====  =========  =========  ==========

.. image:: images/nettle_l2_congestion_t9.png

In the map each pixel is two by two gcells of 0.57 um. The colour gives
usage over capacity, summed over M2 to M7, from blue (empty) through green
and yellow to orange (full), and red marks a gcell with any layer over its
capacity. Usage includes blocked tracks, so the slices read full. The
bar at the foot is the scale from 0 to 100%.

The overflow lies over the slices, in a band from about 150 to 320 um,
and runs the whole height of the column. The strips and the channels
have room. Nets in the band are the link buses between the north region
and the slices' link pins, with the repeaters that the resizer put in
every channel on their way (``wire*`` buffers, such as the net from
``wire12098`` to ``wire12097``), and the scan wiring south.

3 Cause
=======

Over a slice the top has only M7, and it runs north and south. The
routing guides of the same pass (``-guide_file``) hold no M7 guide over
any slice, and the gcells there read M7 as full before any net is
routed: the global router treats the top routing layer over a macro as
blocked. Removing the slice's obstructions from its abstract, all layers
at once, changed nothing in that reading, while naming M8 as the top
layer did (below). With M7 closed, every net that must cross a slice fell
onto the slice's blocked layers.

4 Trial with M8 named as the top layer
======================================

The pass was repeated on T10's clock-tree database with the signal layers
set to M2 to M8 and M8 derated to nothing (``set_routing_layers -signal
M2-M8`` and ``set_global_routing_layer_adjustment M8 1.0``), so that no
signal can use M8 while M7 is no longer the top layer
(``NETTLE_GRT_TRIAL=m8``).

=====  =========  =========  ==========
layer  capacity   demand     overflow
=====  =========  =========  ==========
M2     4,702,544  652,148    16,754
M3     6,027,778  1,238,958  755,747
M4     4,581,736  393,703    16,827
M5     4,443,863  507,580    348,613
M6     2,990,204  153,754    12,463
M7     5,195,128  983,451    44,243
M8     0          0          0
total  27,941,253 3,929,594  1,194,647
=====  =========  =========  ==========

.. image:: images/nettle_l2_congestion_t10_m8.png

M7 now carries the buses over the slices, and the overflow narrows to the
band above the slices' link pins, from about 245 to 320 um. A slice's 398
link pins stand together on its north edge over the data path, which
design review F1 chose so that no link bit crosses a bank pair inside the
slice. Every bus then rises to M7 in that window, and the buses of all
eight slices share it on their way to the north region: about 3,200 wires
at the north end against roughly 1,000 M7 tracks in 75 um. The global
router does not move them sideways in the 10 um channels, where the
horizontal layers have room.

5 Trial with the buses spread
=============================

``flow/scripts/top_link_buses.tcl`` gives every link net that joins one
slice to the north region a BUFx4 in the channel above its slice and one
at the foot of the north region, both at an x position of its own. The
positions of the eight slices' nets are interleaved over the slices'
width (slice k's j-th net in slot 8 j + k), so that each slice's buses
jog both ways in their own channel and then run straight north. On T10's
database the script spread 2,544 nets at a pitch of 0.143 um and left 640
nets alone that reach more than one slice (the broadcast probe fields).
The buffers were legalized (largest move 33.7 um) and the first pass
repeated with M8 named as the top layer (``NETTLE_GRT_TRIAL=buses``).
The three passes of this record were run from scripts with the same
commands as ``grt_trial.tcl``, on T9's and T10's clock-tree databases in
a copy of the working tree, and the make target repeats them.

=====  =========  =========  ==========
layer  capacity   demand     overflow
=====  =========  =========  ==========
M2     4,702,544  947,207    55,506
M3     6,027,778  1,904,268  1,193,597
M4     4,581,736  714,233    41,235
M5     4,443,863  1,410,176  1,068,066
M6     2,990,204  385,924    41,452
M7     5,195,128  2,408,431  426,208
total  27,941,253 7,770,239  2,826,064
=====  =========  =========  ==========

.. image:: images/nettle_l2_congestion_t10_bus.png

The buses now spread over the whole width, and M7 demand rises to
2,408,431. Over the northern slices, which every bus crosses, the first
pass put part of the wiring onto the slices' blocked M3 and M5, so the
overflow grew rather than shrank. That pass does no rip-up, so this
shows where the wires want to go, not whether they fit. By count, about
2,900 wires cross slice 7 (the link nets of slices 0 to 6 and the shared
probe fields) against about 4,950 usable M7 tracks over its width (5,737
at 64 nm, less the top's straps). The router's stock 25% derating leaves
about 3,700 of them, so the buses would fill 78% of what the router sees
before any other net.

6 Next pass
===========

The top's flow now spreads the buses after global placement
(``NETTLE_LINK_BUSES`` and ``flow/scripts/place_release.tcl``), takes the
stock derating off M7, which carries only the long buses, names M8 as the
top layer for the global route with no capacity
(``flow/scripts/top_grt_layers.tcl``), and holds the detailed route to M7
(``DETAILED_ROUTE_ARGS``). A global route with its rip-up rounds then
decides whether the buses fit or the link pins must spread along the
slices' north edge as well. Run T11, the first with these settings, was
started from T9's pin placement (commit 3c4a09a, 4 threads). Its global
placement spread 1,792 link nets at a pitch of 0.203 um and left 1,392
alone, the probe and grant fields that every slice shares. After the tree
its setup repair left -230.9 ps on 62 endpoints (worst on the ready
signal into slice 1, which now runs through the spread repeaters), against
-118.4 ps in T10. Its hold repair then stopped at the resizer's buffer
limit (RSZ-0060) after 18,005 hold buffers, with -49.1 ps left on the
grant register that takes ``lnk_gnt_kind[1]``, the path that T10 had
mended; the tree step failed, so T11 has no global route. The spread
costs the long link paths time that the next pass must win back, and
why hold repair stalls on that path again was not looked at. The top has
no routed result.

7 Full global route with M7 opened
==================================

T10's clock-tree database was routed globally once more with M8 named as
the top layer and derated to nothing, M7's derating taken off, and up to
50 rounds of overflow removal with overflow allowed (ORFS ``make run``
with the layer settings of ``flow/scripts/top_grt_layers.tcl`` and
``global_route -allow_congestion -congestion_iterations 50``, one thread).
The rounds grew slower, from about 4 minutes each at first to about 17
after the tenth. The router's congestion report lists at most 20,000
congested gcells, and it was full after every fifth round:

=====  ======================  ==================  =================
round  congested gcells shown  their overflow      worst gcell
=====  ======================  ==================  =================
5      20,000 (list full)      48,179              15
10     20,000 (list full)      48,961              15
15     20,000 (list full)      42,824              12
=====  ======================  ==================  =================

Nearly all of it lies in the column above the link pins, from 250 to 350
um, and grows towards the north region: in 50 by 100 um bins after round
5, 6,754 at 300 to 350 um and 700 to 800 um, 6,209 above it and 4,236
below it. The count of wires explains it. Each slice has 220 outgoing link
nets of its own (``lnk_req_`` and ``lnk_rsp_``), and the 174 grant and
probe nets are shared by all slices, so about 1,714 wires run north over
slice 7 (7 x 220 + 174; section 4 counted the shared nets once a slice). The slices' 52.5 um link-pin window holds about
715 M7 tracks once the top's straps are taken out (88% of 820). Every
slice's outgoing bus must therefore leave the window sideways in its own
channel, by up to about 100 um, and the router's rip-up rounds do not
find that within 15 rounds.
