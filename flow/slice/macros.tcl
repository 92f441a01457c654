source [file dirname [info script]]/../common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# The macros stand upright (their pin edge vertical), because the router
# reaches their M4 pins only along M4's own direction.  place_macro moves
# each one by a few nm so that its pins lie on the M4 tracks.
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# Each pair faces itself across a channel that holds its wires and no cell.
proc channel {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# PAYLOAD BANKS
# The four banks stand in a row along the north edge, from the west, in two
# pairs that face each other across an 18 um channel opening south toward
# the logic.  R180 puts a bank's pins on its east edge and MX on its west
# edge, both with the address, control and clock pins at the south end, so
# each pair is R180 west of MX, and the pairs meet back to back.  About 535
# wires leave each channel on M3 and M5.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
    error "expected four fakeram_256x128 banks, found [llength $banks]"
}
set bank_width 16.72
set bank_height 84.0
set bank_channel 18.0
# The snap to the tracks may lift a bank by up to half an M4 pitch, so the
# row starts one pitch lower where the first bank would stand out of the
# core.
set bank_bottom [expr {$core_top - $bank_height}]
place [lindex $banks 0] $core_left $bank_bottom R180
if {[[[$block findInst [lindex $banks 0]] getBBox] yMax] > [$core yMax]} {
    set bank_bottom [expr {$bank_bottom - 0.048}]
}
[$block findInst [lindex $banks 0]] setPlacementStatus PLACED
set x $core_left
foreach {west east} $banks {
    place $west $x $bank_bottom R180
    set x [expr {$x + $bank_width}]
    channel $x $bank_bottom [expr {$x + $bank_channel}] $core_top
    set x [expr {$x + $bank_channel}]
    place $east $x $bank_bottom MX
    set x [expr {$x + $bank_width}]
}
set banks_east $x

# East of the banks, above the pins, the placer puts no logic either:
# logic there would draw the channels' wires east over the banks on M6, the
# only free horizontal layer over them, rather than south through the
# mouths (runs/slice-07).  The blockage is soft, so that the rows there keep
# the core's outline and carry taps.
set pins_top 96.0
create_blockage -soft -region [list [expr {$x + 2.0}] $pins_top [expr {double([$core xMax]) / $dbu}] $core_top]

# REGISTER FILES
# The ring and state files (destination pipeline) and the metadata file
# (transmit scheduler) stand in the south-west corner, with the clock and
# address pins at the north end, along 16 um channels that open north.  The
# ring files pair on the west in the banks' manner: MY, with its pins east,
# west of R0, with its pins west.  East of them the state file (MY) faces
# the back of the metadata file across the second channel, and the metadata
# file (MY) faces east, where the scheduler's logic lies; facing west, its
# wires crossed it on M6 and overflowed there (runs/slice-07).
set register_files [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
if {[llength $register_files] != 4} {
    error "expected four register files, found [llength $register_files]"
}
set file_width 8.36
set file_channel 16.0

# A register file's pins stand 0.144 or 0.096 um apart, and the router
# clears them only where the vertical tracks meet them in one way: the pin
# edge 0.112 um past a multiple of 0.144 um (three M3 and M5 pitches) for
# pins on the west edge, 0.080 um past it for pins on the east edge.  Files
# at other phases left 311 and 391 spacing faults at their pins
# (runs/slice-07).  Each file moves east by less than 0.144 um to its phase.
proc on_phase {x edge phase} {
    set nm [expr {round(($x + $edge) * 1000)}]
    set shift [expr {(round($phase * 1000) - $nm % 144 + 144) % 144}]
    expr {$x + $shift / 1000.0}
}

set x $core_left
foreach {west east} $register_files east_orientation {R0 MY} {
    set x [on_phase $x $file_width 0.080]
    place $west $x $core_bottom MY
    set x [expr {$x + $file_width}]
    set height [expr {max([[[$block findInst $west] getMaster] getHeight], [[[$block findInst $east] getMaster] getHeight]) / double($dbu)}]
    channel $x $core_bottom [expr {$x + $file_channel}] [expr {$core_bottom + $height}]
    set x [expr {$x + $file_channel}]
    if {$east_orientation eq "R0"} {
        set x [on_phase $x 0.0 0.112]
    } else {
        set x [on_phase $x $file_width 0.080]
    }
    place $east $x $core_bottom $east_orientation
    set x [expr {$x + $file_width}]
}
puts [format "MACROS banks up to x = %.2f um, register files up to x = %.2f um" $banks_east $x]

source [file dirname [info script]]/../common/save.tcl
