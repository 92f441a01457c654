set design $::env(READBACK_DESIGN)
set out $::env(READBACK_OUT)
source [file dirname [info script]]/../flow/common/libs.tcl

# DESIGN
# As the read-back loads it, in functional mode at the corner of the view.
set blocks [expr {[info exists ::env(READBACK_BLOCKS)] ? $::env(READBACK_BLOCKS) : ""}]
foreach {lef lib} $blocks {
    read_lef $lef
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# The block's own arcs that an SRAM sets or reaches, as {pin {kind verdict}}.
set block_arcs [dict create]
if {[info exists ::env(SRAM_BLOCK_ARCS)] && $::env(SRAM_BLOCK_ARCS) ne ""} {
    set handle [open $::env(SRAM_BLOCK_ARCS)]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] in {SET REACHED}} { dict set block_arcs [lindex $line 1] [lindex $line 2] [lindex $line 0] }
    }
    close $handle
}

# ARCS OF THE VIEW
# Pin and kind of every timing group; the early and late groups of one arc
# count once.
set arcs [dict create]
set pin ""
set handle [open $::env(SRAM_VIEW)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} { dict set arcs [list $pin $kind] 1 }
}
close $handle

set macros {fakeram_* fakeregfile_*}
proc sram_pin {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach pattern $::macros { if {[string match $pattern $cell]} { return 1 } }
    return 0
}

# A pin of an SRAM, or a slice pin whose own arc of that kind an SRAM sets
# (verdicts SET) or reaches (SET or REACHED).
proc sram_at {pin verdicts} {
    if {[get_property $pin is_port]} { return "" }
    if {[sram_pin $pin]} { return [get_full_name $pin] }
    set local [join [lrange [split [get_full_name $pin] /] 1 end] /]
    if {![dict exists $::block_arcs $local]} { return "" }
    dict for {kind verdict} [dict get $::block_arcs $local] {
        if {$kind in {setup_rising hold_rising rising_edge} && $verdict in $verdicts} {
            return "[get_full_name $pin] ($kind)"
        }
    }
    return ""
}

# Whether the worst path of that kind at this corner passes an SRAM.
proc sets {kind args} {
    foreach end [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
        foreach point [get_property $end points] {
            set via [sram_at [get_property $point pin] SET]
            if {$via ne ""} { return $via }
        }
    }
    return ""
}

# Whether some path from or to the port meets an SRAM, or a slice pin whose
# arc an SRAM sets or reaches.
set sram_cells [get_cells * -filter "ref_name =~ fake*"]
set ends [get_pins -of_objects $sram_cells -filter "direction == input"]
set starts {}
foreach slice [get_cells * -filter "ref_name == rde_slice"] {
    dict for {local kinds} $block_arcs {
        set pin [get_pins -quiet [get_full_name $slice]/$local]
        if {$pin eq ""} continue
        if {[get_property $pin direction] eq "input"} { lappend ends $pin } else { lappend starts $pin }
    }
}
proc reaches {direction port} {
    if {$direction eq "from"} {
        if {![llength $::ends]} { return "" }
        set paths [find_timing_paths -from $port -to $::ends -path_delay max -group_path_count 1]
        if {[llength $paths]} { return [get_full_name [get_property [lindex $paths 0] endpoint]] }
        return ""
    }
    foreach {option points} [list -from $::sram_cells -through $::starts] {
        if {![llength $points]} continue
        set paths [find_timing_paths $option $points -to $port -path_delay max -group_path_count 1]
        if {[llength $paths]} { return [get_full_name [get_property [lindex $paths 0] startpoint]] }
    }
    return ""
}

set results [open $out w]
set counts {SET 0 REACHED 0 FULL 0}
dict for {arc value} $arcs {
    lassign $arc pin kind
    set set ""
    set reached ""
    switch $kind {
        setup_rising {
            set set [sets max -from [get_ports $pin]]
            set reached [reaches from [get_ports $pin]]
        }
        hold_rising {
            set set [sets min -from [get_ports $pin]]
            set reached [reaches from [get_ports $pin]]
        }
        rising_edge {
            set set [sets max -to [get_ports $pin]][sets min -to [get_ports $pin]]
            set reached [reaches to [get_ports $pin]]
        }
        minimum_period {
            foreach end [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack] {
                set from [get_property $end startpoint]
                set to [get_property $end endpoint]
                if {[get_property $from is_port] || [get_property $to is_port]} continue
                set clock [get_property $end endpoint_clock]
                if {$clock eq "" || [get_name $clock] ne $pin} continue
                set set [sram_at $to SET][sram_at $from SET]
                break
            }
        }
    }
    if {$set ne ""} {
        set verdict SET
        set via $set
    } elseif {$reached ne ""} {
        set verdict REACHED
        set via $reached
    } else {
        set verdict FULL
        set via ""
    }
    dict incr counts $verdict
    puts $results [string trim "$verdict $pin $kind $via"]
}
set line "ARCS $design $corner [dict size $arcs] arcs: [dict get $counts SET] set by an SRAM path,\
    [dict get $counts REACHED] more with an SRAM in the cone"
puts $results $line
puts $line
close $results
