.. =============================================================================
.. core_ready_crossing.rst : the core_ready crossing, register-file pads, S23 to T25
.. =============================================================================

##########################################################################
The core_ready crossing, the register-file pads and the runs S23 to T25
##########################################################################

1 Both levels from an empty build
=================================

The build folder was empty at the start of these runs, so both levels were
made again from the committed files (commit 36f7f17 and its parents). The
slice repeated S22 stage by stage: its tree took 2,518 hold buffers, and
the clock-leaf splits after the global route left 10 clock pins over 55 ps,
the worst at 106.4 ps, as in S22. Its first detailed-route pass left 30,553
markers, as S22's did. The slice's views from its clock-tree database
(``SLICE_ABSTRACT=cts``) let the top start before the slice was routed.

2 The core_ready crossing
=========================

T24 is the top on those views with the flow of f188901. After its tree, the
repair stopped at -385.9 ps with the APB hold gate's enable as the worst
endpoint, and after the global route's repair at -457.9 ps. The path
starts at the link agent's ``core_ready`` register in the north region
(x = 93.5 um, y = 937.2 um) and ends in the APB registers in the south
region (y = 22 to 25 um), 915 um away. Its loads there are the read
capture (``capture`` in ``apb_regs.sv``, the enable of ``u_hold_gate``),
the read acknowledge register and the first stage of the core-ready
synchronizer. The resizer had put 28 BUFx4f about 33 um apart on it, and
at placement it arrived 514 ps late:

.. code-block:: text

     2    2.1   88.3   88.3 v u_link_agent.core_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     1    2.3   33.1  121.4 v load_slew9867/Y (BUFx3_ASAP7_75t_L)
     1   16.8   32.6  154.0 v wire9866/Y (BUFx3_ASAP7_75t_SL)
     1   15.8   72.4  226.4 v wire9865/Y (BUFx4f_ASAP7_75t_L)
     ...
     2    3.4   59.1 1476.6 v wire9840/Y (BUFx4f_ASAP7_75t_L)
     1    0.9   36.6 1513.2 v _43628_/Y (OR4x1_ASAP7_75t_SL)
     2    1.3   19.9 1533.1 ^ _43629_/Y (INVx1_ASAP7_75t_R)
                     -513.9   slack (VIOLATED)

The hold gate is clocked about 230 ps before the register that launches
``core_ready``, since it stands high in the tree, and that comes on top
after the tree. A placement with the capacitance margin of T22 (10% in
place of 40%) gave the same chain and -515.0 ps, so the margin is not the
cause. T22's whole sign-off run did not report this path, and T22's
database no longer exists, so why T22 passed it is not known.

The link nets between the slices and the north region had met the same
problem in T18 and got a repeater in every channel that they cross
(``top_link_repeaters.tcl``). ``top_crossing_repeaters.tcl`` does the same
for each register named in ``NETTLE_CROSSING_REGS``: its loads south of the
slice column move behind eight BUFx6f, one at the foot of the north region
and one in each channel, in the column of the register. On a placement
with it (3 threads, not otherwise used) the same path had 196.1 ps to
spare:

.. code-block:: text

     2    3.9  103.1  103.1 v u_link_agent.core_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     1   20.7   43.1  146.2 v cross_rep0_r7/Y (BUFx6f_ASAP7_75t_L)
     1   20.7   81.1  227.3 v cross_rep0_r6/Y (BUFx6f_ASAP7_75t_L)
     ...
     2   21.8   81.5  715.1 v cross_rep0_r0/Y (BUFx6f_ASAP7_75t_L)
     1    0.9   86.6  801.8 v _43628_/Y (OR4x1_ASAP7_75t_SL)
     2    1.4   21.3  823.0 ^ _43629_/Y (INVx1_ASAP7_75t_R)
                      196.1   slack (MET)

T24 was stopped during its global route, and T25 took its place.

3 Register-file pads and run S23
================================

