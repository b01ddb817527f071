.. =============================================================================
.. slice_place_regions.rst : slice placement with rebalanced regions
.. =============================================================================

#####################################################
Run S3: slice placement with rebalanced logic regions
#####################################################

1 Setup
=======

The slice RTL of the working tree at 06:55 (commit 9c1ef53 plus the slice
changes committed afterwards) was placed with the logic regions sized from
run S2 (``REGION_SHARE`` in ``flow/floorplan/plan.py``) and the outline
recomputed at 53% by ``make outline``.

2 Result
========

Setup was met after detailed placement, as the table shows.

=============================  =========  =========
figure                         run S2     run S3
=============================  =========  =========
synthesized cells              48,947     43,711
flops                          10,137     9,574
WNS (ps)                       -51.9      0.0
TNS (ns)                       -0.769     0.000
worst slack (ps)               -51.9      +21.6
utilization                    57%        56.4%
slice outline (um)             363.7 x    410.8 x
                               91.8       91.8
=============================  =========  =========

Cells after detailed placement were 45,903, plus 7,318 taps. By threshold
voltage 79.7% of the cells are RVT, 13.5% LVT and 6.8% SLVT. The worst path
now runs from the tracker's entry state to the link request address
(``u_tracker.state_q`` to ``u_msg_builder.lnk_req_addr``, +21.6 ps). The
layout is in ``runs/images/l2_slice_place.png`` and its grid in
``runs/images/l2_slice_place_grid.png``.

3 Not checked
=============

These figures use ideal clocks and no routing. Hold was not judged, and 40
hold violations were reported before any hold repair. No clock tree, route,
DRC or IR run was made.
