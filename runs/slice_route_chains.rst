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

S9's own detailed route (11 threads, with an end after pass 14) left
24,783 violations after its first pass and was stopped during its second,
to give its threads to S10.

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

4 Run S10: detailed route, fill and GDS
=======================================

S10's global route was routed in detail on 12 threads. A first attempt
without an end was stopped after 20 minutes and started again with an end
after four passes (``DETAILED_ROUTE_END_ITERATION=3``), so that the slice
would reach GDS and a sign-off run in this pass. The counts after each
pass, against S8's:

=====  ==========  ==========  ==============
pass   S8          S10         S10's minutes
=====  ==========  ==========  ==============
0      33,454      24,292      32
1      10,254      4,459       39
2      8,715       3,423       28
3      2,911       107         15
=====  ==========  ==========  ==============

The 107 left are spread over the slice (no 20 um bin holds more than 20),
with no cluster at the link pins:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4
   CutSpcTbl            0      0      0      1
   EOL                  2      5      0      0
   Metal Spacing        2     32      4      0
   Recheck             12      9      0      0
   Short                9      4      1      0
   eolKeepOut          15     11      0      0

The routed slice has 667,417 um of signal wire and 657,437 vias. Fill, the
final database and the GDS followed (``make do-finish do-gds`` of ORFS).
The GDS merge first stopped because ``GDS_ALLOW_EMPTY`` held two patterns
separated by a space, which the merge reads as one regular expression; it
now holds ``fakeram.*|fakeregfile.*`` (commit 705726a).

.. image:: images/l2_slice_route_s10.png

5 Run S10: sign-off
===================

``signoff run signoff/l2_slice.toml -j 10 --record`` ran every check on
S10's final database and GDS in 26 minutes (commit 779c189 with the GDS
fix of 705726a, which touches only the merge). It is the slice's first
whole run:

.. code-block:: text

   SIGNOFF FAIL l2_slice (not signed off): 20 passed; failed: structure, routing, ir,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Lock, design, bench, coverage, mutants (29 of 30 and 18 of 20), gatesim,
size, equiv, rtl, crossings, placement, macros, grid, corners, parasitics,
sdc, constrained, exceptions, power and drc passed. The deck ran on 82 of
the die's 407 windows, and 33,839 markers in the 14 rules that stock
blocks break too were not judged. The failures, each with its cause:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - result
     - cause and next step
   * - structure
     - ``lnk_req_kind[1]`` is a constant output
     - A slice sends only UPGRADE_S and UPGRADE_O. The bit is now listed
       under ``[[allow]]`` with that reason.
   * - routing, lvs
     - the router's 107 markers, 14 shorts among them; no open in 53,297
       nets
     - The route was ended after four passes. A route to its end, or an
       ECO round, clears them.
   * - slack
     - setup -54.2 ps at SS, 32 of 20,631 endpoints (-0.50 ns in all),
       worst from ``dp1_valid_q`` to ``rsp_opcode[0]``; hold -4.6 ps at SS
       (5 endpoints), -0.6 ps at TT (1) and -15.0 ps at FF (14), on scan
       inputs
     - The flow's global-route figures were -1.1 ps and -23.6 ps. An ECO
       round on the routed database (resizing and hold buffers).
   * - clocks
     - port registers 168 ps from the mean clock arrival at SS (limit
       55.6 ps), 513 of 793 over; clock-pin slew 154 ps at TT (limit 60)
       on 75 of 9,576 pins
     - The clock gates' lateness: the gated registers on port paths come
       late and the free port registers early. Trial S11 removed the
       lateness but slowed the tree, so the gates' moves need their own
       buffers. The cause of the slew was not looked at.
   * - electrical
     - slew over the limit on 190 pins at SS; the scan-out gates drive
       up to 102.5 fF (limit 92.16) in shift; 47 scan ports meet logic
       with no buffer
     - ``repair_design`` after the SRAM clock pins are hung, and buffers
       on the scan ports, in the ECO round.
   * - ir
     - 10.3 mV on VDD (1.48%) and 9.6 mV on VSS (1.38%), against 0.4%
     - See below.

Power at the workload ``test=workload`` (TT, activity of 100% of 187,052
pins from the final netlist) was 64.98 mW a slice, SRAMs included at the
specification's estimates. The drop at that power, fed over the slice's
M6 supply pins, is mostly small, and its worst lies in a few spots:

=====  ========  ========  ========  ==========  ===================================
net    median    95%       99.9%     worst       where
=====  ========  ========  ========  ==========  ===================================
VDD    0.30 mV   1.02 mV   3.07 mV   10.34 mV    row end at (189.9, 74.3) um
VSS    0.30 mV   1.03 mV   3.64 mV   9.63 mV     register files' pins, (255.4, 35.0)
=====  ========  ========  ========  ==========  ===================================

The VDD spot lies in the register channel of bank pair 1, whose rows are
6.5 um wide and, at the grid's 5.4 um pitch, hold one M5 strap near 185
um. Two BUFx12 of the clock tree (``clkbuf_5_24_0_clk`` and
``clkbuf_5_25_0_clk``) sit at the rows' east end, about 5 um past it, where
the rails meet the macro's halo. The VSS
spot is the supply pins of the two register files, which the macro grid
feeds with few M5 straps. The limit of 0.4% is 2.8 mV, so the background
also needs a denser M5 grid: the slice's M5 is 12% used by signals at
global route. The map shows the drop at M1 in 1 um bins, from blue (none)
to orange (12 mV and more), drawn by ``scripts/heat_map.py ir`` from the
sign-off command's ``ir/VDD.voltage.csv``; macros are black.

.. image:: images/l2_slice_ir_vdd_s10.png

The project's own checks passed on S10's final netlist, and each failed on
its bad input (``make check-scan-flush-slice check-reset-x-slice
check-slvt-share-slice check-chain-length-slice`` and their ``-bad``
targets): 45 of 45 chains flush (longest 213 flops, 277 shift cycles), 11
of 11 control outputs are known after reset, 3,788 of 52,462 cells are
SLVT (7.2%), and the longest chain holds 213 flops.

6 Not done
==========

No ECO round was run, and the slice is not signed off. The detailed route
was ended after four passes. The slice's timing views were written from
S10's final database but the top was not built on them. The deck ran on a
sample of windows, as the command does by default.
