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

# SURPLUS HOLD CELLS
# The clock tree's hold cells were put in on estimated wires, and some answer
# skew that the routed tree does not have.  A hold cell goes when the worst
# hold path through it keeps, at SS and at FF, more slack than the margin
# plus the cell's own delay and 2 ps.  Cells joined output to input share
# their paths, so a round takes at most one cell of each such run; the next
# round times again the runs that lost one.  The repair below puts back what
# the removals take too far.
set hold_margin 8.0
proc hold_surplus {cell corner} {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set path [find_timing_paths -path_delay min -through $out -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {$path eq ""} { return -1e9 }
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq [get_full_name $out]} {
            set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
            return [expr {[get_property $path slack] - $delay}]
        }
        set previous $point
    }
    error "the hold path through [get_full_name $out] does not show it"
}

set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend hold_cells [$inst getName] }
}
# Runs of hold cells: each cell points at the hold cell that drives it.
proc run_head {name} {
    set driver [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
    set driver [$driver getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        return [run_head [[$driver getInst] getName]]
    }
    return $name
}
set removed 0
set to_time $hold_cells
for {set round 1} {[llength $to_time] && $round <= 20} {incr round} {
    set best [dict create]
    foreach name $to_time {
        set cell [get_cells $name]
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set worst [get_property $pin slack_min]
        if {$worst eq "INF" || $worst < $hold_margin + 2.0} continue
        set surplus [tcl::mathfunc::min [hold_surplus $cell SS] [hold_surplus $cell FF]]
        if {$surplus < $hold_margin + 2.0} continue
        set head [run_head $name]
        if {![dict exists $best $head] || [lindex [dict get $best $head] 1] < $surplus} {
            dict set best $head [list $name $surplus]
        }
    }
    set names [lmap {head entry} $best {lindex $entry 0}]
    if {![llength $names]} break
    # Runs that lose a cell are timed again in the next round.
    set heads [dict keys $best]
    set to_time {}
    foreach name $hold_cells {
        if {[lsearch -exact $names $name] >= 0 || [get_cells -quiet $name] eq ""} continue
        if {[lsearch -exact $heads [run_head $name]] >= 0} { lappend to_time $name }
    }
    remove_buffers $names
    foreach name $names {
        if {[get_cells -quiet $name] ne ""} { error "$name is still in place after remove_buffers" }
    }
    set hold_cells [lmap name $hold_cells {expr {[lsearch -exact $names $name] >= 0 ? [continue] : $name}}]
    incr removed [llength $names]
    puts "ECO round $round removed [llength $names] surplus hold cells"
}
puts "ECO removed $removed surplus hold cells, [llength $hold_cells] stay"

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
# Ends that meet the margin get no more cells (the tool's hold options in
# tools/layout_settings.tcl).
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options -max_buffer_percent 30 -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL AND ROUTE AGAIN
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A second pass takes up what the first left, from where it stopped.
if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

source [file dirname [info script]]/../common/save.tcl
