set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# GLOBAL ROUTE
# Over the slices only the reserved M6 tracks and M7 are open, as the
# slice's abstract draws them.  The route must end without overflow: a
# congested route stops the stage.
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
source [file dirname [info script]]/clock_figures.tcl
report_clock_figures "global route"

# BALANCE ON WIRES
# The top's own tree runs longer on its routed wires than the tree builder
# reckoned, so the two sides are matched again at FF before any hold repair.
global_route -start_incremental
set slice_latency [view_latency $::env(SLICE_LIB_FAST) [tap_slew]]
set added [balance_clock $slice_latency]
puts "CLOCK $added stages added on the global routes"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_figures "balanced"
report_hold_misses "balanced"

# REPAIR AT SS AND FF
# No hold repair here: the estimates on global routes put the top's own tree
# up to 43 ps later at FF than the routed wires do, and most of the 5,618
# hold cells that this stage once put in were not needed on the routed
# design (runs/cell-counts).  Hold is repaired once, in the ECO, on extracted
# wires.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_figures "repaired"
report_hold_cells "repaired"
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_tns
report_tns -min

source [file dirname [info script]]/../common/save.tcl
