source [file dirname [info script]]/open_corners.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# CLOCKS AS BUILT
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ROUTING CHECKS
check_placement
drt::check_drc -output_file $reports/final_drc.rpt

# FINAL DATABASE AND NETLIST
source [file dirname [info script]]/../common/save.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT).v

# PARASITICS
# Those of the ECO's result, extracted as sign-off extracts them; the final
# database holds the same wires.
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
source [file dirname [info script]]/clock_figures.tcl
report_clock_figures "extracted"
report_hold_cells "final"

# TIMING AT SS AND FF
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -corner SS > $reports/final_skew.rpt
report_clock_skew -corner FF >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min

# SLVT SHARE
# Over the logic cells: fill, taps and the macros are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "CELLS final: %d logic cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
