source [file dirname [info script]]/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells of the arm, and M5 straps lift them to the
# M8 and M9 mesh that spans the whole die, slices included.  Each rail has
# 1.6 um straps every 5.4 um on both M8 and M9, 30% of each layer: at 7% of
# each layer the mesh alone dropped 19% (runs/top-13).  M6 and M7 stay free
# in the arm for the buses and the clock trunk; the M5 to M8 via stacks, four
# cuts deep, leave only small landing pads there.  V6 and V7 cuts need
# 0.078 um and V8 cuts 0.114 um of pitch, which pdngen's default arrays do
# not keep.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice's supply pins are M6 straps between its free tracks.  M7 straps
# across them join the top's M8 mesh, where the slice's pin pieces are
# centred: VSS at 3.483 + 10.8 k um and VDD 5.4 um further, from the slice's
# own origin in every orientation.
define_pdn_grid -name slice -macro -cells rde_slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.483
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# PEER TABLE
# The banks' M4 supply pins meet the core grid's M5 straps that pass over them.
define_pdn_grid -name bank -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# BUMPS
# VDD and VSS bumps alternate on a 30 um grid (spec, Power and IR drop): its
# rows are centred on the die and its columns lie half a pitch either side of
# the die's centre line, which brings the outer ones within 25 um of the
# east and west edges.  Each bump's 16 um pad sits over an M9 strap of its
# rail, and the supply pins are the stretches of that rail's M9 straps under
# the pad, where the bump feeds the mesh.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m9 [$tech findLayer M9]
set bump_pitch [expr {round(30.0 * $dbu)}]
set pad_half [expr {round(8.0 * $dbu)}]

proc m9_straps {net} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $::m9 && [$box getDY] > [$box getDX]} {
                lappend found [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $found]
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set columns [expr {int(([$die dx] / 2.0 - $pad_half) / $bump_pitch - 0.5)}]
set rows [expr {int(([$die dy] / 2.0 - $pad_half) / $bump_pitch)}]
foreach name {VDD VSS} parity {0 1} {
    set net [$block findNet $name]
    set straps [m9_straps $net]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bumps 0
    for {set column [expr {-$columns - 1}]} {$column <= $columns} {incr column} {
        for {set row -$rows} {$row <= $rows} {incr row} {
            if {($column + $row + 100) % 2 != $parity} continue
            set site_x [expr {$centre_x + (2 * $column + 1) * $bump_pitch / 2}]
            set site_y [expr {$centre_y + $row * $bump_pitch}]
            set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {
                list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $site_x)}] {*}$strap
            }]] 0]
            set pad_x [expr {([lindex $nearest 1] + [lindex $nearest 2]) / 2}]
            set pin [odb::dbBPin_create $bterm]
            foreach strap $straps {
                lassign $strap x0 x1
                if {$x0 < $pad_x - $pad_half || $x1 > $pad_x + $pad_half} continue
                set step [expr {$x1 - $x0}]
                for {set y [expr {$site_y - $pad_half}]} {$y + $step <= $site_y + $pad_half} {incr y $step} {
                    odb::dbBox_create $pin $m9 $x0 $y $x1 [expr {$y + $step}]
                }
            }
            $pin setPlacementStatus FIRM
            incr bumps
        }
    }
    puts "BUMPS $name: $bumps"
}

check_power_grid -net VDD
check_power_grid -net VSS
source [file dirname [info script]]/../common/save.tcl
