source [file dirname [info script]]/views.tcl
read_verilog $::env(FLOW_NETLIST)
link_design rde_top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc to_sites {length} { expr {ceil($length / $::site_width - 1e-6) * $::site_width} }
proc to_rows {length} { expr {ceil($length / $::row_height - 1e-6) * $::row_height} }

# TOP CELL AREA
set cell_area 0.0
set flop_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} { set flop_area [expr {$flop_area + $area}] }
}
# The scan swap (DFFHQNx1 1.08 um to SDFHx1 1.35 um) adds a quarter to every flop.
set placed_area [expr {$cell_area + 0.25 * $flop_area}]
puts [format "top cells %.0f um2, flops %.0f um2, after scan %.0f um2" $cell_area $flop_area $placed_area]

# OUTLINE
# The slices sit in the four corners of the core, flush with its edges, so no
# row beside them is too short for a tap.  The core keeps 1.08 um (20 sites,
# 4 rows) from the die edge for the pins' via stacks.
set slice [$db findMaster rde_slice]
set slice_width [to_sites [expr {[$slice getWidth] / double($dbu)}]]
set slice_height [to_rows [expr {[$slice getHeight] / double($dbu)}]]
set margin 1.08

# The channel between north and south slices is plain: 44 rows, 11.88 um,
# within the 12 um allowed.
set channel [expr {44 * $row_height}]

# The arm holds every top cell and both peer-table banks (16.72 x 42 um).  At
# a utilization of 60% in its rows it needs
#   width = (placed_area / 0.6 + 2 * 16.72 * 42) / arm_height
# and it stays within 36 to 40 um, the least that carries the vertical buses
# to the slices and the most that the planned die allows.  The outline was
# frozen at RTL freeze with the arm at 38.232 um (708 sites), so the need is
# printed against it and no longer sets it: the synthesized area moves a
# little with the slice's timing views.
set arm_height [expr {2 * $slice_height + $channel}]
set arm_need [expr {($placed_area / 0.6 + 2 * 16.72 * 42) / $arm_height}]
set arm [to_sites 38.232]
puts [format "arm needs %.2f um at 60%%, drawn %.3f um" $arm_need $arm]
if {$arm_need > $arm} { puts "WARNING: the top's cells need a wider arm than the frozen outline" }

set core_width [expr {2 * $slice_width + $arm}]
set core_height [expr {2 * $slice_height + $channel}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, slice %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height $slice_width $slice_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# M4 TRACKS
# The slice's M4 tracks start 0.024 um up, and the die's follow, so that
# every copy's M4 pins can lie on track.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048

source [file dirname [info script]]/../common/save.tcl
