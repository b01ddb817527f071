.. =============================================================================
.. slice_place_first.rst : first synthesis and placement of l2_slice
.. =============================================================================

#####################################
Run S1 and S2: first slice placement
#####################################

1 Setup
=======

The first full-size slice RTL (commit 9c1ef53) was synthesized at the slow
corner with RVT, LVT and SLVT allowed and taken through floorplan, scan swap,
timing-driven global placement, repair and detailed placement with
``make place-slice`` (8 threads). The floorplan was the first split of the
slice into west, middle and east logic regions around the four bank pairs.

2 Result
========

Synthesis gave far more than the plan's estimate, as the table shows.

===========================  ==========  ===========
figure                       plan        run S1
===========================  ==========  ===========
cells                        26,000      48,947
flops                        (none)      10,137
clock gates                  (none)      86
standard-cell area (um2)     3,900       6,737
===========================  ==========  ===========

The tracker alone is about 18,500 cells. It holds 28 request entries of about
107 flops each, three 28-way selects of them and two match arrays, against the
6,000 cells the plan assumed. At 250 flops a chain the slice needs 41 chains,
so SLICE_SCAN_CHAINS was set to 45.

After detailed placement (run S2) the worst setup slack was -51.9 ps and the
total -0.769 ns, at 57% utilization. The worst path ran from a response port
flop to its pin::

    u_rsp_out.rsp_id[9]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)   80.43
    _44891_/Y (INVx1_ASAP7_75t_R)                               306.03
    rsp_id[9] (out)                                             466.31
    output external delay                                      -666.60
    slack                                                       -51.91

3 Diagnosis and fix
===================

The scan flop has only an inverted output, so the swap adds an inverter, and
the placer had left it at minimum size a long way from the pin. The port
flops were not held near their pins, and the logic regions were sized by
guess. The regions were resized from the standard-cell area that this run put
in each (west 3,600, middle 2,500, east 300 um2), which is run S3. Holding
port flops at their pins is still open, and the repair after the clock tree
is expected to size these inverters.
