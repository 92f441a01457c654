source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../common/scan_order.tcl

# SCAN CHAINS
# Chains 0 to 31 are the slices' own and are wired in the RTL.  The top's flops
# form chains 32 to 38 on clk and chain 39 on hclk, so no chain mixes clocks.
# Each domain's flops are ordered by clock gate and cut into as many chains as
# it has, with equal counts.  SDFH has only QN, so every chain inverts at each
# flop.
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk] getNet]
set fabric_clock [[$block findBTerm hclk] getNet]

# The domain of a flop: its clock net, or the clock of the gate that drives it.
proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [clock_root [[[$driver getInst] findITerm CLK] getNet]]
    }
    return $net
}

# A synchronizer's first stage may feed nothing but its second stage, so it
# stays out of the chains and shifts in its own D.
set domains [dict create $core_clock {} $fabric_clock {}]
set kept_out 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {_sync\.first_stage} [$inst getName]]} {
        [$inst findITerm SI] connect [[$inst findITerm D] getNet]
        incr kept_out
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked by [$root getName], neither clk nor hclk"
    }
    dict lappend domains $root $inst
}
puts "SCAN $kept_out synchronizer first stages kept out of the chains"

proc stitch {flops first_chain chains} {
    set block [ord::get_db_block]
    set flops [order_by_gate $flops]
    set count [llength $flops]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        set order [lrange $flops [expr {$count * $index / $chains}] [expr {$count * ($index + 1) / $chains - 1}]]
        set order [end_near_port $order [$block findBTerm "scan_out\[$chain\]"]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is not driven by a port buffer"
        }
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
        puts "SCAN chain $chain: [llength $order] flops"
    }
}
stitch [dict get $domains $core_clock] 32 7
stitch [dict get $domains $fabric_clock] 39 1

# Ties that now drive nothing go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

source [file dirname [info script]]/../common/save.tcl
