# =============================================================================
# top_pdn.tcl : cluster power grid from the bump straps to the rails
# =============================================================================
# PDN_TCL of nettle_l2. Supply enters at the bumps only: each bump column has
# two M9 straps a rail and each bump row two M8 straps a rail, so a strap
# meets only its own rail's bumps. M7 straps cover the die and join the
# slices' M6 supply pins; M5, M6 and the rails serve the top's own regions.

source $::env(OBJECTS_DIR)/top_plan.tcl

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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 2.000

# Bump straps, two a rail in one call: given as two calls on one layer and
# net, pdngen kept only the first (run T16), so each bump column and row had
# one strap a rail and half the feed points lay on no wire. Left to itself,
# pdngen ends each M9 strap at its rail's last M8 strap, inside the outer
# bump rows' pads, and the feed points there lay beyond the wire (run T17):
# the straps therefore run to the die's edge, as a bump's strap does.
foreach strap $::plan_straps {
    lassign $strap net layer offset
    add_pdn_stripe -grid core -layer $layer -nets [list $net $net] -width $::plan_strap_width \
        -spacing $::plan_strap_space -pitch $::plan_bump_pitch -offset $offset -extend_to_boundary
}

# The kit's deck wants 45 nm between V6 cuts and more above M8, wider than
# pdngen's default via arrays, so those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# A slice's M6 straps are its supply pins; the top's M7 straps cross them.
# The halo is where the core grid's straps stop short of a slice. With the
# placement halo of 1.08 um, the M5 straps in the channels ended 0.5 um
# below the rail of the row next to each slice, which had no via to the
# grid in the 368 um between the strips; its cells took 29.9% drop in T18.
# At 0.27 um the straps reach those rails too, and no rail of the die runs
# more than 30 um without a via (own probe on T18's floorplan).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {l2_slice} \
    -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
