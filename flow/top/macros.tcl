source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SLICES
# In R0 every slice pin lies on the east edge and the ingress and egress pins
# crowd its south end, so each copy is turned to face the arm with that end at
# the centre of the die.
set slice_place {
    u_slice_0 {west north R0}
    u_slice_1 {east north MY}
    u_slice_2 {west south MX}
    u_slice_3 {east south R180}
}
set slices [instances_of rde_slice]
if {[llength $slices] != 4} { error "expected four rde_slice instances, found [llength $slices]" }
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# The top crosses the slices only on the M6 tracks that they leave free, so
# every copy's M6 tracks (offset 0.016, pitch 0.064 from its own origin) must
# fall on the die's, and its M4 pins (0.120 + 0.192 k) on the die's M4 tracks
# (0.024 + 0.048 n).  An upright copy is placed at a multiple of 0.192 um.  A
# copy mirrored about x gets both with its top edge at 0.096 modulo 0.192.
proc on_track {position modulus residue direction} {
    set steps [expr {($position - $residue) / $modulus}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {round(($steps * $modulus + $residue) * 1000) / 1000.0}
}
foreach inst $slices {
    lassign [dict get $slice_place [$inst getName]] side end orient
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $slice_width}]
    if {$end eq "south"} {
        set y [expr {[on_track [expr {$core_y0 + $slice_height}] 0.192 0.096 up] - $slice_height}]
    } else {
        set y [on_track [expr {$core_y1 - $slice_height}] 0.192 0.0 down]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}
set arm_x0 [lindex [box_of u_slice_0] 2]
set arm_x1 [lindex [box_of u_slice_1] 0]
set channel_y0 [lindex [box_of u_slice_2] 3]
set channel_y1 [lindex [box_of u_slice_0] 1]
puts [format "arm x %.3f to %.3f, channel y %.3f to %.3f" $arm_x0 $arm_x1 $channel_y0 $channel_y1]

# PEER TABLE
# One bank at each end of the arm, against the west slice beyond its pins,
# turned (MY) so that the bank's pins face the middle of the arm.  Each lies
# within a track of the core edge, so no short row is left beyond it.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 2} { error "expected two fakeram_256x64 instances, found [llength $banks]" }
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $arm_x0 [expr {$core_y1 - $bank_height - 0.048}]] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $arm_x0 $core_y0] -orientation MY
foreach inst $banks { $inst setPlacementStatus FIRM }

# CHANNEL
# The channel between north and south slices is plain: only wires and the grid.
foreach {x0 x1} [list $core_x0 $arm_x0 $arm_x1 $core_x1] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
}

# ROWS
# A row-free margin of 1.08 um around every macro keeps cells off the slice pins.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.08 -halo_width_y 1.08

# The channel's rows keep only their stretch across the arm, so that no tap or
# end cap lands under the blockage.
set arm_x0_dbu [expr {round(($arm_x0 + 1.08) * $dbu)}]
set arm_x1_dbu [expr {round(($arm_x1 - 1.08) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($channel_y0 * $dbu) || [$box yMax] > round($channel_y1 * $dbu)} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {int(ceil(double($arm_x0_dbu - [$box xMin]) / $site_width))}]
    set count [expr {int(floor(double($arm_x1_dbu - [$box xMin]) / $site_width)) - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    set x [expr {[$box xMin] + $first * $site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_width
}

foreach inst [concat $slices $banks] {
    set box [$inst getBBox]
    puts [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
source [file dirname [info script]]/../common/save.tcl
