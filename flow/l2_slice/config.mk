# =============================================================================
# config.mk : ORFS settings of the l2_slice partition
# =============================================================================
NETTLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export NETTLE_ROOT

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = l2_slice
export DESIGN_NICKNAME = l2_slice
export WORK_HOME      ?= $(NETTLE_ROOT)/build/flow/l2_slice

export VERILOG_FILES  ?= $(NETTLE_ROOT)/rtl/nettle_pkg.sv \
                         $(sort $(wildcard $(NETTLE_ROOT)/rtl/wrap/*.sv)) \
                         $(sort $(wildcard $(NETTLE_ROOT)/rtl/slice/*.sv)) \
                         $(NETTLE_ROOT)/rtl/l2_slice.sv
export SDC_FILE        = $(NETTLE_ROOT)/constraints/l2_slice.sdc
export NETTLE_SDC      = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# The first threshold voltage gives the flops, ties and clock buffers.
export ASAP7_USE_VT   ?= RVT LVT SLVT
export CORNER          = WC
export CORNERS         = WC BC

MACRO_LEFS             = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_LEFS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_LEFS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The SRAM macros ship no layout; the merge takes one pattern.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

export LAYER_PARASITICS_FILE = $(NETTLE_ROOT)/flow/scripts/wire_rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
include $(NETTLE_ROOT)/flow/l2_slice/outline.mk

export MACRO_PLACEMENT_TCL = $(NETTLE_ROOT)/flow/scripts/slice_macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(NETTLE_ROOT)/flow/scripts/slice_pdn.tcl
export POST_FLOORPLAN_TCL  = $(NETTLE_ROOT)/flow/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL          = $(NETTLE_ROOT)/flow/scripts/port_flops.tcl
export POST_GLOBAL_PLACE_TCL         = $(NETTLE_ROOT)/flow/scripts/place_release.tcl
export PRE_IO_PLACEMENT_TCL          = $(NETTLE_ROOT)/flow/scripts/slice_pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.62
export NETTLE_SCAN_GATE              = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)
export NETTLE_SCAN_BUFFER            = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Without insertion delay the tree builder adds no chain of delay buffers to
# match the clock gates' trees. In S8 that chain's delay grew by about 100 ps
# from placement to global route; without it, hold at global route before
# repair went from -150.8 ps on 3,209 register inputs to -83.1 ps on 1,452
# (runs/slice_route_bands.rst, trial S9t).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -buf_list {$(CTS_BUF_LIST)}
# post_cts.tcl gives each SRAM's clock pins a buffer of their own.
export NETTLE_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
# post_cts.tcl clocks the port registers at the mean of all registers
# through delay lines (flow/scripts/slice_port_delay.tcl), from run S14 on;
# S13 and its ECO were built without them (NETTLE_PORT_DELAY=0).
export NETTLE_PORT_DELAY            ?= 1
export NETTLE_PORT_DELAY_STAGE       = BUFx2_ASAP7_75t_R
export NETTLE_PORT_DELAY_LEAF        = BUFx8_ASAP7_75t_R
export NETTLE_PORT_DELAY_MIN_PS      = 20
export NETTLE_PORT_DELAY_MAX_STAGES  = 8
export NETTLE_PORT_DELAY_WINDOW_PS   = 55.5
# The scan chain heads, port registers in func too, get their delay lines
# after the tree as well (trial S19e: 0 of 784 port registers outside the
# window at global route, against 33 in S18).
export NETTLE_PORT_DELAY_HEADS      ?= 1
export PRE_CTS_TCL            = $(NETTLE_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(NETTLE_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
# Run S10 lost 53 ps of setup from global route to extraction (-1.1 to
# -54.2 ps) and left 190 pins over the 320 ps slew limit, the worst at
# 398 ps, so global route's repair works to these margins.
export SETUP_SLACK_MARGIN     = 30
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export FASTROUTE_TCL = $(NETTLE_ROOT)/flow/scripts/slice_fastroute.tcl
# Run S20 ended its 30 rounds with an overflow of 1 in each of two cells at
# x = 209.2 um beside the south edge, which the detailed router clears, so
# the global route goes on with what it cannot remove.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(NETTLE_ROOT)/flow/scripts/grt_allow_congestion.tcl
# The kit has no antenna rules and the platform no diode cell (GRT-0246).
# After an incremental route that kept overflow, the step left no routes for
# the parasitics that follow (S20: EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# Clock leaves whose far sinks are slow on the global routes get a buffer
# of their own before the detailed route (trial S19e: 124 clock pins over
# 55 ps at the slow corner down to 17).
export POST_GLOBAL_ROUTE_TCL = $(NETTLE_ROOT)/flow/scripts/slice_clock_split.tcl
export NETTLE_CLOCK_SPLIT   ?= 1
export NETTLE_CLOCK_SPLIT_PS = 55
# Run S21's six passes took 88 minutes on 10 threads and left 113 markers,
# about half of the pass before (621, 256, 113), nearly all beside bank 1's
# low macro at the north and south edges, so the router takes ten passes.
# What the passes leave stands as a sign-off miss.
export DETAILED_ROUTE_END_ITERATION = 9
export OR_SEED = 4711

# -----------------------------------------------------------------------------
# Post-route ECO
# -----------------------------------------------------------------------------
# The ECO stage (flow/scripts/slice_eco*.tcl) routes only the nets it
# changed; a full route of every net lost more than the repair gained
# (run S17F).
export NETTLE_ECO_ROUTE = incremental
# Cells moved beside a strap whose vias reach the rails, from S23's worst
# drop points (slice_eco.tcl): the register files' clock splits next to the
# VDD strap at x = 247.2 um, and the clock-tree buffer in the channel
# between banks 0 and 1 next to the VSS strap at x = 163.3 um.
export NETTLE_ECO_DROP_CELLS = clock_split_6:246.96 clock_split_7:246.96 clkbuf_5_16__f_clk:163.05

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
export NUM_CORES ?= 4
