# =============================================================================
# regfile_pads.tcl : M4 landing pads on the register files' supply vias
# =============================================================================
# The register files' M4 supply pins are 96 nm tall, and the wide M5-M4 via
# of their grid lands on each with an M4 shape of that height, four times the
# layer's minimum width, which rule M4.W.3 forbids. Inside the slice the shape
# lies within the macro's pin and is not judged; at the cluster, where the
# macro has no layout, it is. Each such via gets an M4 pad 24 nm taller
# (120 nm), inside the macro's M4 obstruction, where no signal routes.
#
# Reads and writes NETTLE_PADS_DB (and its DEF beside it).

set db_file $::env(NETTLE_PADS_DB)
read_db $db_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m4    [$tech findLayer M4]
set grow  12

# register-file outlines
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend outlines [$inst getBBox]
    }
}
if {[llength $outlines] == 0} {
    puts "regfile_pads: FAIL no fakeregfile_64x64 in $db_file"
    exit 1
}

proc inside_any {outlines x y} {
    foreach box $outlines {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# pads
set added   0
set kept    0
set already 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        set pads {}
        set present [dict create]
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m4} {
                dict set present [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
            }
        }
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set x1 [$sbox xMin]
            set y1 [$sbox yMin]
            set x2 [$sbox xMax]
            set y2 [$sbox yMax]
            if {![inside_any $outlines [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]} {
                continue
            }
            # M4 shape of the via
            set bottom {}
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m4} {
                    set bottom [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            if {$bottom eq {}} {
                continue
            }
            lassign $bottom bx1 by1 bx2 by2
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {($y1 + $y2) / 2}]
            set half_w [expr {($bx2 - $bx1) / 2}]
            set half_h [expr {($by2 - $by1) / 2}]
            if {2 * $half_h != 96} {
                incr kept
                continue
            }
            set pad [list [expr {$cx - $half_w}] [expr {$cy - $half_h - $grow}] \
                          [expr {$cx + $half_w}] [expr {$cy + $half_h + $grow}]]
            if {[dict exists $present $pad]} {
                incr already
                continue
            }
            lappend pads $pad
        }
        foreach pad $pads {
            lassign $pad px1 py1 px2 py2
            odb::dbSBox_create $swire $m4 $px1 $py1 $px2 $py2 "STRIPE"
            incr added
        }
    }
}

puts "regfile_pads: $added pads added on [llength $outlines] register files, $already present, $kept vias of another height left"
if {$added + $already == 0} {
    puts "regfile_pads: FAIL no via found on the register files' pins"
    exit 1
}

write_db $db_file
write_def [file rootname $db_file].def
