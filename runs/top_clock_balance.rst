.. =============================================================================
.. top_clock_balance.rst : top on the new outline, clock taps balanced
.. =============================================================================

####################################################
Run T9, top on the new outline: clock tree and taps
####################################################

1 Setup
=======

Run T9 places and builds the clock tree of the cluster top at commit
752b81d, on the outline that follows from the slice's crossing bands
(487.296 x 975.240 um, strips of 59 um). The slice is read from the
abstract and timing views of run S8's clock-tree database
(``make final-top SLICE_ABSTRACT=cts``), so the slice's own tree is in its
views while its routing is not. Figures of this run are estimates for that
reason. Placement and the tree used 4 threads.

2 Attempts before T9
====================

The first attempt read the views of the placed slice. Its detailed
placement failed (DPL-0036) on 199 repeaters of the link buses that run
north over the slices: the resizer had put them where the buses cross a
channel, a few hundred at one point, beyond the stock search of 27 um. The
top's legalization now searches 150 um along a channel and 30 um across it
(``DETAIL_PLACEMENT_ARGS`` in ``flow/nettle_l2/config.mk``).

The second attempt placed cleanly, and its tree's repair then read a
setup slack of -1,245 ps on 6,398 endpoints. The placed slice's view
carries the whole unbuilt tree on its clock pin, 2,324 fF against 13 fF
once the tree is built, so every slice was clocked about a nanosecond late.
The run was stopped, and the top now reads the clock-tree views for its
trials.

The third attempt, on the clock-tree views, stopped in hold repair with
RSZ-0060 (the resizer's buffer limit) after 18,727 buffers. Its taps had
been set for the earlier slice, and the unrepaired tree read:

.. code-block:: text

   top_tap_balance: slice clock pins at 497.5 ps, slice registers at 1037.5 ps
   top_tap_balance: channel 0, 802 registers at 969.7 ps
   top_tap_balance: channel 4, 991 registers at 802.6 ps
   top_tap_balance: channel 8, 5638 registers at 1045.1 ps

Channels 1 to 7 hold the port registers of the strips, about 990 each,
and channel 8 the link agent. The same run showed the reset bound failing
by 529 ps: the reset pins' input delay counted from a register at the mean
arrival, which put 983 ps of clock latency into a bound that is set with
``-ignore_clock_latency``. The reset pins' delays now count from the clock
edge (``constraints/nettle_l2.sdc``).

3 Tap balance
=============

``flow/scripts/top_tap_balance.tcl`` runs after the tree and before the
budgets are read again. It traces each register's clock pin back to its
tap, takes the mean arrival of every channel at the slow corner, and adds
or removes BUFx2 stages at the end of each channel's delay line so that the
channel meets the slices' registers, taken as the slice's clock pin plus
its insertion delay of 535 ps (run S8 after its tree, slow corner). In T9:

=======  =========  ===========  ===========  ======
channel  registers  before (ps)  after (ps)   stages
=======  =========  ===========  ===========  ======
0        802        970          1,020        +2
1        988        958          1,012        +2
2        988        913          988          +3
3        988        962          1,012        +2
4        991        803          981          +7
5        992        986          1,014        +1
6        990        953          1,003        +2
7        990        983          1,008        +1
8        5,638      1,046        1,046        0
=======  =========  ===========  ===========  ======

4 Result
========

After the tree, the balance and repair, with placement parasitics:

==========================  =============================================
item                        value
==========================  =============================================
setup, before repair        -500.9 ps, 688 endpoints
setup, after repair         -95.6 ps, TNS -8.8 ns (``u_apb_regs.u_hold_gate`` enable)
hold, before repair         -185.8 ps, TNS -347.6 ns, 7,936 endpoints
hold, after repair          -119.4 ps, TNS -7.8 ns, 1,824 hold buffers
==========================  =============================================

The remaining hold misses are the link agent's grant registers
(``u_link_agent.u_grant.beat_data``), which take the ``lnk_gnt_*`` pins.
Channel 8's tree drives 5,638 registers across the north region through
six levels and the clock gates' own trees, so these registers are clocked
about 200 ps after the mean that the port delays count from. The setup
misses on the grant data into slices 0 and 1 (about -260 ps before repair)
have the same cause: the grant registers launch late and drive 800 um to
the lowest slices. The north region needs a tree of its own level with the
slices' registers, which the next run must build, for example one tap for
each group of link-agent registers.

5 Run T10: every branch balanced
================================

The mean of a channel hid the spread inside it. A probe of T9's database
(each register's clock pin traced up to its first clock gate and its tap,
placement parasitics, slow corner) found the gated branches of the north
tap from 965 to 1,089 ps, and the few ungated registers of channels 1 to
7 at 812 to 846 ps, against 1,032.5 ps for the slices' registers. The tree
builder grows each clock gate's output as a tree of its own and does not
balance it against the tap's other branches. The grant register of the
worst hold path was clocked at 1,077 ps, while the port delay counted from
a register at 1,019 ps.

``top_tap_balance.tcl`` now sets each delay line by its channel's latest
branch of eight registers or more, and then puts BUFx2 stages ahead of the
clock pin of every clock gate whose branch is early, and ahead of early
ungated registers, rounded to the channel's stage delay. Run T10 repeats
T9's tree step on T9's placement with this script (commit of this record,
4 threads, the same slice views):

.. code-block:: text

   top_tap_balance: channel 8, 5638 registers, latest branch at 1088.3 ps, 4 stages of 28.3 ps, -2
   top_tap_balance: 9149 registers on 139 padded branches
   top_tap_balance: channel 0 branches from 1001.9 to 1028.8 ps
   top_tap_balance: channel 8 branches from 1004.1 to 1053.5 ps

Over all nine channels the branches now lie from 981.6 to 1,053.5 ps,
against 803 to 1,089 ps before.

====================  ==========================  ====================================
item                  T9                          T10
====================  ==========================  ====================================
setup, before repair  -500.9 ps, 688 endpoints    -500.9 ps, 604 endpoints
setup, after repair   -95.6 ps, TNS -8.8 ns       -118.4 ps, TNS -0.27 ns, 7 endpoints
hold, before repair   -185.8 ps, 7,936 endpoints  -188.0 ps, 7,757 endpoints
hold, after repair    -119.4 ps, TNS -7.8 ns      met (10 ps margin)
hold buffers          1,824 (repair stalled)      8,041
tree step             28 min 40 s                 31 min 29 s
====================  ==========================  ====================================

Hold repair now converges. Where its 8,041 buffers stand was not
counted. T9's worst path shows why an input port costs buffers even with
every branch level: its delay counts from a register near the mean
arrival, and the check derates that register's clock and the capturing
register's clock by 5% each way, about 100 ps on a nanosecond of latency,
with no common path credited. Setup misses remain on the
APB hold gate's enable (worst, ``u_apb_regs.u_hold_gate``) and before
repair on the grant data from the north region into slices 0 and 1,
about 850 um away; neither was looked at further in this pass.

6 Global route
==============

The flow's global route of T9 did not converge; the cause lies in the
link buses over the slices and is described in
``runs/top_route_congestion.rst``. T10 was not routed for that reason.
