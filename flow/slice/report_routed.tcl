set ::clock_tree_built 1
source [file dirname [info script]]/../common/open_corners.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# PARASITICS
# Extracted from the routed wires with the kit's rules, then the port
# budgets are read again against the tree.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING AT SS AND FF
set figures [dict create]
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/routed_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/routed_hold_$corner.rpt
    foreach {side check} {max setup min hold} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
        }
        set path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
        dict set figures ${check}_wns_${corner}_ps [format %.1f [get_property $path slack]]
        dict set figures ${check}_tns_${corner}_ps [format %.1f $total]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.rpt

# CLOCK TREE
# Latency of every register's rising clock, midway between its early and
# late arrival, at each corner; macros are counted apart.
proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}
foreach corner $corners {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set value [latency $pin $corner]
        if {$value ne "" && ![get_property [$pin instance] is_macro]} {
            lappend registers $value
        }
    }
    foreach pin [get_pins {*.u_macro/clk *.u_macro/rclk *.u_macro/wclk}] {
        lappend macros [latency $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set figures latency_mean_${corner}_ps [format %.1f $mean]
    dict set figures latency_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$registers]]
    dict set figures skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    dict set figures macro_lead_${corner}_ps [format "%.1f to %.1f" \
        [expr {$mean - [tcl::mathfunc::max {*}$macros]}] [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures hold_buffer_area_pct [format %.1f [expr {100.0 * $hold_area / $cell_area}]]
dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

# ROUTING
detailed_route -check_only -output_drc $reports/routed_drc.rpt
set violations 0
if {[file exists $reports/routed_drc.rpt]} {
    set fh [open $reports/routed_drc.rpt]
    set violations [regexp -all {violation type} [read $fh]]
    close $fh
}
dict set figures drc_violations $violations

set fh [open $reports/routed_figures.txt w]
dict for {key value} $figures {
    puts $fh "$key $value"
    puts "FIGURE $key $value"
}
close $fh
