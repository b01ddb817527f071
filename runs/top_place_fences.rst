.. =============================================================================
.. top_place_fences.rst : top placement with fenced regions
.. =============================================================================

#########################################################
Runs T4 to T6: top placement with fences and port holding
#########################################################

1 Setup
=======

The top RTL of commit a5dadb5 with 60 top chains (commit 2f493f2) was placed
on the abstract and timing views of the placed slice of run S5, with 3 or 4
threads. Three flow changes are new at the top.

* The north and south regions are fences for global placement
  (``flow/scripts/top_floorplan.tcl``), removed before detailed placement.
  Fenced timing-driven placement had crashed (signal 11), so the top is
  placed by wire length (``GPL_TIMING_DRIVEN = 0``).
* ``flow/scripts/port_flops.tcl`` holds 3,189 port registers beside their
  pins, stacked inwards in columns where pins stand closer than a register
  is long.
* The chains are stitched after global placement, by location.

2 Runs
======

Run T4 fenced the link agent's control and queues in the north region and
left its capture registers and its probe and grant copies free. Routability
mode stalled at 62% overflowed tiles, since the estimate counts the slices'
area as blocked, and was switched off. The first attempt with all pinned
registers at their pins' exact places stalled at an overflow of 0.11, where
stacked held registers overfilled their bins; the registers are now
stacked in columns.

After detailed placement T4 missed by 919 ps. The worst paths ended at
slice input pins and were not buffered at all:

.. code-block:: text

   Startpoint: u_link_agent.u_response.slice_ready[0]$_SDFF_PN0_
     1  141.1  296.4  212.5  380.0 ^ _53177_/Y (INVx4_ASAP7_75t_R)
              4229.0 1399.2 1779.2 ^ gen_slice[0].u_slice/lnk_rsp_ready (l2_slice)
                            -918.9   slack (VIOLATED)

The slice's timing view carries no slew limit on its pins, so design repair
saw no violation on a 700 um net. Run T5 buffered every net over 150 um
before design repair and missed by 2,628 ps: the merge multiplexer of the
response channel, whose gates carry no names after flat synthesis, had
followed the free capture registers down the east strip, so the path from
``push_owner`` to ``merge_data`` ran 1,000 um down and back.

3 Fix
=====

The slice's views now carry the kit's 320 ps slew limit on every input and
the 10 fF load that the slice is closed against on every output
(``flow/scripts/write_views.tcl``), so design repair buffers the nets at
the slice's edge. The whole link agent, capture registers and bus copies
included, is fenced in the north region, so the long wires to the slices
run register to pin with no logic on them, as the specification's link
agent section intends. Run T6 places this.

4 Runs T6 and T7
================

Run T6 placed the top with these fixes and missed by 139 ps with scan_en
held at 0, as the mode ``func`` holds it, on 9 endpoints. Two causes were
left. The core reset register, which feeds a local reset register in every
region, had been pulled to the south-west corner, 1,086 um from the east
strip of slice 6. The link request ready of slice 0 came from its register
in the north region, 640 um from the slice's pin, and the slice uses it in
the cycle it arrives (required at 718 ps).

Run T7 holds both for global placement (``flow/scripts/top_holds.tcl``):
the core reset register at the centre of the die, and each slice's link
request ready register in the channel halfway between the north region and
its slice, in the column of its pin. The figures below are read with the
flow's own constraints and OCV, at the slow corner with ideal clocks.

=====================================  =========  =========
figure                                 run T6     run T7
=====================================  =========  =========
WNS, scan_en held at 0 (ps)            -138.8     -33.7
TNS, scan_en held at 0 (ns)            -0.498     -0.055
failing endpoints                      9          4
WNS, scan_en free, 4 ns bound (ps)     -777.6     -908.3
=====================================  =========  =========

The four paths left are ``u_apb_regs.read_ack`` (-33.7 ps), the link request
ready of slice 1 into its held register (-21.0 ps) and two request ready
registers of slice 0 (-0.2 ps). With scan_en free, the flow had bounded the
scan enable by 4 ns, and its tree reaches the north region's 5,100 registers
in 4.66 ns. No sign-off mode times that path at the functional period, and
shift leaves 5,970 ps after the port's 4 ns budget, so the flow's bound is
now 5.9 ns (``constraints/nettle_l2.sdc``). With that bound and scan_en
free, T7 reads the same -33.7 ps and -0.055 ns. The layout is in
``runs/images/nettle_l2_place_t7.png``.

5 Not checked
=============

These runs rest on the abstract and views of the placed slice, with ideal
clocks, so they are estimates. Hold was not judged. The top's clock trunk
(``flow/scripts/top_clock.tcl``) has not been run.
