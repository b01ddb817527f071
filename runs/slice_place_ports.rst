.. =============================================================================
.. slice_place_ports.rst : slice placement with port registers at the pins
.. =============================================================================

###########################################################
Runs S4 and S5: port registers at the pins, chains by place
###########################################################

1 Setup
=======

Both runs place the slice RTL of commit a5dadb5 (unchanged since 8b2e1f3)
with 8 threads, at the outline that ``make outline`` derives from the new
synthesis count (5,877 um2 of cells, the same 410.832 x 91.800 um outline as
run S3). Two flow changes are new.

* ``flow/scripts/port_flops.tcl`` puts each register that takes an input
  port or drives an output port, through buffers only, just inside the core
  beside its pin and holds it there through global placement (742
  registers). A later placement of the same RTL without it had missed the
  output ports by up to 47.6 ps.
* ``flow/scripts/scan_stitch.tcl`` cuts each clock domain's flops into
  chains by halving the longer side of their bounding box, where it had cut
  them in netlist order.

2 Run S4
========

Setup missed by 37.04 ps after detailed placement, with 602 ps of total
negative slack. The report named two causes, both in the flow's own scan
timing, which no sign-off mode sees:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_msg_builder.lnk_req_addr[19]$_SDFFE_PN0P_
                           666.60  666.60 v input external delay
                          1076.73   data arrival time
                           -37.04   slack (VIOLATED)
   u_data_path.g_chan[2].data_q[214]$_DFF_P_/SE  1002.19 1014.92  -12.74 (VIOLATED)

The chains were stitched after the placement that skips the pins, before
the port registers moved to their pins, so the first flop of chain 0 ended
up at the north edge, 90 um from its scan pin on the south edge. The scan
enable reaches 9,600 loads, and its tree took 1,015 ps from the pin.

3 Fix and run S5
================

The chains are now stitched after global placement
(``flow/scripts/place_release.tcl``), and the flow bounds the scan ports and
every path into a scan-in pin by 4 ns, as the top's constraints already did
(``constraints/l2_slice.sdc``): scan_en changes only between shift and
capture, and a scan-in pin takes data only in shift, which sign-off times at
10 ns.

=============================  =========  =========
figure                         run S4     run S5
=============================  =========  =========
WNS after placement (ps)       -37.04     -36.83
TNS after placement (ns)       -0.602     -0.146
failing endpoints              55         7
cells after placement          n/a        52,574
utilization after placement    n/a        56.0%
longest chain (flops)          213        213
=============================  =========  =========

The worst path of S5 runs from the tracker's entry state to the link
request address register, which now stands at its pin on the north edge
(``u_tracker.state_q[2][3]`` to ``u_msg_builder.lnk_req_addr[30]``). This is
within the placement target of about -55 ps.
