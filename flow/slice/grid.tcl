source [file dirname [info script]]/../common/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACROS
# The macros stand upright, so their M4 supply bars run east-west under the
# M5 straps, which pass over them (they block only M1 to M4); a via at each
# crossing joins them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 STRAPS
# M6 keeps every third track (y = 0.016 + 0.192 k) free for the top, so its
# straps are one track wide, on the two free tracks between reserved ones:
# VDD 0.064 and VSS 0.128 above a reserved track, every 2.88 um.  They are
# also the slice's supply pins.  pdngen places no via on a one-track M6
# strap, so the straps and their VIA56 onto every M5 strap of the net are
# drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set strap_pitch [expr {round(2.880 * $dbu)}]
set half_track [expr {round(0.016 * $dbu)}]

proc vertical_shapes {net layer} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $found
}

# MACRO STRAPS
# The core's straps, 5.4 um apart, cross a register file once or twice, and
# its supply bars then dropped 1.9% (runs/slice-09).  Over each macro every
# strap pair is repeated between the core's pairs, at a quarter of their
# pitch over the register files and half over the banks, from the macro's
# south edge to its north edge, with a VIA45 onto each bar of its net.
set m4 [$tech findLayer M4]
set via45 [$tech findVia VIA45]
set core_pitch [expr {round(5.4 * $dbu)}]
set margin [expr {round(0.2 * $dbu)}]

proc macro_bars {inst net layer} {
    set found {}
    set transform [$inst getTransform]
    foreach mpin [[[$inst findITerm [$net getName]] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            lappend found [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]]
        }
    }
    return $found
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set core_straps [lsort -unique [lmap shape [vertical_shapes $net $m5] {lindex $shape 0}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set parts [expr {[string match fakeregfile* [[$inst getMaster] getName]] ? 4 : 2}]
        set box [$inst getBBox]
        set bars [macro_bars $inst $net $m4]
        foreach x0 $core_straps {
            for {set part 1} {$part < $parts} {incr part} {
                set left [expr {$x0 + $core_pitch * $part / $parts}]
                set right [expr {$left + round(0.12 * $dbu)}]
                if {$left < [$box xMin] + $margin || $right > [$box xMax] - $margin} continue
                odb::dbSBox_create $wire $m5 $left [$box yMin] $right [$box yMax] STRIPE
                set x [expr {($left + $right) / 2}]
                foreach bar $bars {
                    lassign $bar bx0 bx1 by0 by1
                    if {$bx0 <= $x - $margin && $bx1 >= $x + $margin} {
                        odb::dbSBox_create $wire $via45 $x [expr {($by0 + $by1) / 2}] STRIPE
                    }
                }
            }
        }
    }
}

# The top joins the straps with M7 straps at 10.8 um pitch, VDD at
# 8.883 + 10.8 k um and VSS at 3.483 + 10.8 k um from the slice's origin,
# which puts VDD on the slice's centre line.  Each strap's pin is cut into
# pieces between those joins, so that a static analysis that feeds a pin at
# its centre feeds each piece at its own via: fed at the middle of each whole
# strap, the top's VSS dropped 8.4% (runs/top-15).
set join_pitch [expr {round(10.8 * $dbu)}]
set cuts [dict create]
foreach name {VDD VSS} first {8.883 3.483} {
    set found {}
    for {set x [expr {round(($first + 5.4) * $dbu)}]} {$x < [$core xMax]} {incr x $join_pitch} {
        if {$x > [$core xMin]} { lappend found $x }
    }
    dict set cuts $name $found
}

foreach name {VDD VSS} first {0.080 0.144} {
    set net [$block findNet $name]
    set straps [vertical_shapes $net $m5]
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set y [expr {round($first * $dbu)}]
    while {$y - $half_track < [$core yMin]} {
        incr y $strap_pitch
    }
    for {} {$y + $half_track <= [$core yMax]} {incr y $strap_pitch} {
        # A via at a strap's very end would make its M5 no longer a rectangle.
        set crossings {}
        foreach shape $straps {
            lassign $shape x0 x1 y0 y1
            if {$y0 + $margin <= $y && $y1 - $margin >= $y} {
                lappend crossings [expr {($x0 + $x1) / 2}]
            }
        }
        if {![llength $crossings]} continue

        odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_track}] \
            [$core xMax] [expr {$y + $half_track}] STRIPE
        set pin [odb::dbBPin_create $bterm]
        set edges [concat [$core xMin] [dict get $cuts $name] [$core xMax]]
        for {set piece 0} {$piece < [llength $edges] - 1} {incr piece} {
            odb::dbBox_create $pin $m6 [lindex $edges $piece] [expr {$y - $half_track}] \
                [lindex $edges [expr {$piece + 1}]] [expr {$y + $half_track}]
        }
        $pin setPlacementStatus FIRM
        foreach x $crossings {
            odb::dbSBox_create $wire $via56 $x $y STRIPE
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

source [file dirname [info script]]/../common/save.tcl
