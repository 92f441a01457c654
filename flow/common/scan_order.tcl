# SCAN ORDER BY CLOCK GATE
# A shift path joins two flops with almost no logic, so skew between them is
# a hold miss at FF.  Flops under one clock gate share its tree and flops on
# one leaf share a buffer, so a chain is ordered by gate and then by leaf, and
# only the steps from one gate or leaf to the next see skew.

# The gate whose tree clocks a flop: its CLK net is followed up through the
# tree's buffers to an ICG.  Flops under no gate take the clock net's name.
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

# The flops of each gate form one run, the runs from south to north by their
# mean y.  Each run follows a serpentine of 5 um strips, upward and downward
# by turns, so that one run ends near where the next begins.
proc order_by_gate {flops} {
    set block [ord::get_db_block]
    set strip [expr {round(5.0 * [$block getDefUnits])}]
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_gate_of $flop] $flop
    }
    set centres {}
    dict for {gate members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex [$flop getLocation] 1]
        }
        lappend centres [list [expr {$sum / [llength $members]}] $gate]
    }
    set order {}
    set upward 1
    foreach entry [lsort -integer -index 0 $centres] {
        set keyed {}
        foreach flop [dict get $groups [lindex $entry 1]] {
            lassign [$flop getLocation] x y
            set row [expr {$y / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        }
        set run [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        if {!$upward} { set run [lreverse $run] }
        lappend order {*}$run
        set upward [expr {!$upward}]
    }
    puts "SCAN [llength $flops] flops under [dict size $groups] clock gates and roots"
    return $order
}

# A flop of the chain's last gate run near the chain's scan_out pin goes
# last, so that the way out of the chain stays short: in func mode scan_out
# is an output with half the period as its budget.  The distance to the pin
# counts in full and the new hop from the run's end by half, which left the
# slice's global route without overflow where the pin distance alone did not.
proc end_near_port {chain port} {
    lassign [$port getFirstPinLocation] found port_x port_y
    if {!$found} { error "[$port getName] is not placed" }
    set last_gate [clock_gate_of [lindex $chain end]]
    set best [expr {[llength $chain] - 1}]
    set best_distance ""
    lassign [[lindex $chain end] getLocation] end_x end_y
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $chain $index]
        if {[clock_gate_of $flop] ne $last_gate} break
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y) + 0.5 * (abs($x - $end_x) + abs($y - $end_y))}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set flop [lindex $chain $best]
    return [concat [lreplace $chain $best $best] [list $flop]]
}

# SCAN ORDER BY LEAF
# Once the tree is built, the flops of each chain that share a leaf go one
# after the other, the leaves in the order in which the chain first reached
# them.  A gate's leaves are its own, so its run stays whole.  The chain's
# last flop, the one nearest scan_out, stays last with its leaf.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            # A synchronizer's first stage shifts in its own D.
            if {[[$inst findITerm D] getNet] ne $net} { lappend found $iterm }
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend ::chain_repeaters $inst
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc order_chains_by_leaf {} {
    set block [ord::get_db_block]
    set ::chain_repeaters {}
    foreach port [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
        set net [$port getNet]
        set flops {}
        while {[llength [set loads [chain_loads $net]]] == 1} {
            set flop [[lindex $loads 0] getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $loads] > 1} { error "chain $chain forks after [llength $flops] flops" }
        # The top's chains 0 to 31 run inside the slices.
        if {![llength $flops]} continue

        set first_seen [dict create]
        set members [dict create]
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $first_seen $leaf]} { dict set first_seen $leaf [dict size $first_seen] }
            dict lappend members $leaf $flop
        }
        set last [lindex $flops end]
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set order {}
        foreach leaf [dict keys $first_seen] {
            if {$leaf ne $last_leaf} { lappend order {*}[dict get $members $leaf] }
        }
        lappend order {*}[lsearch -all -inline -not -exact [dict get $members $last_leaf] $last] $last

        # The chain keeps its head and tail nets, with the port buffers and
        # the repeaters on them, and only the flops between are put in the
        # new order.  The tail is the first pin on the way from the last flop
        # to scan_out behind which only the chain's own repeaters stand; a
        # repeater that also drives logic stays where it is.
        set previous [[[lindex $flops 0] findITerm SI] getNet]
        set tail [[[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst] findITerm A]
        while {[set driver [[$tail getNet] getFirstOutput]] ne "NULL"
               && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]
               && [llength [[$tail getNet] getITerms]] == 2 && ![llength [[$tail getNet] getBTerms]]} {
            set tail [[$driver getInst] findITerm A]
        }
        set source $driver
        while {$source ne "NULL" && [regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
            set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$source eq "NULL" || [$source getInst] ne [lindex $flops end]} {
            error "scan_out\[$chain\] is not reached from the chain's last flop"
        }
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set tail_buffer [$tail getInst]
        set kept [$tail_buffer isDoNotTouch]
        $tail_buffer setDoNotTouch 0
        $tail disconnect
        $tail connect $previous
        $tail_buffer setDoNotTouch $kept

        set gates 0
        set gate ""
        foreach flop $order {
            if {[set next [clock_gate_of $flop]] ne $gate} { incr gates }
            set gate $next
        }
        puts "SCAN chain $chain: [llength $order] flops, $gates runs of a gate, [dict size $members] leaves"
    }

    # Repeaters of the old order that now drive nothing go; the repairs
    # buffer the new hops.
    set removed 0
    set left [lsort -unique $::chain_repeaters]
    while {1} {
        set kept {}
        foreach inst $left {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            } else {
                lappend kept $inst
            }
        }
        if {[llength $kept] == [llength $left]} break
        set left $kept
    }
    puts "SCAN $removed repeaters of the old order removed"
}
