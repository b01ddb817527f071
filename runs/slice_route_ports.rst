.. =============================================================================
.. slice_route_ports.rst : slice with free port registers and spread pins
.. =============================================================================

###################################################################
Runs S12 and S13: port registers, pins along the edges, denser grid
###################################################################

1 What S10's sign-off run asked for
===================================

S10's whole sign-off run (``runs/slice_route_chains.rst``) failed the
clocks check on two counts and the ir check, and the top's global route
could not pass the slices' link pins (design review F3). S12 takes these
changes together, each from its report:

=====================================  =========================================  =========================
miss in S10                            cause                                      change
=====================================  =========================================  =========================
port-register skew 168 ps (55.6)       ``rsp_data``, ``lnk_rsp_data`` and chain   RTL enables, chain heads
                                       heads behind clock gates                   free (F5)
clock-pin slew 154 ps (60)             SRAM clock pins, 25 fF each, on leaves     own ``BUFx8`` (F6)
IR drop 1.48% and 1.38% (0.4%)         one M5 strap in a bank channel, two over   M5 at 2.7 um, 1.08 over
                                       a register file                            register files (F7)
47 scan ports without a buffer         ports stitched after buffering             ``BUFx4`` at each pin
top: 1,934 wires over 52.5 um          link pins between bank pairs 1 and 2       pins along the edge (F3)
=====================================  =========================================  =========================

The slice RTL change adds 256 enable multiplexers (54.6 um2 at synthesis),
so the outline at 53% grows to 368.064 x 102.600 um (``make outline``).

2 Run S12
=========

S12 ran from synthesis to global route on 8 threads. Its clock tree needed
far fewer hold buffers than S10's, and setup was met after the tree's
repair:

======================================  ==================  ==================
item                                    S10                 S12
======================================  ==================  ==================
hold buffers after the tree's repair    2,320               403
setup after the tree's repair           +0.2 ps             +7.0 ps
utilization after the tree              58%                 57%
global-route wire length                744,695 um          787,784 um
overflow after 30 rip-up rounds         0 (9 rounds)        4
======================================  ==================  ==================

Each SRAM's clock buffer stands 4.8 to 13.0 um from the leaf that feeds it.
The port registers' clock arrivals, read on the clock-tree database with
placement parasitics at the slow corner, have a mean of 397.3 ps. All free
port registers lie within 356 to 429 ps, inside the window of 341.7 to
452.9 ps, but seven fall outside it, from 548 to 642 ps. Each is the first
flop of a chain whose patch holds gated data-path flops alone, so the
chain had no free flop to start with. In S13 such a patch borrows the
nearest free flop of another patch.

The global route ended with an overflow of 4 after 30 rounds (GRT-0116),
on M4 and M5 at the ends of bank pair 1, in the bands above and below the
macros. Among the nets listed there are scan-out wires: ``place_pins``
had put all 91 scan pins within the south-west corner's first 26 um, so
every chain's port wires crossed the bank pairs to reach them. In S13 the
scan pins stand in chain order along the whole south edge.

3 Run S13
=========

S13 is S12 with two more changes: a patch of gated flops alone borrows the
nearest free flop of another patch to head its chain, and the scan pins
stand along the south edge in chain order. Global route repairs with 30 ps
of setup, 20% of slew and 10% of capacitance margin (``flow/l2_slice/
config.mk``), since S10 lost 53 ps of setup from global route to
extraction. It ran on 8 threads to global route, and its detailed route on
10 threads with six passes at most.

======================================  ==================  ==================
item                                    S12                 S13
======================================  ==================  ==================
port registers outside the window       7 of 794            see section 4
global-route wire length                787,784 um          774,823 um
overflow after the rip-up rounds        4 (30 rounds)       0 (7 rounds)
slew repairs at global route            n/a                 243 buffers, 23 sizes
setup at global route, after repair     n/a                 -9.9 ps, TNS -16.6 ps
hold at global route, after repair      n/a                 -11.3 ps, one endpoint
hold buffers in all                     n/a                 3,829 (S10: 4,729)
utilization after global route          n/a                 58%
global route's run time                 n/a                 65 minutes
======================================  ==================  ==================

