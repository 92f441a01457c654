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

pdngen

# M6 STRAPS
# M6 keeps every third track (y = 0.016 + 0.192 k) free for the top, so its
# straps are one track wide, on the two free tracks between reserved ones:
# VDD 0.064 and VSS 0.128 above a reserved track, every 2.88 um.  They are
# also the slice's supply pins.  pdngen places no via on a one-track M6
# strap, so the straps and their vias are drawn here: VIA56 onto every M5
# strap of the net, and VIA45 and VIA56 onto every M4 supply pin of the
# macros, which are all turned, so that those pins run north-south beside
# the M5 straps and the M6 straps cross them.  An M5 patch gives each stack
# its least area.  A pin under an M5 strap of either net gets no stack.  The
# M5 straps run over the macros, which block only M1 to M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]
set strap_pitch [expr {round(2.880 * $dbu)}]
set half_track [expr {round(0.016 * $dbu)}]
set patch [expr {round(0.048 * $dbu)}]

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

proc macro_pins {net layer} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        set iterm [$inst findITerm [$net getName]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend found [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]]
            }
        }
    }
    return $found
}

set all_straps [concat [vertical_shapes [$block findNet VDD] $m5] [vertical_shapes [$block findNet VSS] $m5]]
set clearance [expr {round(0.060 * $dbu)}]

proc under_strap {x straps clearance} {
    foreach shape $straps {
        lassign $shape x0 x1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance} {
            return 1
        }
    }
    return 0
}

foreach name {VDD VSS} first {0.080 0.144} {
    set net [$block findNet $name]
    set straps [vertical_shapes $net $m5]
    set pins [macro_pins $net $m4]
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
        set crossings {}
        foreach shape $straps {
            lassign $shape x0 x1 y0 y1
            if {$y0 <= $y && $y1 >= $y} {
                lappend crossings [list [expr {($x0 + $x1) / 2}] strap]
            }
        }
        foreach shape $pins {
            lassign $shape x0 x1 y0 y1
            set x [expr {($x0 + $x1) / 2}]
            if {$y0 + $half_track <= $y && $y1 - $half_track >= $y && ![under_strap $x $all_straps $clearance]} {
                lappend crossings [list $x pin]
            }
        }
        if {![llength $crossings]} continue

        odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_track}] \
            [$core xMax] [expr {$y + $half_track}] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_track}] \
            [$core xMax] [expr {$y + $half_track}]
        $pin setPlacementStatus FIRM
        foreach crossing $crossings {
            lassign $crossing x kind
            odb::dbSBox_create $wire $via56 $x $y STRIPE
            if {$kind eq "pin"} {
                odb::dbSBox_create $wire $via45 $x $y STRIPE
                odb::dbSBox_create $wire $m5 [expr {$x - $half_track * 3 / 4}] [expr {$y - $patch}] \
                    [expr {$x + $half_track * 3 / 4}] [expr {$y + $patch}] STRIPE
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

source [file dirname [info script]]/../common/save.tcl
