source [file dirname [info script]]/open.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# TIMING AT SS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# WORST PATHS
# One line a path: slack, logic levels (cells between the two registers),
# start and end.
set fh [open $reports/worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set levels -1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} { incr levels }
    }
    puts $fh [format "%8.1f %3d %s -> %s" [get_property $path slack] [expr {max($levels, 0)}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $fh

# CONSTRAINTS
# An unconstrained endpoint, a loop or an unclocked register fails the stage.
# The asynchronous resets have no input delay on purpose: set_max_delay alone
# bounds them.
with_output_to_variable setup_problems { check_setup -verbose }
regsub {Warning: There are 2 input ports missing set_input_delay.\n  hresetn\n  rst_n\n?} $setup_problems {} setup_problems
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
        set die [$block getDieArea]
        if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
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
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set figures [dict create \
    setup_wns_ps [format %.1f $setup_wns] \
    setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    die_um "[format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]] x [format %.3f [expr {[[$block getDieArea] dy] / double($dbu)}]]" \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    row_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $row_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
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
    error "macros off the die or not fixed: $illegal_macros"
}
