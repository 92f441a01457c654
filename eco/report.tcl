set ::clock_tree_built 1
source flow/top/open_corners.tcl
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# ROUTING CHECKS
check_placement
drt::check_drc -output_file $reports/eco_final_drc.rpt

# TIMING AT SS AND FF
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 > $reports/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min

# THE ECO'S CELLS
# Every path through a cell that the ECO placed, at each corner.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco* $name] && ![string match *core_ready* $name]} continue
    foreach corner $corners {
        foreach check {max min} {
            set paths [find_timing_paths -path_delay $check -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
                -corner $corner -group_path_count 1 -endpoint_path_count 1]
            foreach path $paths {
                puts [format "ECO path %s %s %s: %.1f ps, %s -> %s" $name $corner $check [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
foreach pin {u_ahb_bridge_fabric.u_core_reset_sync.first_stage$_DFF_P_/D} {
    foreach corner $corners {
        set path [find_timing_paths -path_delay max -to [get_pins $pin] -corner $corner]
        puts [format "ECO path to %s %s max: %.1f ps from %s" $pin $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
}

# HOLD CELLS AND SLVT SHARE
# As the released top's final stage counts them: fill, taps and the macros
# left out.
source flow/top/clock_figures.tcl
report_hold_cells "after the ECO"
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "CELLS after the ECO: %d logic cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
