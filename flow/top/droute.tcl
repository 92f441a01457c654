set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# FILL
# Plain fillers in each Vt's implant fill every row before the wires are
# drawn.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DETAILED ROUTE
# On the global routes of the previous stage, M2 to M7; over the slices on
# their free M6 tracks and on M7.  M1 holds the cells' pins and rails alone,
# as in the slice: the router's M1 wires and patches at a pin crossed a
# cell's own V0 and broke V0.M1.AUX.3 (three markers in top-22).
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A pass that leaves a few knots in the crowded middle of the arm is
# followed by another, which goes on from its wires.
for {set pass 2} {$pass <= 3} {incr pass} {
    set report [open $reports/route_drc.rpt]
    set left [regexp -all {violation type} [read $report]]
    close $report
    if {$left == 0} break
    puts "DROUTE $left violations left, pass $pass"
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

source [file dirname [info script]]/../common/save.tcl
