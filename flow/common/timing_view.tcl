# The top's session also reads the slice's views (FLOW_LIBS).
if {[info exists ::env(FLOW_LIBS)]} {
    source $::env(FLOW_LIBS)
} else {
    source [file dirname [info script]]/libs.tcl
}
read_db $::env(FLOW_IN)

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output.  The ports' driving cell is left out: the model
# would count it into every arc, and the top drives these pins itself.
rename set_driving_cell set_driving_cell_in_constraints
proc set_driving_cell {args} {}
# A slice past its clock tree is timed with the tree, so that the view
# carries the tree's latency (max_clock_tree_path) and the clock pin its
# root buffer alone.
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A routed layout is timed on its wires as sign-off extracts them
# (FLOW_SPEF), a placed one on estimates.
if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)} {
    if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} { error "a routed view needs FLOW_SPEF" }
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $::env(FLOW_OUT).lib
