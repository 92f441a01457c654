# SLACK BY PATH CLASS
# Sourced into a timed session.  report_slack_classes writes, for setup or
# hold at one corner, the endpoints within a margin of failing (60 ps by
# default) grouped by class: the worst slack, the total of the failing ones
# and their count, then the worst paths of each class, and each class's
# worst path in full.
#
# Slice classes: ports, memory (a macro at either end), ack_loop (the
# destination pipeline and the slot pool, register to register) and
# slice_logic.  At the top and flat: top_ports, top_memory (the peer table),
# slice_boundary (one end in a slice, the other in the top), the slice
# classes for paths inside one slice copy, and top_logic.

proc slack_end_of {object} {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
        return [list port $name]
    }
    set cell [$object instance]
    set ref [get_property $cell ref_name]
    if {[string match fake* $ref]} {
        return [list memory $name]
    }
    if {$ref eq "rde_slice"} {
        return [list slice_pin $name]
    }
    return [list register $name]
}

proc slack_slice_of {name} {
    if {[regexp {^(u_slice_[0-3])/} $name -> slice]} {
        return $slice
    }
    return ""
}

proc slack_class {level start end} {
    lassign [slack_end_of $start] start_kind start_name
    lassign [slack_end_of $end] end_kind end_name
    if {$level eq "slice"} {
        set start_slice slice
        set end_slice slice
    } else {
        set start_slice [slack_slice_of $start_name]
        set end_slice [slack_slice_of $end_name]
        if {$start_kind eq "slice_pin"} { set start_slice pin }
        if {$end_kind eq "slice_pin"} { set end_slice pin }
        if {$start_kind eq "port" || $end_kind eq "port"} { return top_ports }
        if {$start_slice ne $end_slice} { return slice_boundary }
        if {$start_slice eq ""} {
            if {$start_kind eq "memory" || $end_kind eq "memory"} { return top_memory }
            return top_logic
        }
        regsub {^u_slice_[0-3]/} $start_name "" start_name
        regsub {^u_slice_[0-3]/} $end_name "" end_name
    }
    if {$start_kind eq "port" || $end_kind eq "port"} { return ports }
    if {$start_kind eq "memory" || $end_kind eq "memory"} { return memory }
    if {[regexp {^u_(dest_pipe|slot_pool)\.} $start_name] && [regexp {^u_(dest_pipe|slot_pool)\.} $end_name]} {
        return ack_loop
    }
    return slice_logic
}

proc report_slack_classes {level side corner file {margin 60} {shown 3}} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set classes [dict create]
    foreach path [find_timing_paths -path_delay $delay {*}$scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set class [slack_class $level $start $end]
        dict lappend classes $class [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    }
    set out [open $file w]
    puts $out [format "%-16s %9s %11s %9s %9s" class wns_ps tns_ps failing "under_$margin"]
    set total 0
    foreach class [lsort [dict keys $classes]] {
        set ends [lsort -real -index 0 [dict get $classes $class]]
        set sum 0.0
        set failing 0
        foreach entry $ends {
            if {[lindex $entry 0] < 0} {
                set sum [expr {$sum + [lindex $entry 0]}]
                incr failing
            }
        }
        puts $out [format "%-16s %9.1f %11.1f %9d %9d" $class [lindex $ends 0 0] $sum $failing [llength $ends]]
        incr total $failing
    }
    puts $out [format "%-16s %9s %11s %9d" all "" "" $total]
    foreach class [lsort [dict keys $classes]] {
        puts $out "\n$class"
        foreach entry [lrange [lsort -real -index 0 [dict get $classes $class]] 0 [expr {$shown - 1}]] {
            puts $out [format "  %7.1f  %s -> %s" {*}$entry]
        }
    }
    close $out
    foreach class [lsort [dict keys $classes]] {
        set worst [lindex [lsort -real -index 0 [dict get $classes $class]] 0]
        set start [lindex $worst 1]
        set end [lindex $worst 2]
        set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
        report_checks -path_delay $delay {*}$scene -from $from -to $to -digits 1 \
            -fields {slew cap fanout} > [file rootname $file]_$class.rpt
    }
    return $total
}
