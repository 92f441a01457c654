source [file dirname [info script]]/../common/libs.tcl
read_verilog $::env(FLOW_NETLIST)
link_design rde_slice
read_sdc $::env(FLOW_SDC)

# AREA FROM SYNTHESIS
# The outline is sized from the synthesized netlist:
#   core = (cells + scan growth + taps + macros) / 0.54, die 1.3 high to 1 wide.
# Scan growth is what the swap of every DFFHQNxN to SDFHxN adds after the
# floorplan.  Each 0.27 um row gets an end cap at both ends and a tap
# every 50 um, as the checkerboard of 25 um puts them.  The first full
# synthesis (23,581 cells, 6,406 flops) gave
#   (3,532.3 + 467.0 + 34.7 + 6,694.7) um2 / 0.54 = 19,868 um2,
# a core of 123.66 x 160.92 um and a die of 125.82 x 163.62 um.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$scan getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

set utilization 0.54
set aspect 1.3
set row_height 0.27
set site_width 0.054
set tap_area [expr {$site_width * $row_height}]
set core_margin 1.08
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set taps [expr {int(round($core_height / $row_height) * (floor($core_width / 50.0) + 2))}]
}

# A later build of the frozen design keeps the core frozen at RTL freeze
# (FLOW_SLICE_CORE, width and height in um), since its own synthesis gives a
# slightly different area.
if {[info exists ::env(FLOW_SLICE_CORE)]} {
    lassign $::env(FLOW_SLICE_CORE) core_width core_height
}

# The die height is 0.032 um over a multiple of 0.192 um, so that the
# reserved M6 tracks (y = 0.016 + 0.192 k) fall alike in a copy mirrored
# about x.
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$aspect * $die_width}]
set die_height [expr {ceil(($die_height - 0.032) / 0.192) * 0.192 + 0.032}]
while {$die_height < $core_height + 2 * $core_margin} {
    set die_height [expr {$die_height + 0.192}]
}
set core_top [expr {$core_margin + $core_height}]
puts [format "FLOORPLAN cells %.1f um2, scan growth %.1f, taps %d (%.1f um2), macros %.1f um2" \
          $cell_area $scan_growth $taps [expr {$taps * $tap_area}] $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# M4 TRACKS
# M4 tracks start 0.024 um up rather than 0.012.  In a copy mirrored about x
# the pins then fall on the die's M4 tracks (offset 0.024 too) wherever its
# reserved M6 tracks fall on the die's M6 tracks; with 0.012 no placement
# gives both, since M4 is on grid only in its own direction.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048

source [file dirname [info script]]/../common/save.tcl
