.. =============================================================================
.. slice_route_chains.rst : slice with chains ordered by clock gate
.. =============================================================================

###################################################################
Runs S10 and S11: chains by clock gate, gates moved up the tree
###################################################################

1 Where S8's route stalled
==========================

S8's detailed route stopped falling at 560 violations after pass 13
(``runs/slice_route_bands.rst``). The router's report after pass 10 places
every one of its 1,037 violations in one corner (10 um bins), along the north edge of
the middle region:

.. code-block:: text

   x (um)     y 80-90   y 90-100   y 100-103
   210-220    1         273        160
   220-230    0         163        62
   230-240    0         239        51
   240-250    0         49         39

That is where the link pins stand (209 to 262 um on the north edge), with
their 742 port registers beside them. Run S9's global-route database shows
what else stands there. Between 205 and 262 um and above 88 um it holds
661 registers, 395 port buffers, 1,321 logic cells and 1,480 hold buffers.
Each hold buffer was traced forward to the pin that it finally drives: of
S9's 11,547 hold buffers, 9,142 drive a scan input (SI), and in the corner
the chains' scan inputs of the response slots and the message builder take
about 1,150.

The chains were ordered by location only (``flow/scripts/scan_stitch.tcl``
as of commit 2f493f2). Each chain therefore stepped back and forth between
free registers and registers behind a clock gate. A gated branch is clocked
138 ps later than the free registers on average, and up to 213 ps later, at
the slow corner, because each gate hangs on a leaf of the registers' tree
and its own tree comes on top. Every step from a free register into a gated
one needs that much hold delay on the scan input, some ten BUFx2 stages.

S9's own detailed route (11 threads, restarted with an end after pass 14)
was stopped during its second pass, since the same corner would hold it.

2 Run S10: chains by clock gate
===============================

Commit 779c189 orders each chain by clock gate. A chain takes the flops of
one gate in a run, runs behind more gates come first, and runs of equal
depth follow their centroids along the chain's patch. A chain then steps
only from a later clock to an earlier one, which costs no hold, or between
gates of equal depth. S10 ran the slice from synthesis to global route on
4 threads, with nothing else changed:

======================================  ==================  ==================
item                                    S9                  S10
======================================  ==================  ==================
hold buffers after the tree's repair    8,477               2,320
setup after the tree's repair           +1.2 ps             +0.2 ps
hold at global route, after repair      met                 -23.6 ps, -0.06 ns
setup at global route, after repair     -2.2 ps             -1.1 ps
hold buffers in all                     11,547              4,729
of them on scan inputs                  9,142               713
of them in the link-pin corner          1,480               874
overflow after the rip-up rounds        0                   0
utilization                             59%                 58%
======================================  ==================  ==================

The hold buffers left in the corner now sit on functional paths, from the
link input registers into the grant beat registers behind their clock gate
(twelve BUFx2 stages on ``gnt_in_data_q[87]`` to ``g_beat[0].data_q[87]``).
That is the gates' lateness again, on data instead of scan.

The congestion map of S10's global route (``make congestion-map-slice``)
has no gcell over capacity:

.. image:: images/l2_slice_congestion_s10.png

3 Run S11: clock gates moved up the tree
========================================

Trial S11 took S10's placement through the tree and global route again
(3 threads) with ``NETTLE_GATE_LIFT=1``: after the tree is built,
``flow/scripts/slice_gate_lift.tcl`` moves each clock gate's clock pin from
its leaf to the ancestor net whose arrival is nearest to the pin's own less
the gate's lateness. It moved all 71 gates:

.. code-block:: text

   gate_lift: before free registers 385.9 ps, 71 gates 138.4 ps later on average, 213.3 ps at most
   gate_lift: after free registers 455.3 ps, 71 gates -14.5 ps later on average, 91.5 ps at most

The gates' skew is gone, but the free registers came 69 ps later: each
moved gate hangs a long wire on an upper net of the tree, which slows every
branch below it. The paths that the lateness had helped then lost it:

======================================  ==================  ==================
item                                    S10                 S11
======================================  ==================  ==================
setup at global route, before repair    155 endpoints       492 endpoints
setup at global route, after repair     -1.1 ps             -28.7 ps, -0.11 ns
hold at global route, after repair      -23.6 ps            -24.9 ps
hold buffers in all                     4,729               7,015
of them into data inputs (D)            1,954               639
of them on scan inputs                  713                 1,292
of them in the link-pin corner          874                 1,006
======================================  ==================  ==================

Hold into the gated registers' data inputs fell by two thirds, but the
rest grew by more, and setup got worse. The flow keeps the gates where the
tree builder put them (``NETTLE_GATE_LIFT`` is not set). A repeat of
S10's tree step with the tree builder's level balancing (``-balance_levels``)
gave S10's figures exactly: this OpenROAD ignores the option
(``[WARNING CTS-0132] -balance_levels is obsolete``), and the repeat was
stopped at its global route.
