set source $::env(HANDOFF_SOURCE)
set target $::env(HANDOFF_SDC)
source [file dirname [info script]]/../flow/common/libs.tcl

# DESIGN
# The top times its slices by their views of the same corner.
if {[info exists ::env(HANDOFF_BLOCK_LEF)] && $::env(HANDOFF_BLOCK_LEF) ne ""} {
    read_lef $::env(HANDOFF_BLOCK_LEF)
    read_liberty $::env(HANDOFF_BLOCK_LIB)
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# Read as sign-off reads them: one mode and one corner, the tree built and
# the clocks propagated.
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# OPEN CLOCK GATES
# The timer passes no rising edge through an ICG whose SE the mode holds at
# 1, so the registers behind it go untimed in a plain session.  Such a
# gate's SE is set to 0, which times its clock as an open gate with ENA
# free, before the reference register is chosen.
set opened {}
foreach gate [get_cells * -filter "ref_name =~ ICGx*"] {
    set name [get_full_name $gate]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} continue
    if {[sta::pin_sim_logic_value [get_pins $name/ENA]] ne "X"} { error "$name has SE and ENA both held" }
    lappend opened $name/SE
}
if {[llength $opened]} {
    set_case_analysis 0 [get_pins $opened]
}

# REFERENCE REGISTERS
set handle [open $source]
set text [read $handle]
close $handle

set references [dict create]
foreach {match variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    dict set references $variable $clock
}
if {![dict size $references]} { error "$source has no port budget counted from at_mean_arrival" }

set arrivals [dict create]
foreach clock [lsort -unique [dict values $references]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "no reference register for $clock: is the tree in $::env(HANDOFF_DEF)?" }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    dict set arrivals $clock [list [get_full_name $pin] $early $late]
    puts [format "REFERENCE %s %s early %.2f late %.2f" $clock [get_full_name $pin] $early $late]
}

# The timer takes a reference pin's late clock arrival for -max and its
# early one for -min, on inputs and outputs alike, and gives such paths no
# common-path credit.  A plain delay from the port's edge is the budget
# plus that arrival on an input, and less it on an output.
proc delay {command side budget clock} {
    lassign [dict get $::arrivals $clock] pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    return [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
}

set note [list \
    "# Port delays count from the rising edge at each clock's port, with the" \
    "# clock propagated through the netlist, and serve the $corner corner only." \
    "# Sign-off counts the budgets from one register near the clock's mean" \
    "# arrival instead (below).  Each input delay is the budget plus that" \
    "# register's clock arrival, and each output delay the budget less it," \
    "# with the late arrival for -max and the early one for -min." ]
dict for {clock values} $arrivals {
    lassign $values pin early late
    lappend note [format "#   %-5s %s, early %.2f ps, late %.2f ps" $clock $pin $early $late]
}

# REWRITE
set lines {}
set rewritten 0
set propagate -1
set held -1
foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        lappend lines {*}$note
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
            -> indent command variable side budget rest]} {
        if {![dict exists $references $variable]} { error "\$$variable is not counted from at_mean_arrival: $line" }
        if {![string is double -strict $budget]} { error "budget is not a number: $line" }
        set clock [dict get $references $variable]
        lappend lines [format "%s%s -clock %s -%s %.2f %s ;# budget %s" $indent $command $clock $side \
            [delay $command $side $budget $clock] $rest $budget]
        incr rewritten
        continue
    }
    if {[string match *at_mean_arrival* $line] || [string match */signoff/* $line] \
            || [regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $references $variable]} {
        error "can't rewrite: $line"
    }
    if {[regexp {^\s*create_clock\s} $line]} { set propagate [llength $lines] }
    if {[regexp {^\s*set_case_analysis\s} $line]} { set held [llength $lines] }
    lappend lines $line
}
if {!$rewritten} { error "no port delay rewritten in $source" }
if {$propagate < 0} { error "no create_clock in $source" }

# The tree is in the netlist, so the file propagates the clocks itself.
while {[string trim [lindex $lines $propagate+1]] ne "" && [string match set_clock_* [lindex $lines $propagate+1]]} {
    incr propagate
}
set lines [linsert $lines $propagate+1 "set_propagated_clock \[all_clocks\]"]

if {[llength $opened]} {
    if {$held < $propagate} { error "no set_case_analysis after the clocks in $source" }
    set lines [linsert $lines $held+2 \
        "# The timer passes no rising edge through an ICG whose SE is held at 1, so" \
        "# these gates' SE is set to 0, which times them as open gates with ENA free." \
        "set_case_analysis 0 \[get_pins {\n    [join [lmap pin [lsort $opened] { list $pin }] "\n    "]\n}\]"]
}

# OUTPUT
set design [[ord::get_db_block] getName]
set handle [open $target.tmp w]
puts $handle "# Generated by scripts/handoff_sdc.tcl from $source on the routed $design at $corner; do not edit."
puts $handle [join $lines "\n"]
close $handle
file rename -force $target.tmp $target
puts "WROTE $target: $rewritten port delays"
