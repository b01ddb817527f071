# =============================================================================
# slice_pdn.tcl : slice power grid, rails to M6 supply pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M6 straps run the whole width and are the slice's supply pins, joined by
# the top's M7. Their pitch leaves about 1,200 of the 1,312 M6 tracks over a
# data macro to the bank crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um: at 5.4 um a bank channel's rows held one strap, and a row
# end 5.2 um from it dropped 10.3 mV of the slice's 2.8 mV (run S10).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro drop onto them and rise to the core grid's M6. A register file
# is 8.36 um wide and draws 6 mW at the peak workload: two straps at 5.4 um
# left 9.6 mV at its pins (run S10), one every 1.08 um 2.97 mV (S13, of 2.8
# allowed), most of it in the M5 straps between the slice's M6 supply pins
# and in their 48 V5 cuts; so the straps are 0.216 um wide.
#
# A macro grid's halo is where the core grid stops. At 2.16 um the core M5
# straps over a macro's column began just inside the first row rail beyond
# it, which so got no via stack; above a register file that rail runs 15 um
# to the next bank's halo and dropped 3.74 mV on VSS (S13). At 1.62 um the
# straps overlap that rail; the rows themselves end at the macros' 2.16 um
# placement halo as before.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_64x256} -halo {1.62 1.62 1.62 1.62}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.70 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name regfiles -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64} -halo {1.62 1.62 1.62 1.62}
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
