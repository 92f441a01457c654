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

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# PAYLOAD BANKS
# The four banks lie turned along the west edge, in two pairs that face each
# other across a 13 um channel opening east.  R270 puts a bank's pins on its
# north edge and R90 on its south edge, so each pair is R270 below R90, and
# the pairs meet back to back.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
    error "expected four fakeram_256x128 banks, found [llength $banks]"
}
set bank_height 16.72
set bank_width 84.0
set bank_channel 13.0
set y $core_bottom
foreach {lower upper} $banks {
    place $lower $core_left $y R270
    set channel_bottom [expr {$y + $bank_height}]
    set y [expr {$channel_bottom + $bank_channel}]
    place $upper $core_left $y R90
    set y [expr {$y + $bank_height}]
    set bank_top $y

    # Standard cells keep out of the channel, which holds the banks' wires
    # and, later, their hold buffers.
    create_blockage -soft -region [list $core_left $channel_bottom \
        [expr {$core_left + $bank_width}] [expr {$channel_bottom + $bank_channel}]]
}

# REGISTER FILES
# The ring and state files (destination pipeline) and the metadata file
# (transmit scheduler) lie turned in the north-west corner, above the banks,
# as two pairs in the banks' manner: R270 below R90 across a 10 um channel
# that opens east, toward the pipeline.  The ring files pair at the top, the
# state and metadata files below them.
set register_files [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
if {[llength $register_files] != 4} {
    error "expected four register files, found [llength $register_files]"
}
set file_height 8.36
set file_channel 10.0
set y $core_top
foreach {lower upper} $register_files {
    set y [expr {$y - $file_height}]
    place $upper $core_left $y R90
    set channel_top $y
    set y [expr {$y - $file_channel - $file_height}]
    place $lower $core_left $y R270

    set width [expr {max([[[$block findInst $lower] getMaster] getHeight], [[[$block findInst $upper] getMaster] getHeight]) / double($dbu)}]
    create_blockage -soft -region [list $core_left [expr {$channel_top - $file_channel}] \
        [expr {$core_left + $width}] $channel_top]
}

# Rows between the two stacks must be tall enough to carry taps and logic.
set gap [expr {$y - $bank_top}]
puts [format "MACROS %.2f um of rows between the banks and the register files" $gap]
if {$gap < 14.0} {
    error "the register files and the banks leave only $gap um between them"
}

source [file dirname [info script]]/../common/save.tcl