The cluster's drc in T22 reported 1,080 M4.W.3 markers, all at the M4
supply pins of the slices' register files, while the slice's own drc
reported none. The pins are 96 nm tall, and the register files' grid lands
its 0.216 um M5 straps on them with the kit's wide M5-M4 via, whose M4
shape is the crossing, 216 by 96 nm. A vertical width of four times the
layer's minimum breaks M4.W.3. Inside the slice the shape lies within the
macro's pin and is not judged; at the cluster the macro has no layout, and
each such shape is. The fakeram grids use narrower straps with the kit's
standard via, whose M4 shape is 24 nm tall.

``regfile_pads.tcl`` adds a 120 nm M4 pad on each of these vias on the
slice's final database, inside the macro's M4 obstruction, where no signal
routes, and the GDS is written again. It found 556 such vias on the two
register files. ``scripts/regfile_drc.py`` cuts the slice GDS around each
register file and runs the flow's deck on the cuts, as the cluster sees
them:

=====================================  ==============  ==============
register file                          before pads     with pads
=====================================  ==============  ==============
``u_rf_operand``, M4.W.3 markers       2               0
``u_rf_compare``, M4.W.3 markers       2               0
other rules                            the same        the same
=====================================  ==============  ==============

KLayout reports the markers once in the via's own cell, so two markers
stand for every landing of that via. The other rules' markers lie at the
cuts' edges and are the same in both. The slice's abstract LEF is the same
before and after the pads, and the same as the one from its tree database.

S23 is the slice of this rebuild with the pads. Its whole sign-off run
(``signoff run signoff/l2_slice.toml -j 8 --record``, 35 minutes beside the
top's global route) ended **SIGNOFF OPEN** with 21 checks passing: drc
passes, and routing, ir, lvs, slack, clocks and electrical fail only on
their pending rows. Every figure equals S22's: setup -55.6 ps at SS, hold
-45.8 ps at FF, 5 router markers, 0.446% of static drop on VDD and 68.66 mW
at the peak workload.

4 Run T25
=========

T25 is the top with the crossing repeaters, on the slice's tree views
(commit 36f7f17 with the flow changes of this record, 4 threads). The
placement put 7,888 link repeaters and the 8 crossing repeaters on
``core_ready``. After the tree the repair's report ended at -25.3 ps on
slice 0's ``lnk_gnt_valid`` (T24: -385.9 ps on the APB hold gate's
enable) with 1,591 hold buffers (T24: 11,603); hold ended at +7.5 ps
against the 10 ps margin. Read on the tree database at SS with placement
parasitics, the APB hold gate's enable is now 14.6 ps late and the read
acknowledge 26.7 ps late (T24: 395.6 and 378.6 ps), which the global
route's repair has still to take up; the worst path of the clock is
slice 0's ``lnk_gnt_valid`` at -30.3 ps.

The global route ended with no overflow after four extra rounds (4
minutes). The flow's repair then took 46 buffers, 833 resized cells, 63
pin swaps and 13 clones for setup, and ended at -13.2 ps on the link
agent's ``out_slice[0]`` response register, with 40 ps of margin asked
(T22: +0.6 ps). Hold stood at -45.2 ps (TNS -9.59 ns) on the slices'
request port registers. The first try, with the tree's hold margin of
10 ps, was still in its hold repair when it was ended, 116 minutes into the
step: the worst endpoint had reached +5.1 ps after 2,040 rounds and stayed
at +5.4 ps for 290 more rounds while 180 more buffers went to others. The
second try (variant ``g5``, the same tree database) worked hold to 5 ps,
which the flow now keeps for the global route alone
(``NETTLE_GRT_HOLD_MARGIN``): 1,533 hold buffers, hold +4.7 ps, 86,851
cells, 100 minutes for the whole step on 4 threads. Its database went on
to the detailed route on 14 threads. The slice's clock-tree views serve
its placement, tree and global route; the detailed route and what follows
read the slice's final views (``SLICE_ABSTRACT=final``), whose abstract
LEF is the same file.

