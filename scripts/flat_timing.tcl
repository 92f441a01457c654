# FLAT TIMING OF BOTH LEVELS
# The top's and the slice's final netlists are linked into one design, each
# level's extracted parasitics are read (the slice's once for every copy),
# and the top's functional constraints are timed with the clocks as built,
# at one corner a session (FLOW_CORNER, SS or FF), as sign-off times them.
# Every check prints one CHECK line; the run fails if any check fails or
# cannot be made.
set out $::env(FLAT_OUT)
file mkdir $out
source [file dirname [info script]]/../flow/common/libs.tcl

# DESIGN
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier rde_top
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PORT REFERENCE
# The top's sign-off counts the port budgets from the mean clock arrival at
# the top's own registers, because it times the slices by their views.  Read
# flat, the SDC's reference takes the slices' registers into that mean as
# well, which put it 27 ps earlier at FF (top-18).  The constraints are read
# again with the top register nearest the top's own mean as the reference.
set sum 0.0
set arrivals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice_* $name]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} { error "no clock arrival at $name" }
    dict set arrivals $name $time
    set sum [expr {$sum + $time}]
}
if {![dict size $arrivals]} { error "no top register on clk" }
set mean [expr {$sum / [dict size $arrivals]}]
set reference ""
dict for {name time} $arrivals {
    if {$reference eq "" || abs($time - $mean) < $offset} {
        set reference $name
        set offset [expr {abs($time - $mean)}]
    }
}
set sdc [open $::env(FLAT_SDC)]
set text [read $sdc]
close $sdc
set count [regsub -all {\[at_mean_arrival clk\]} $text "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]" text]
if {$count != 1} { error "expected one at_mean_arrival clk in $::env(FLAT_SDC), found $count" }
set sdc [open $out/top_reference_$corner.sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $out/top_reference_$corner.sdc
set_propagated_clock [all_clocks]
puts [format "REFERENCE %s at %.1f ps, mean of %d top registers %.1f ps" $reference [dict get $arrivals $reference] \
    [dict size $arrivals] $mean]

set failed 0
set results [open $out/flat_timing_$corner.txt w]
proc check {name value limit sense} {
    set pass [expr {$sense eq "min" ? $value >= $limit : $value <= $limit}]
    set line [format "CHECK %-36s %10.1f  %s %8.1f  %s" $name $value [expr {$sense eq "min" ? ">=" : "<="}] $limit \
        [expr {$pass ? "PASS" : "FAIL"}]]
    puts $line
    puts $::results $line
    if {!$pass} { incr ::failed }
}

# ANNOTATION
# Every driver whose net has a load must carry extracted parasitics; a copy
# of the slice timed without its own SPEF fails here.  Drivers of nets with
# no load (unused macro outputs) have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "unreadable parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    puts $results "unannotated $name"
    incr unannotated
}
puts $results "$listed drivers without parasitics, $unannotated of them with loads"
check unannotated_drivers $unannotated 0 max

# SETUP AND HOLD
# Over all paths, and over those that cross each slice's boundary, either
# way.
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { error "no $kind path through: $args" }
    get_property [lindex $paths 0] slack
}
check setup_wns_$corner [worst max] 0.0 min
check hold_wns_$corner [worst min] 0.0 min
foreach slice $slices {
    set boundary [get_pins $slice/*]
    check setup_${slice}_$corner [worst max -through $boundary] 0.0 min
    check hold_${slice}_$corner [worst min -through $boundary] 0.0 min
}

# PORT BUDGETS
# Worst slack through each group of slice pins, over the four copies, and
# from or to each group of the block's ports.
source [file dirname [info script]]/port_budgets.tcl
report_port_budgets $slice_groups flat $results $slices
report_port_budgets $block_groups block $results
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_$corner.rpt

# CLOCK TREE
# Tap arrival: the rising clock at the first cell inside each slice, where
# the H-tree's leg ends.  Insertion delay: the latest rising clock at a
# slice register.  Skew: the spread of the rising clock over every register
# of clk, the slices' and the top's, port registers included.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} { error "no clock arrival at [get_full_name $pin]" }
    return $late
}
set taps {}
foreach slice $slices {
    set roots [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"]
    set roots [lsearch -all -inline -not -glob [lmap pin $roots {get_full_name $pin}] $slice/clk]
    if {![llength $roots]} { error "no cell on $slice/clk" }
    lappend taps [arrival [get_pins [lindex $roots 0]]]
}
check tap_spread_$corner [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] 15.0 max

set slice_latest 0.0
set earliest 1e9
set latest -1e9
set low [dict create]
set high [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    if {[get_property [$pin instance] ref_name] eq "rde_slice"} continue
    set time [arrival $pin]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
    set name [get_full_name $pin]
    set level top
    if {[string match u_slice_* $name]} {
        set slice_latest [expr {max($slice_latest, $time)}]
        set level [lindex [split $name /] 0]
    }
    if {![dict exists $low $level] || $time < [lindex [dict get $low $level] 0]} {
        dict set low $level [list $time $name]
    }
    if {![dict exists $high $level] || $time > [lindex [dict get $high $level] 0]} {
        dict set high $level [list $time $name]
    }
}

# Earliest and latest register of each level, for the skew's diagnosis.
foreach level [lsort [dict keys $low]] {
    set line [format "RANGE %-10s %7.1f %s  %7.1f %s" $level {*}[dict get $low $level] {*}[dict get $high $level]]
    puts $line
    puts $results $line
}
check slice_insertion_$corner $slice_latest 595.0 max
check skew_$corner [expr {$latest - $earliest}] 100.0 max
close $results

# FAILING ENDPOINTS BY CLASS
source [file dirname [info script]]/slack_classes.tcl
foreach side {setup hold} {
    report_slack_classes flat $side "" $out/classes_${side}_$corner.txt
}

if {$failed} {
    error "flat timing: $failed checks failed (see $out/flat_timing_$corner.txt)"
}
puts "flat timing: every check passed"
