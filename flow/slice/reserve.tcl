source [file dirname [info script]]/../common/open.tcl

# RESERVED M6 TRACKS
# Every third M6 track (y = 0.016 + 0.192 k) is left to the top for its clock
# and buses.  A routing blockage one track wide lies on each, across the whole
# slice, so the router keeps off it; the abstract shows these tracks open.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set half_track [expr {round(0.016 * $dbu)}]
set reserved 0
for {set y [expr {round(0.016 * $dbu)}]} {$y + $half_track <= [$die yMax]} {incr y [expr {round(0.192 * $dbu)}]} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_track}] \
        [$die xMax] [expr {$y + $half_track}]
    incr reserved
}
puts "RESERVED $reserved M6 tracks"

source [file dirname [info script]]/../common/save.tcl
