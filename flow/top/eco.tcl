set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
source [file dirname [info script]]/clock_figures.tcl
file mkdir $::env(FLOW_REPORTS)

# TIMING ON EXTRACTED WIRES
# The estimates on global routes put the top's own tree 30 ps later at FF
# than the routed wires do, so the balance and the hold repair are judged
# again on an extraction of the routed design.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)_routed.spef
read_spef $::env(FLOW_OUT)_routed.spef
report_clock_figures "routed"

# BALANCE
# One BUFx4 stage is about 14 ps at FF.  The gap is closed to within half a
# stage by taking stages from the late side or adding them to the early one.
set slice_latency [view_latency $::env(SLICE_LIB_FAST) [tap_slew]]
set gap [clock_gap $slice_latency]
set stage_delay 14.0
set steps [expr {round($gap / $stage_delay)}]
puts [format "CLOCK gap at FF %.1f ps, %d stages" $gap $steps]
remove_fillers
global_route -start_incremental
for {set step 0} {$step < abs($steps)} {incr step} {
    if {$steps > 0} {
        if {[catch {remove_clock_stage clk_htree_}]} { add_clock_stage clk_core_ }
    } else {
        if {[catch {remove_clock_stage clk_core_}]} { add_clock_stage clk_htree_ }
    }
}

# REPAIR
# As at placement, the electrical repair runs without the case analysis on
# scan_en and test_mode, which would leave their nets unrepaired.  The
# margins cover the gap to sign-off's own extraction, which read a port's
# hold 7.6 ps, a setup path 9.6 ps and one slew 2 ps worse than this stage
# (runs/top-15).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL AND ROUTE AGAIN
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# A second pass takes up what the first left, from where it stopped.
if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
}

source [file dirname [info script]]/../common/save.tcl
