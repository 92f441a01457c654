# CLOCK FIGURES
# Latency at a corner of a pin's rising clock, midway between its early and
# late arrival.
proc latency {pin {corner SS}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc tap_arrivals {{corner SS}} {
    lmap slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} { latency [get_pins $slice/clk] $corner }
}
proc register_latencies {{corner SS}} {
    set values {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match fakeram* $master] || $master eq "rde_slice"} continue
        lappend values [latency $pin $corner]
    }
    return $values
}
proc register_latency {{corner SS}} { mean [register_latencies $corner] }

# The slice's own tree, from its clock pin to its registers, as its timing
# view gives it: the rising max_clock_tree_path of the clk pin, a table over
# the slew at that pin, read at the taps' slew.
proc view_latency {file slew} {
    set view [open $file]
    set text [read $view]
    close $view
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no max_clock_tree_path in $file"
    }
    set values [split $values ,]
    if {[llength $values] == 1} { return [lindex $values 0] }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} { error "no template $template in $file" }
    set slews [split $slews ,]
    if {$slew <= [lindex $slews 0]} { return [lindex $values 0] }
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew <= [lindex $slews $index]} break
    }
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}
}
proc tap_slew {} {
    mean [lmap slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} { get_property [get_pins $slice/clk] slew_max }]
}
# One line a corner: the four tap arrivals and their spread, and the mean,
# earliest and latest clock at the top's own registers.
proc report_clock_figures {label} {
    foreach corner $::corners {
        set arrivals [tap_arrivals $corner]
        set registers [register_latencies $corner]
        puts [format "CLOCK %s, %s: taps %s ps, spread %.1f ps; top registers %.1f ps mean, %.1f to %.1f ps" \
            $label $corner [join [lmap value $arrivals {format %.1f $value}] " "] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
            [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    }
}

# Hold misses by the level of their start and end, with a sample of paths.
proc report_hold_misses {label} {
    foreach corner $::corners {
        set classes [dict create]
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
            set from [expr {[string match u_slice_* [get_full_name [get_property $path startpoint]]] ? "slice" : "top"}]
            set to [expr {[string match u_slice_* [get_full_name [get_property $path endpoint]]] ? "slice" : "top"}]
            dict incr classes "$from-$to"
            if {[dict get $classes "$from-$to"] % 500 == 1} {
                puts [format "CLOCK hold miss at %s, %.1f ps: %s -> %s" $corner [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        puts "CLOCK hold misses at $corner, $label: $classes"
    }
}

# BALANCE ON WIRES
# The tree's delay stages sit at the centre, between the clk pin and the
# heads of the H-tree (clk_htree_*) and of the top's own tree (clk_core_*).
# Given the gap at FF between the slices' registers (tap plus the slice's
# own latency) and the top's, a stage is added ahead of the early side, or
# taken from the late one, while that brings the gap down.
proc clock_head {prefix} {
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ${prefix}* [$inst getName]]} { return $inst }
    }
    error "no cell named ${prefix}* on clk"
}
proc clock_gap {slice_latency} {
    expr {[mean [tap_arrivals FF]] + $slice_latency - [register_latency FF]}
}
proc add_clock_stage {prefix} {
    set block [ord::get_db_block]
    set head [clock_head $prefix]
    set count 0
    while {[$block findInst ${prefix}wire_delay_$count] ne "NULL"} { incr count }
    set name ${prefix}wire_delay_$count
    set input [[$head findITerm A] getNet]
    unset_dont_touch [get_cells [$head getName]]
    unset_dont_touch [get_nets [$input getName]]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$head findITerm A] disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    [$head findITerm A] connect $output
    foreach supply {VDD VSS} { [$stage findITerm $supply] connect [$block findNet $supply] }
    lassign [$head getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    assign_ndr -ndr clock_tree -net ${name}_out
    set_dont_touch [get_cells [list [$head getName] $name]]
    set_dont_touch [get_nets [list [$input getName] ${name}_out]]
    return $stage
}
proc balance_clock {slice_latency} {
    set gap [clock_gap $slice_latency]
    set added 0
    while {abs($gap) > 5.0 && $added < 8} {
        set prefix [expr {$gap > 0 ? "clk_core_" : "clk_htree_"}]
        add_clock_stage $prefix
        estimate_parasitics -global_routing
        set next [clock_gap $slice_latency]
        incr added
        puts [format "CLOCK stage ahead of %s: gap at FF %.1f ps, was %.1f ps" $prefix $next $gap]
        if {abs($next) >= abs($gap)} break
        set gap $next
    }
    return $added
}

# Hold buffers against all standard cells, by area.
proc report_hold_cells {label} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set hold 0.0
    set count 0
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "CLOCK hold cells, %s: %d, %.1f um2 of %.1f um2 (%.1f%%)" $label $count $hold $cells [expr {100.0 * $hold / $cells}]]
}

# Takes out the delay stage nearest the clk pin ahead of one head; an error
# if none is left there.
proc remove_clock_stage {prefix} {
    set block [ord::get_db_block]
    set stage [clock_head $prefix]
    if {![string match *delay* [$stage getName]]} { error "no delay stage ahead of ${prefix}*" }
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    unset_dont_touch [get_cells [$stage getName]]
    unset_dont_touch [get_nets [list [$input getName] [$output getName]]]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads {
        unset_dont_touch [get_cells [[$iterm getInst] getName]]
        $iterm disconnect
        $iterm connect $input
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    set_dont_touch [get_nets [$input getName]]
}