The global route's congestion after the repair is shown below
(``make congestion-map-top`` on T25's ``5_1_grt.odb``: each gcell's
usage over its capacity, summed over M2 to M7; 1,460,340 gcells, none with
a layer over capacity). Over the slices only M7 is free, and the top's
buses and clock trunk take much of it; the band under the north edge is
the link agent's region.

.. image:: images/nettle_l2_congestion_t25.png

The detailed route (14 threads, seven passes) took 3 hours 3 minutes and
peaked at 30.4 GB. Its passes left these markers:

=====  =========  ==========
pass   markers    minutes
=====  =========  ==========
0      19,625     88
1      2,765      80
2      1,549      9
3      24         5
4      3          0.3
5      3          0.1
6      0          0.6
=====  =========  ==========

No marker is left, as in T23. The routed top is shown below
(``flow/scripts/layout_image.tcl`` on T25's ``6_final.odb``, 1,200 pixels
wide): the eight slices, the link agent's region under the north edge,
the port registers beside each slice's west and east pins and the
channels' repeaters between the slices.

.. image:: images/nettle_l2_route_t25.png
 Fill, the final report and the GDS took 25
minutes, the abstract and the three views 12; the whole sign-off run
(``-j 10``, beside S24's second route) had not ended when this record was
written.

5 Run S24, the slice's post-route ECO
=====================================

S24 is the ECO stage (``make eco-slice``, ``flow/scripts/slice_eco*.tcl``)
on S23's routed database. Its extraction read S23's sign-off figures
again: setup -55.6 ps at SS on 23 endpoints (TNS -0.371 ns), hold -36.2
ps at SS on 43 endpoints and -45.8 ps at FF on 194, and 14 slew misses at
SS.

The first repair found two clock nets with sinks over 70 ps: the nets of
the flow's own splits to the register files' ``rclk`` and ``wclk`` pins.
It put a second buffer at the centre of the two pins, inside the macro,
in series with the flow's split. Macro clock pins are now left out of the
stage's splits. The second repair left 4 slew misses on 2 nets, both
driven by a scan flop, which the resizer cannot size (``SDF*`` is kept
from it), on long extracted wires. Each net still over the limit on its
extracted wires now gets a buffer beside its driver.

S23's worst drop points were three clock buffers at the end of a row next
to a macro's halo. There the nearest M5 strap of one supply lies past the
row's end, so it has no via to the rails:

- the two register files' clock splits (26 uW each): the VDD strap at
  x = 249.9 um lies past the row's end at 249.86 um, and VDD drops 3.12 mV
  against the 2.80 mV limit;
- ``clkbuf_5_16__f_clk`` in the 2.6 um channel between banks 0 and 1: the
  nearest VSS strap with vias stands 1.3 um to its east, and VSS drops
  2.85 mV.

``NETTLE_ECO_DROP_CELLS`` in the slice's ``config.mk`` moves each beside a
strap of that supply with vias (x = 246.96 um for the splits, beside the
VDD strap at 247.2 um, and 163.05 um for the tree buffer, beside the VSS
strap at 163.3 um). The drop after the move has not been measured.

The third repair (commit 78dd29d) added 944 cells (825 hold buffers, 64
slew and capacitance buffers, 31 setup buffers, 22 stages of delay line on
19 scan-chain heads and the 2 slew buffers beside scan flops), resized
109 and moved the 5 cells under S23's router markers and the 3 drop
cells. On global-route estimates for the 2,175 changed nets it read setup
+30.0 ps and hold +10.1 ps at SS, hold +10.0 ps at FF, and no slew or
capacitance miss. The route of the changed nets (1,237 wires destroyed, 10
threads) ended its first pass after 31 minutes with 9,632 markers, at 26
GB, and was stopped at the start of the second pass, since the top's
detailed route needs about 31 GB of the machine's 48. The repaired
database (``5_2_route_eco_placed.odb``) is kept, and the route step can be
run again from it. S18E's route of its changed nets had ended at 8,229
markers after its passes. The route was started again from the repaired
database once T25's detailed route had ended; its first pass left the
same 9,632 markers, and it was still running when this record was written.
