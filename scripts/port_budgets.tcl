# PORT GROUPS
# name, direction as seen from the level, ports
set slice_groups {
    ingress_link   in  {in_valid in_first in_last in_op* in_dest* in_ctx* in_data*}
    ingress_ready  out {in_ready}
    egress_link    out {eg_valid eg_first eg_last eg_data* eg_dest* eg_seq* eg_retx eg_pidx*}
    egress_ready   in  {eg_ready}
    ack_link       in  {ak_*}
    completions    out {done_*}
    register_bus   in  {rb_valid rb_write rb_addr* rb_wdata*}
    register_read  out {rb_rvalid rb_rdata*}
    core_reset     in  {rst_n}
}
set block_groups {
    host_ingress     in  {host_valid host_data* host_first host_last host_op* host_dest* host_ctx*}
    host_ready       out {host_ready host_done_*}
    acknowledgments  in  {ack_valid ack_data*}
    ack_ready        out {ack_ready}
    mac_ready        in  {mac_ready}
    egress           out {mac_*}
    ahb_inputs       in  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    ahb_outputs      out {ahb_hreadyout ahb_hrdata* ahb_hresp}
}

# Worst setup and hold slack of one group, from or to the ports of the level
# timed alone, or through the pins of every slice copy in flat timing.
proc group_slack {kind direction pins {through 0}} {
    if {$through} {
        set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack -through $pins]
    } elseif {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack -from $pins]
    } else {
        set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack -to $pins]
    }
    if {![llength $paths]} { error "no $kind path for [llength $pins] pins" }
    get_property [lindex $paths 0] slack
}

proc report_port_budgets {groups prefix results {instances {}}} {
    foreach {name direction patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            if {[llength $instances]} {
                foreach instance $instances {
                    set found [get_pins -quiet $instance/$pattern]
                    if {![llength $found]} { error "no pin $instance/$pattern" }
                    lappend pins {*}$found
                }
            } else {
                set found [get_ports -quiet $pattern]
                if {![llength $found]} { error "no port $pattern" }
                lappend pins {*}$found
            }
        }
        set setup [group_slack max $direction $pins [llength $instances]]
        set hold [group_slack min $direction $pins [llength $instances]]
        set line [format "BUDGET %-6s %-16s %-3s %5d pins  setup %7.1f  hold %7.1f" $prefix $name $direction \
            [llength $pins] $setup $hold]
        puts $line
        puts $results $line
    }
}
