# =============================================================================
# config.mk : ORFS settings of the nettle_l2 cluster top
# =============================================================================
NETTLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export NETTLE_ROOT

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = nettle_l2
export DESIGN_NICKNAME = nettle_l2
export WORK_HOME      ?= $(NETTLE_ROOT)/build/flow/nettle_l2

# The slice is a macro from its abstract; its RTL is read only for its ports.
export VERILOG_FILES  ?= $(NETTLE_ROOT)/rtl/nettle_pkg.sv \
                         $(sort $(wildcard $(NETTLE_ROOT)/rtl/wrap/*.sv)) \
                         $(sort $(wildcard $(NETTLE_ROOT)/rtl/slice/*.sv)) \
                         $(NETTLE_ROOT)/rtl/l2_slice.sv \
                         $(sort $(wildcard $(NETTLE_ROOT)/rtl/top/*.sv)) \
                         $(NETTLE_ROOT)/rtl/nettle_l2.sv
export SDC_FILE        = $(NETTLE_ROOT)/constraints/nettle_l2.sdc
export NETTLE_SDC      = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# The first threshold voltage gives the flops, ties and clock buffers.
export ASAP7_USE_VT   ?= RVT LVT SLVT
export CORNER          = WC
export CORNERS         = WC BC

# The slice's timing views are written one corner a session. The SRAM views
# only let synthesis resolve the slice RTL that it blackboxes.
export NETTLE_SLICE_LEF   ?= $(NETTLE_ROOT)/build/flow/l2_slice/results/asap7/l2_slice/base/l2_slice.lef
export NETTLE_SLICE_VIEWS ?= $(NETTLE_ROOT)/build/views
export ADDITIONAL_LEFS     = $(NETTLE_SLICE_LEF)
export ADDITIONAL_LIBS     = $(NETTLE_SLICE_SLOW_LIB) \
                             $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_GDS      = $(NETTLE_ROOT)/build/flow/l2_slice/results/asap7/l2_slice/base/6_final.gds
# The SRAMs inside the slice ship no layout.
export GDS_ALLOW_EMPTY     = fakeram.*|fakeregfile.*

# Synthesis alone (CI) runs before any slice view exists, and the slice is a
# black box there. Placement checks that the views are in place.
NETTLE_SLICE_SLOW_LIB      = $(wildcard $(NETTLE_SLICE_VIEWS)/l2_slice_slow.lib)
NETTLE_SLICE_FAST_LIB      = $(wildcard $(NETTLE_SLICE_VIEWS)/l2_slice_fast.lib)
NETTLE_SLICE_TYPICAL_LIB   = $(wildcard $(NETTLE_SLICE_VIEWS)/l2_slice_typical.lib)
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(NETTLE_SLICE_SLOW_LIB)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(NETTLE_SLICE_FAST_LIB)
export TC_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(NETTLE_SLICE_TYPICAL_LIB)

export LAYER_PARASITICS_FILE = $(NETTLE_ROOT)/flow/scripts/wire_rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = l2_slice
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
include $(NETTLE_ROOT)/flow/nettle_l2/outline.mk

export MACRO_PLACEMENT_TCL = $(NETTLE_ROOT)/flow/scripts/top_floorplan.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(NETTLE_ROOT)/flow/scripts/top_pdn.tcl
export POST_FLOORPLAN_TCL  = $(NETTLE_ROOT)/flow/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL          = $(NETTLE_ROOT)/flow/scripts/port_flops.tcl
export NETTLE_HOLD_TCL               = $(NETTLE_ROOT)/flow/scripts/top_holds.tcl
export POST_GLOBAL_PLACE_TCL         = $(NETTLE_ROOT)/flow/scripts/place_release.tcl
export PRE_IO_PLACEMENT_TCL          = $(NETTLE_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.40
# The fences of top_floorplan.tcl crash timing-driven global placement
# (signal 11), so the top places by wire length and is repaired afterwards.
export GPL_TIMING_DRIVEN             = 0
# Routability mode reads the slices' area as blocked and stalls at 62% of
# tiles overflowed, so the placer spreads by density alone.
export GPL_ROUTABILITY_DRIVEN        = 0
export NETTLE_SCAN_GATE              = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)
export NETTLE_SCAN_BUFFER            = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
# Repeaters on the link buses that run north over the slices land where the
# buses cross a channel, a few hundred at one point, and the stock search of
# 27 um cannot legalize them. The channel is long, so the search reaches
# 150 um along it.
export DETAIL_PLACEMENT_ARGS         = -max_displacement {150 30}
export NETTLE_SYNC_FIRST_STAGE       = *sync_stage1*
# With NETTLE_LINK_BUSES = 1, each link net joining one slice to the north
# region gets two repeaters at an x position of its own
# (flow/scripts/top_link_buses.tcl). The slice's link pins now spread along
# its whole north edge, so the buses need no spreading of their own.
export NETTLE_LINK_BUSES             = 0
# With NETTLE_LINK_REPEATERS = 1, each link net between a slice and the
# north region gets a repeater in every channel that it crosses, in the
# column of its slice pin (flow/scripts/top_link_repeaters.tcl). In T18 the
# resizer had put up to 16 buffers on such a net, 47 um apart along the
# west strip, and slice 0's link request came 265 ps late.
export NETTLE_LINK_REPEATERS         = 1
# The link agent's core_ready drives the APB registers' read capture and the
# APB hold gate's enable in the south region, 915 um away, in the cycle after
# it is clocked. The resizer left it 514 ps late at placement in T24 (28
# BUFx4f about 33 um apart); with a repeater in every channel, as on the link
# nets, it had 196 ps to spare (flow/scripts/top_crossing_repeaters.tcl).
export NETTLE_CROSSING_REGS          = u_link_agent.core_ready

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL            = $(NETTLE_ROOT)/flow/scripts/top_clock.tcl
# Each BUFx2 stage takes about 70 ps at the slow corner. The slice's
# registers are clocked about 460 ps after its pin (run S5) and the top's
# about 180 ps after their tap, so four stages and the tap buffer make up
# the difference.
export NETTLE_TAP_DELAY_STAGES ?= 4
# The slice's mean port-register clock arrival from its pin, slow corner;
# top_tap_balance.tcl sets each tap's delay line to it. Routed S13 gave
# about 350 ps. With the port registers on delay lines (NETTLE_PORT_DELAY,
# run S16) they come at 516.4 ps after the tree (502.1 to 535.7 ps,
# placement parasitics), and all registers at 530.4 ps.
export NETTLE_SLICE_INSERTION_PS ?= 520
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(NETTLE_ROOT)/flow/scripts/post_cts.tcl
# T22's setup read +0.6 ps at global route and -39.9 ps extracted, on the
# link agent's request ready, so the repairs keep 40 ps in hand. A hold
# margin of 40 ps took 19,751 buffers after the tree and stopped at the
# buffer limit (T23's first try), so hold keeps 10 ps, and the scan paths
# that lost more than that in T22 get more in the constraints.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 40
# At global route the hold repair works to 5 ps (top_grt_layers.tcl). With
# 10 ps, T25's first try was still repairing hold when it was ended, 116
# minutes into the step and 2,330 hold rounds in: the worst endpoint had
# reached +5.1 ps after 2,040 rounds and stayed at +5.4 ps while 180 more
# buffers went to others. With 5 ps the step took 100 minutes (T25).
export NETTLE_GRT_HOLD_MARGIN = 5
# T22 left 316 pins over the 320 ps slew limit (a scan enable net of 160
# flops, now split by the flow's fanout limit in the constraints) and 11
# slice response pins at up to 13.2 fF against their 10 fF, so the
# capacitance repair works to 60% of each limit.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export OR_SEED = 4711
export PRE_GLOBAL_ROUTE_TCL = $(NETTLE_ROOT)/flow/scripts/top_grt_layers.tcl
# Over the slices the router had halved M7 as a transition layer, and did
# not converge in 30 rounds (T13); top_grt_layers.tcl now keeps M7 whole,
# and the trial on T18's tree then ended at an overflow of 1,110 after 5
# rounds and 5 after 30 (18 minutes). What is left goes to the detailed
# router. After a
# route that ends with overflow, the flow's incremental routes and its
# antenna repair leave no routes for the parasitics that follow (EST-0005).
# With the link repeaters the route ends with no overflow (T19: 0 after
# 4.5 minutes), so the top now takes the flow's repair at global route: on
# T19's global route, without it, hold at the slow corner was -64.2 ps on
# the request port registers (TNS -22.1 ns), which the tree's hold repair
# had met on placement parasitics. It takes no antenna repair:
# the kit has no antenna rules, and the platform no diode cell (GRT-0246).
# The gcells are 0.57 um high from y = 0. Slice 1's north edge lay 30 nm
# above a gcell boundary, so nets to its north pins got the via stack's
# gcell inside the slice, and in T21 and T22 the detailed router dropped 13
# of them onto the slice's top M6 straps. With the grid moved up 0.492 um,
# every slice edge lies at least 108 nm from a boundary.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose -grid_origin {0 492}
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR     = 1
# The stock arguments; top_drt_layers.tcl holds the route to M7, since the
# global route names M8 as its top layer. The first pass takes about half an
# hour on 14 threads (flow.mk; T20: 27 minutes, 20,912 violations, as many
# as the slice's first pass leaves, 29,309 in S18, whose later passes took
# 17, 13, 8 and 2 minutes). The route runs to seven passes (T20 stopped
# after one); what they leave stands as a miss.
export DETAILED_ROUTE_ARGS  = -or_seed $(OR_SEED) -verbose 1 -drc_report_iter_step 1 -droute_end_iter 6
export PRE_DETAIL_ROUTE_TCL = $(NETTLE_ROOT)/flow/scripts/top_drt_layers.tcl

# -----------------------------------------------------------------------------
# Post-route ECO
# -----------------------------------------------------------------------------
# The slice's ECO stage (flow/scripts/slice_eco*.tcl) on the top's routed
# database, outside the build (make eco-top): the top's global-route hook
# serves its incremental routes, with the hold margin of 5 ps that the
# global route's repair keeps, and the route takes the top's detailed-route
# arguments and layers. Not yet run.
export NETTLE_ECO_GRT_HOOK    = 1
export NETTLE_ECO_HOLD_MARGIN = 5
export NETTLE_ECO_ROUTE       = incremental

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
export NUM_CORES ?= 4

# The stock metrics report times the whole top after every stage.
export SKIP_REPORT_METRICS = 1
