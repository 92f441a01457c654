# SLICE PORT BUDGETS, ALONE
# The routed slice with its own extraction and functional constraints, at one
# corner a session (FLOW_CORNER), with the clocks as built.
set out $::env(BUDGET_OUT)
file mkdir $out
source [file dirname [info script]]/../flow/common/libs.tcl
source [file dirname [info script]]/port_budgets.tcl
read_db $::env(FLOW_IN)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set results [open $out/slice_budgets_$corner.txt w]
set reference [lindex [at_mean_arrival clk] end]
set line [format "REFERENCE %s at %.1f ps" [get_full_name $reference] [get_property $reference arrival_max_rise]]
puts $line
puts $results $line
report_port_budgets $slice_groups slice $results
close $results
