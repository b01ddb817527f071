.. =============================================================================
.. top_place_trial.rst : first synthesis and placement of nettle_l2
.. =============================================================================

#####################################
Run T1 to T3: first top placements
#####################################

1 Setup
=======

The top RTL of commit 6813272, with the slice as a black box (run T1), was
placed with an abstract and timing views written from the placed slice of run
S3 (run T2, 4 threads). The slices stand in one column with 10 um channels,
the request and response port registers in the west and east strips, the link
agent in the north region and the APB registers in the south region.

2 Result
========

The top synthesized to 33,571 cells (11,694 flops) against the plan's 16,000,
and 36,608 cells with 12,316 flops after the top was reworked for the slice
boundary handshake. Scan needs 55 top chains (longest 229 flops).

After placement the worst setup slack was -674 ps and the total -267 ns, with
1,229 failing endpoints, at 65% utilization of the top's free area. All
failing paths are in top logic:

* the link agent's response capture into its entry queue (684 endpoints);
* ``lnk_req_ready`` fanned out to all eight slices through six repeaters;
* the reset distribution flop, which synthesis merged into one for the whole
  top (57 endpoints into the event counters).

The early sign-off run on the top netlist also found eight unconstrained
endpoints, the capture flops of the slices' ``lnk_req_kind[1]``, which no
slice drives to anything but 0. The layout is in
``runs/images/nettle_l2_trial_place.png``.

3 Fix
=====

The top RTL of commit 61c82e6 re-pipelines the link agent's capture path,
registers ``lnk_req_ready`` before it fans out, gives each region its own
reset distribution flop, and no longer captures the constant bit. Run T3
placed it with an abstract and views of the placed slice
(``make abstract-slice-placed place-top``).

=============================  =========  =========
figure                         run T2     run T3
=============================  =========  =========
WNS (ps)                       -674       -879
TNS (ns)                       -267       -5.69
utilization                    65%        65%
=============================  =========  =========

The total fell by a factor of 47, so most failing endpoints were cleared,
but the worst slack grew. Among the paths the stock report lists, the worst
register path runs inside the event counters
(``u_event_counters.unexpected_event[7]`` to ``unexpected_step[2]``,
-158.6 ps), and nets driven by ``scan_en`` break the 320 ps slew limit by up
to 116 ps. The path behind the -879 ps was not read out in this session.
Commit ba00428 re-pipelines the link agent and merger again; it passes the
bench and the early sign-off but has not been placed yet.
