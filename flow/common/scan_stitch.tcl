source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_order.tcl

# SCAN CHAINS
# The scan flops are ordered by clock gate, and the order is cut into as many
# chains as there are scan_in bits, with equal counts.  Each chain runs
# scan_in[i], SI to QN through its flops, and then the port buffer of
# scan_out[i], which synthesis left on a tie.  SDFH has only QN, so every
# chain inverts at each flop.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [order_by_gate $flops]

set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [end_near_port [lrange $flops $first $last] [$block findBTerm "scan_out\[$chain\]"]] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set tie [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $previous
    puts "SCAN chain $chain: [expr {$last - $first + 1}] flops"
}

# Ties that now drive nothing go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

source [file dirname [info script]]/save.tcl
