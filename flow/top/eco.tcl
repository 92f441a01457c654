set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
source [file dirname [info script]]/clock_figures.tcl
file mkdir $::env(FLOW_REPORTS)

# TIMING ON EXTRACTED WIRES
# The estimates on global routes put the top's own tree 30 ps later at FF
# than the routed wires do, so the balance and the hold repair are judged
# again on the routed design, extracted as sign-off extracts it.
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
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

# SURPLUS HOLD BUFFERS
# Hold buffers put in on estimated wires stand on setup paths that the routed
# wires leave short (three on u_egress_merge.mac_path[2], with 60 ps of hold
# slack through them, runs/top-17).  On every path below the setup margin a
# hold buffer is taken out, one at a time, while the hold slack through it
# stays above the hold margin plus its own delay and 2 ps.
proc min_arrival {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set time [get_property $pin $property]
        if {$time ne "" && $time ne "INF" && $time ne "-INF"} { lappend times $time }
    }
    if {![llength $times]} { error "no arrival at [get_full_name $pin]" }
    tcl::mathfunc::min {*}$times
}
# The paths are found again after each removal, since a removed cell's pins
# may stand on other paths.
proc surplus_hold_buffer {} {
    foreach path [find_timing_paths -path_delay max -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]]} continue
            set in [get_pins -of_objects $cell -filter "direction == input"]
            set delay [expr {[min_arrival $pin] - [min_arrival $in]}]
            set hold [get_property $pin slack_min]
            if {$hold - $delay < 8 + 2} continue
            puts [format "ECO removes %s: hold slack %.1f ps, delay %.1f ps, setup slack %.1f ps at %s" $name $hold $delay \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            return $name
        }
    }
    return ""
}
set removed 0
while {[set name [surplus_hold_buffer]] ne ""} {
    remove_buffers $name
    if {[get_cells -quiet $name] ne ""} { error "$name is still in place after remove_buffers" }
    incr removed
    if {$removed > 500} { error "more than 500 surplus hold buffers" }
}
puts "ECO removed $removed hold buffers from setup paths"

# REPAIR
# As at placement, the electrical repair runs without the case analysis on
# scan_en and test_mode, which would leave their nets unrepaired.  The
# margins were first set against the tool's own extraction, which read a
# port's hold 7.6 ps, a setup path 9.6 ps and one slew 2 ps better than
# sign-off (runs/top-15); they stay to cover the port budgets' reference,
# which sign-off picks for each corner in a session of its own.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10
# The inputs on clk get 12 ps more.  Sign-off takes the port budgets'
# reference register nearest the mean arrival at each corner in a session of
# its own, and flat timing read host_data[195] to its skid register 11.5 ps
# worse than this session (-3.5 ps against +8.0 ps, runs/top-19).  26 input
# paths lay within 22 ps of hold.
set_input_delay {*}$core -min -12 [concat $host_in $ack_in [get_ports mac_ready]]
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
