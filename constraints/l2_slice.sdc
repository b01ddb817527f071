# =============================================================================
# l2_slice.sdc : slice partition constraints, func and shift modes
# =============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The place-and-route flow reads this file without SIGNOFF_MODE and gets the
# functional clocks with scan_en left free, so that hold is repaired on the
# scan paths too. Sign-off names the mode and holds scan_en by case analysis.
set mode      func
set scan_held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode      $::env(SIGNOFF_MODE)
    set scan_held 1
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode      $::SIGNOFF_MODE
    set scan_held 1
}
if {$mode ni {func shift}} {
    error "l2_slice.sdc: unknown mode '$mode' (func or shift)"
}

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros ship one typical view only, so both corners use it with a
# 10% derate in place of the 5% of characterised cells.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# Functional sign-off holds scan_en low, as the tester does in mission mode,
# which removes the scan-in paths of the scan flops and the test pin of every
# clock gate from the functional analysis.
if {$scan_held && $mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift sign-off holds scan_en high, so every scan flop captures its scan-in
# pin and every clock gate is open, as during a shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
# The top drives each slice pin from a repeater or a register and loads each
# output with a route to its port register. The slice's timing views are
# written with NETTLE_VIEWS set and no drivers, because write_timing_model
# would add the driver's delay to every arc and the top times its own.
if {![info exists ::env(NETTLE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every slice port is registered inside the slice next to its pin, and every
# top path to or from a slice runs from a top register to a slice register
# with only wire and repeaters between. The period is split as follows:
#
#   outside 60%   top register clock-to-output and the repeated top route,
#                 up to about 800 um from the link agent to slice 0
#   inside  40%   input buffer, a few um of wire and the setup of the
#                 register at the pin (or clock-to-output and output buffer)
#
# At 1111 ps the outside gets 667 ps and the inside 444 ps, of which 30 ps
# go to setup uncertainty. The same split holds at the 10 ns of shift.
# Minimum delays are 0, so hold at the pins is met inside the slice with no
# credit for the top's clock-to-output.
set outside_max [expr {0.60 * $clk_period}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $outside_max [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]

# -----------------------------------------------------------------------------
# Scan enable in the flow
# -----------------------------------------------------------------------------
# With scan_en free, the flow times scan_en into every scan flop and clock
# gate at the functional period, which no sign-off mode does, since each
# holds scan_en constant. A delay of 0 leaves the tree 995 ps after setup
# uncertainty and the scan flop's setup, against 3,970 ps in shift.
if {!$scan_held} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# The tree of 9,600 loads took 1,015 ps from the pin at placement. The flow
# therefore bounds the scan ports, and every path into a scan-in pin, by
# 4 ns, less than the 5,970 ps that shift leaves: scan_en changes only
# between shift and capture, and a scan-in pin takes data only in shift,
# which sign-off times at 10 ns. Hold on these paths is still repaired.
# Before the scan flops are swapped in there is no scan-in pin to bound.
if {!$scan_held} {
    set_max_delay 4000 -from [get_ports {scan_en scan_in[*]}]
    set_max_delay 4000 -to   [get_ports {scan_out[*]}]
    set scan_in_pins [get_pins -quiet */SI]
    if {[llength $scan_in_pins]} {
        set_max_delay 4000 -to $scan_in_pins
    }
}
