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
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    if {[get_property [$pin instance] ref_name] eq "rde_slice"} continue
    set time [arrival $pin]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
    if {[string match u_slice_* [get_full_name $pin]]} {
        set slice_latest [expr {max($slice_latest, $time)}]
    }
}
check slice_insertion_$corner $slice_latest 595.0 max
check skew_$corner [expr {$latest - $earliest}] 100.0 max
close $results

if {$failed} {
    error "flat timing: $failed checks failed (see $out/flat_timing_$corner.txt)"
}
puts "flat timing: every check passed"
