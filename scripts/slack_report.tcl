# Failing endpoints by path class at SS and FF, on a routed level with its
# extracted parasitics (SLACK_LEVEL slice or top, FLOW_SPEF), under the
# constraints in FLOW_SDC.
set ::clock_tree_built 1
set level $::env(SLACK_LEVEL)
if {$level eq "slice"} {
    source flow/common/open_corners.tcl
} else {
    source flow/top/open_corners.tcl
}
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# The port budgets count from the clock arrivals as built.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source scripts/slack_classes.tcl
set out $::env(FLOW_REPORTS)
file mkdir $out
foreach corner $corners {
    foreach side {setup hold} {
        set count [report_slack_classes $level $side $corner $out/${side}_$corner.txt]
        puts "SLACK $level $side $corner: $count failing endpoints"
    }
}
