set design $::env(READBACK_DESIGN)
set sdc $::env(READBACK_SDC)
set out $::env(READBACK_OUT)

# HAND-OFF FILES
# Every file must be there before anything is read.  The top's slices come
# as their own hand-off's abstract and Liberty view of the same corner.
set files [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $sdc]
set blocks {}
foreach {lef lib} [expr {[info exists ::env(READBACK_BLOCKS)] ? $::env(READBACK_BLOCKS) : ""}] {
    lappend blocks $lef $lib
    lappend files $lef $lib
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} { error "missing hand-off file $file" }
}

# KIT VIEWS
# The cells at the corner of the run, and the SRAMs' typical views.
source [file dirname [info script]]/../flow/common/libs.tcl
foreach {lef lib} $blocks {
    read_lef $lef
    read_liberty $lib
}

# DESIGN
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
# Any warning while the SDC is read (a name that matches nothing, a cell
# that no library has) fails the run.  The timer's own warnings come
# through sta_warn, which is watched for the length of read_sdc.
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unwatched
proc ::sta::sta_warn {id message} {
    lappend ::warnings "$id $message"
    ::sta::sta_warn_unwatched $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwatched ::sta::sta_warn

set failed 0
set results [open $out w]
proc check {name pass text} {
    set line [format "CHECK %-24s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $text]
    puts $line
    puts $::results $line
    if {!$pass} { incr ::failed }
}
check sdc_warnings [expr {![llength $warnings]}] "[llength $warnings] warnings [join $warnings {; }]"

# An unconstrained endpoint, a port without a delay, a loop or an unclocked
# register fails.  An asynchronous input that the SDC bounds by
# set_max_delay -from its port needs no input delay, and a clock gate's pin
# that the SDC sets against the mode's constant is only noted.
set handle [open $sdc]
set text [read $handle]
close $handle
set bounded {}
foreach {match name} [regexp -all -inline -line {^\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $text] {
    lappend bounded $name
}
with_output_to_variable problems { check_setup -verbose }

# In shift the reset bypass leaves some registers' D with nothing but a path
# from a bounded reset port, whose hold the SDC removes: such an endpoint
# counts as constrained when its worst setup path starts at that port.
proc bounded_only {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $paths]} { return 0 }
    set from [get_property [lindex $paths 0] startpoint]
    expr {[get_full_name $from] in $::bounded && abs([get_property [lindex $paths 0] slack]) < 1e6}
}
set found [dict create]
set kind ""
foreach line [split $problems "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\[WARNING STA-1521\] .* on pin (\S+)\.$} $line -> name] && [string first $name $text] >= 0} continue
    if {[regexp {^Warning: (.*)$} $line -> kind]} {
        dict set found $kind {}
    } else {
        dict lappend found $kind $line
    }
}
set faults {}
dict for {kind names} $found {
    if {![llength $names]} { lappend faults $kind }
    foreach name $names {
        if {[string match "*missing set_input_delay*" $kind] && $name in $bounded} continue
        if {[string match "*unconstrained endpoints*" $kind] && [bounded_only $name]} continue
        lappend faults "$kind $name"
    }
}
check constrained [expr {![llength $faults]}] "[llength $faults] problems [join [lrange $faults 0 4] {; }]"
foreach fault $faults { puts $results "  $fault" }

# Every driver of a loaded net carries parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { error "unreadable annotation report" }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    incr unannotated
}
check annotated [expr {$unannotated == 0}] "$unannotated loaded nets without parasitics"

# SETUP AND HOLD
proc worst {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $kind path" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}
foreach {kind label} {max setup min hold} {
    lassign [worst $kind] slack from to
    set line [format "WNS %s %s %s %s %.2f ps, %s to %s" $label $design $::env(READBACK_MODE) $corner $slack $from $to]
    puts $line
    puts $results $line
}
report_checks -path_delay max -digits 1 > [file rootname $out]_setup.rpt
report_checks -path_delay min -digits 1 > [file rootname $out]_hold.rpt
close $results

if {$failed} { error "read-back of $sdc: $failed checks failed (see $out)" }