The one hold miss left is the step from a borrowed chain head into the
message builder's slot 0 (``g_slot[0].data_q[127]/SI``), whose branch is
clocked about 300 ps after the free registers. Global route's setup repair
with its 30 ps margin took most of the stage's time and swapped 1,238
cells to a faster threshold voltage.

The congestion map of S13's global route (``make congestion-map-slice``)
has no gcell over capacity:

.. image:: images/l2_slice_congestion_s13.png

4 S13's detailed route and GDS
==============================

The detailed route ran six passes on 10 threads in 2 hours 53 minutes
(peak 26.7 GB) and ended with 14 violations. Each pass left:

=====  ==========  ==========
pass   S10         S13
=====  ==========  ==========
0      24,292      30,464
1      4,459       7,034
2      3,423       5,782
3      107         388
4      n/a         52
5      n/a         14
=====  ==========  ==========

The routed wire is 687,566 um with 695,062 vias (S10: 667,417 um and
657,437 vias). Fill, the final database and the GDS followed with the
flow's own steps.

.. image:: images/l2_slice_route_s13.png

The link pins now run along the whole north edge and the scan pins along
the south edge. S13's own sign-off run started on the GDS and had not ended
at this commit.

5 S13's sign-off run, as far as it had gone
===========================================

``signoff run -j 8 --record`` on S13's GDS was stopped by the end of the
session before it ended. Its finished checks:

===========  =======  ============================================================
check        verdict  figure
===========  =======  ============================================================
electrical   fail     slew on 86 pins at SS, worst 1.07 ns at ``_57045_/A``
slack        fail     setup -431.6 ps at SS (149 endpoints, TNS -4.70 ns), hold
                      -7.1 ps at SS on ``g_beat[1].data_q[14]``
lvs          fail     4 shorts, two of them to a supply
clocks       fail     port-register skew 173 ps at SS (781 of 782 outside),
                      clock-pin slew 171 ps at TT on 66 pins
power        pass     65.79 mW at TT on the peak workload
others       pass     lock, placement, size, grid, design, structure, equiv,
                      parasitics, corners, crossings, coverage, bench,
                      exceptions, constrained, sdc, macros
===========  =======  ============================================================

The worst slew is on ``net13385``, which a placement repair buffer
(``place13386``, BUFx2) at x = 190 um in bank pair 1's channel drives to
five NOR gates at x = 233 to 244 um; the setup miss runs through it.
Global route had put setup at -9.9 ps. The clock-pin slew now falls on the
link input's beat registers, gated port registers that stand along the
spread link pins, so their gate's leaf nets span the pin row. The
port-register skew was read on 782 registers whose mean is 444 ps at SS,
with the earliest at 271 ps; section 6 gives its cause.

Of the checks still running when the run stopped, ir had written the drop
on VDD (``ir/VDD.log``): 2.97 mV, 0.42% of 0.7 V at the peak workload,
against the slice's share of 0.4% (S10 on the sparser grid: 1.48%). The
drop on VSS was not computed. The map below shows the drop at M1 in 1 um
bins on the same scale as S10's (blue none, orange 12 mV and more), drawn
by ``scripts/heat_map.py ir`` from that run's ``ir/VDD.voltage.csv``; the
M5 grid at 2.7 um holds 99.9% of the 142,258 M1 nodes within 0.97 mV
(median 0.14 mV); the worst node reads 2.97 mV.

.. image:: images/l2_slice_ir_vdd_s13.png

drc had written 23 of its 82 windows, whose
markers all lie in rules that the command does not judge (V4.M5.AUX.2,
V5.M6.AUX.2, V2.M3.AUX.2, M4.S.5, LIG.S.4-5 and others that stock blocks
break too); no verdict was written.

5.1 S13's whole sign-off run (S13B)
-----------------------------------

The run was repeated in full on the same GDS (``signoff run
signoff/l2_slice.toml -j 6 --record -v``, 45 minutes 50 seconds), which
wrote ``runs/signoff.csv``: **SIGNOFF FAIL**, 20 checks passed, 7 failed,
6 not applicable (frozen, antenna, rebuilt, levels, goals, faults, record).

===========  =======  ============================================================
check        verdict  figure
===========  =======  ============================================================
electrical   fail     slew on 86 pins at SS (63 at TT, 53 at FF), worst 1.07 ns at
                      ``_57045_/A`` against 0.32 ns; capacitance passes
