.. =============================================================================
.. top_clock_trial.rst : first run of the top's clock trunk
.. =============================================================================

######################################
Run T8: first run of the clock trunk
######################################

1 Setup
=======

Run T8 is the flow of commit 9abae96 run by make: it repeats the placement of
T7 (the same WNS of -33.7 ps and TNS of -0.055 ns, now read with the
committed 5.9 ns scan bound and scan_en free) and adds the clock tree, with
``flow/scripts/top_clock.tcl`` building the trunk and 14 delay stages a tap,
and with the timing repair after the tree left out, to read the clock alone.
It rests on the views of the placed slice.

2 Result
========

The first attempt stopped in the tree builder:

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The list of tap and gated nets reached the tool with the braces of a Tcl
list around the escaped names. It now goes as one string. The second
attempt built the trees, and the arrivals at the slow corner were as below.

================================================  ==========
point                                             arrival
================================================  ==========
trunk root output (west pin)                      43 ps
centre of the trunk (channel 4)                   282 ps
slice clock pins                                  2,238 to 2,398 ps
top registers, mean (13,375)                      2,894 ps
top registers, earliest and latest                1,169 and 3,185 ps
================================================  ==========

Each node drove its slice's clock pin directly, and the placed slice's view
gives that pin the load of the whole unbuilt tree inside the slice: the
nodes' outputs had a slew of 3.97 ns, which the delay lines then carried. A
delay stage (BUFx2) took about 70 ps, not the 25 ps assumed, and a tap's
local tree about 180 ps.

3 Fix
=====

Each node now drives its slice through a buffer of its own, so that the
slice's pin load stays off the delay line, and a tap has four delay stages:
the slice's registers are clocked about 460 ps after its pin (run S5) and
the top's about 180 ps after their tap. The trunk has not been run again;
its balance must be read again on the routed slice's views, whose clock pin
is the slice's own tree root.
