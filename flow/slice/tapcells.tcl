source [file dirname [info script]]/../common/open.tcl

# BLOCKED ROWS
# Rows under a hard placement blockage (the payload banks' channels and the
# strips in front of the banks) are cut at its ends, so that no cell, not
# even a tap, lands there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
            || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set site [$row getSite]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] x y
        set east [expr {$x + ([$box xMax] - $x + $pitch - 1) / $pitch * $pitch}]
        set east_sites [expr {([$row_box xMax] - $east) / $pitch}]
        set west_sites [expr {([$box xMin] - $x) / $pitch}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block $name $site $east $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

# TAPS
# Rows keep 2 um from every macro.  A row piece under 14 um (between the
# register files) would get no tap, so it is dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

source [file dirname [info script]]/../common/save.tcl
