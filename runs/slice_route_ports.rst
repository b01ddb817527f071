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