slack        fail     setup -431.6 ps at SS (149 endpoints, TNS -4.70 ns) and
                      -118.5 ps at TT, ``bus_sel_q[0]`` to ``rsp_data[118]``;
                      hold -7.1 ps at SS, -8.2 ps at TT, -20.4 ps at FF (42
                      endpoints, scan steps in the message builder's slot 0),
                      output hold -2.1 ps at FF on 15 link outputs
clocks       fail     port-register skew 173 ps at SS, 115 at TT, 82 at FF
                      against 55.6 ps; clock-pin slew 171 ps at TT on 66 pins
ir           fail     0.42% on VDD (2.97 mV at the operand register file's
                      pins) and 0.53% on VSS (3.74 mV at ``_62373_``, x =
                      262.1 um, y = 83.7 um) against 0.4%
routing      fail     14 rule markers, among them 4 shorts (VDD to
                      ``_12315_``, VSS to ``_16426_``, ``_15771_`` to
                      ``net14620``, ``net13884`` to ``net18690``); no open
lvs          fail     the same 4 shorts; no open, every port labelled
drc          fail     M4.AUX.3 (2) and M4.S.1 (2) at x = 239 um, y = 55.6 um,
                      where two of the shorts lie; 51,038 markers in 15 rules
                      that stock blocks break too are not judged
mutants      pass     29 of 30 and 18 of 20 caught
gatesim      pass     24 of 24
others       pass     lock, placement, size, grid, structure, design, equiv,
                      crossings, parasitics, corners, macros, coverage,
                      bench, power (65.79 mW), exceptions, constrained, sdc,
                      rtl
===========  =======  ============================================================

6 The cause of the port-register skew
=====================================

The check counts every register on a port path against the mean clock
arrival of all the slice's registers, midway between early and late. An
own probe (OpenSTA on S13's sign-off database and SS parasitics, the
committed SDC) read the late arrival at each of the 794 port registers
that the check lists:

==============================  ===============================
group                           late clock arrival at SS (ps)
==============================  ===============================
port registers, mean            366.7
port registers, range           288.2 to 436.0
request input registers         386 to 399
response output registers       343 to 359
message builder's link output   314 to 405
==============================  ===============================

The mean over all 9,587 registers is 443.8 ps (the check's figure, midway).
The port registers are free since the RTL freeze's change, while two
thirds of the slice's clock pins (6,569 of 9,589, by the names of their
leaf nets) are gated. The tree is built without insertion
delay (``CTS_ARGS``, chosen in S9 to keep hold repair small), so a gated
register comes a clock gate and two buffer levels, about 100 ps, after a
free one: the path to ``a2_operand[40]`` reaches its free leaf at 253 ps
(early), while its neighbour behind ``u_cg_old`` reaches its register at
424 ps. The free port registers therefore sit about 80 ps before the
mean, and nearly all of them outside the 55.6 ps window.


7 Run S13E: post-route ECO on S13, stopped in its detailed route
================================================================

S13E ran ``flow/scripts/slice_eco.tcl`` on S13's routed database (commit
f937c7f's script, 10 threads), in a copy of the working tree. Before any
change, with OpenRCX parasitics read into each corner, it read what S13's
sign-off read:

==========  =========================  ===============  ============
corner      setup                      hold             slew misses
==========  =========================  ===============  ============
WC (SS)     -431.6 ps, 149 endpoints   -7.1 ps, 1       86
BC (FF)     +72.5 ps                   -20.4 ps, 72     53
==========  =========================  ===============  ============

It then split 18 clock leaves whose far clock pins read over 70 ps at SS
(the link input's beat registers, the response queue's slots, two SRAM
clock nets and some single pins), buffered 86 nets for slew, repaired
setup (8 minutes, 153 buffers, 321 resized cells) and hold (103 buffers),
and legalized 646 new and 181 resized cells with every other cell held.
On global-route parasitics for the 2,289 changed nets it then read setup
-10.8 ps against its 30 ps margin (10 endpoints), hold +10.0 ps, and 8
slew misses at SS on upper clock nets of the message builder's slot 0,
whose wires the ECO had destroyed.

Its detailed route did not work. The incremental global route leaves
guides on every net, so the router routed all 54,000 nets again over
their own kept wires; with the guides cleared on every net that kept its
wires (2,451 nets left to route, 16,752 vertical wires in track
assignment against 254,917 before), pass 0 still read 1,060,766
violations at 30% of the slice, and both attempts were stopped. The
violations' types were not read, so the cause is not known. S13 stays the
slice of record; its misses stand in ``signoff/pending``.

8 Trial S14T and run S14: the port registers on delay lines
===========================================================

``flow/scripts/slice_port_delay.tcl`` (from ``post_cts.tcl`` with
``NETTLE_PORT_DELAY=1``) takes each leaf net that clocks port registers,
gives those registers a BUFx8 leaf of their own fed from the leaf's parent
through BUFx2 stages, and adds stages in passes until the group's mean
arrival meets the mean of all registers. On S13's own tree (placement
parasitics, SS):

