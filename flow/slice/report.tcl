source [file dirname [info script]]/../common/open.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# TIMING AT SS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# CONSTRAINTS
# An unconstrained endpoint, a loop or an unclocked register fails the stage.
with_output_to_variable setup_problems { check_setup -verbose }
set unconstrained [regexp -all -line {^\s*\S} $setup_problems]
set fh [open $reports/check_setup.rpt w]
puts $fh $setup_problems
close $fh

# LAYOUT
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt 0
set illegal_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal_macros [$inst getName]
        }
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set figures [dict create \
    setup_wns_ps [format %.1f [expr {$setup_wns}]] \
    setup_tns_ps [format %.1f [expr {$setup_tns}]] \
    hold_wns_ps [format %.1f [expr {$hold_wns}]] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    unconstrained $unconstrained \
    illegal_macros [llength $illegal_macros]]
set fh [open $reports/figures.txt w]
dict for {key value} $figures {
    puts $fh "$key $value"
    puts "FIGURE $key $value"
}
close $fh

if {$unconstrained > 0} {
    error "check_setup found $unconstrained problems (see check_setup.rpt)"
}
if {[llength $illegal_macros] > 0} {
    error "macros off the core or unplaced: $illegal_macros"
}