=================================  ===================  ===================
item                               before               after
=================================  ===================  ===================
port registers (749), mean         403.3 ps             521.4 ps
port registers, range              373.5 to 429.2 ps    508.9 to 535.5 ps
all registers, mean                520.7 ps             531.4 ps
outside 55.5 ps of the mean        all                  0
lines, stages                                           77 leaves, 355 stages
=================================  ===================  ===================

Trial S14T built S13's tree again from S13's placement with the lines
(4 threads). Setup repair after the tree ended at +12.8 ps (328 endpoints
before repair, against 208 in S13), and hold repair met its 10 ps margin
with 3,068 buffers. Run S14 took S14T's tree on through global route (4
threads, 63 minutes):

==========================================  ===================  ===================
item at global route                        S13                  S14
==========================================  ===================  ===================
overflow                                    0                    0
hold buffers in all                         3,829                3,963 (3,068 at the
                                                                 tree, 895 here)
setup after repair, the flow's report        -405.6 ps,           -44.3 ps,
(global-route parasitics)                   TNS -2.91 ns         TNS -0.87 ns
utilization                                 58%                  58%
==========================================  ===================  ===================

S14's detailed route (10 threads, six passes) was started beside the top's.
Its first pass left 30,306 violations (S13: 30,464). In its second pass the
two routes held 25.0 and 22.6 GB of the machine's 47, with 1 GB free, and
S14's was stopped so that the top's could go on; S14 has no routed result.

9 Where S13's IR drop exceeds the share
=======================================

S13B's ``ir`` check wrote the drop at every cell pin (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` in the run's folder), fed from the slice's M6
supply pins. An own probe of those tables and of S13's final database (one
OpenROAD session, reading the supply nets' special wires) finds two places
over the 2.8 mV share (0.4% of 0.7 V):

=====================================  ==========  =================================================
place                                  drop        cause
=====================================  ==========  =================================================
VSS rail of row 306 (y = 83.70 um),    3.74 mV     the row runs above the compare register file to
x = 247 to 262.6 um, 20 pins over                  the halo of bank 2 (x = 262.656 um); the core M5
2.8 mV                                             straps over the register file's column start at
                                                   y = 83.683 um, where the register file's grid
                                                   halo ends, so the rail (83.691 to 83.709 um)
                                                   gets no via stack; the nearest lies at x = 247.1
                                                   um, 15 um of 18 nm M1 and M2 away, and the row
                                                   end holds clock buffers of the response queue
the register files' VDD                2.97 mV     the files' own supply node; 8 M5 straps (0.12
(``u_rf_operand``, ``u_rf_compare``)               um, 1.08 um apart) meet 18 M4 pin stripes (144
                                                   via arrays) and three M6 straps (24 via arrays);
                                                   the rest of the slice stays under 2.8 mV
=====================================  ==========  =================================================

The same edge stands at every macro: over the bank columns the core M5
straps end at y = 6.503 and start at 95.557 um, within a row's first rail,
but there the rails are fed from both channels. The next slice run therefore
ends the macro grids' halo so that the core M5 straps overlap the first row
rail above and below each macro, and gives the register files more of the
grid (wider M5 straps over them, or M6 straps between the slice's supply
pins). Neither change is in S14, which keeps S13's floorplan and grid.
