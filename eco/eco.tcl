set ::clock_tree_built 1
source flow/top/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)
file mkdir $reports
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# EDITS FROM THE PATCHED NETLIST
# eco/cones.py lists each changed register's fan-in cone as the patched
# netlist has it.  Gates get new names, since the patched netlist's gate
# names mean other gates in the released one; registers keep theirs.
set registers {}
set gates {}
set cuts {}
set leaves [dict create]
proc eco_register {name master pins} { lappend ::registers [list $name $master $pins] }
proc eco_gate {name master pins} {
    if {[lsearch -exact -index 0 $::gates $name] < 0} { lappend ::gates [list $name $master $pins] }
}
proc eco_cut {name pin net} { lappend ::cuts [list $name $pin $net] }
proc eco_leaf {net name pin} { dict set ::leaves $net [list $name $pin] }
# The output of a new register is a new net, made with the register.
proc eco_leaf_new {net name pin} {}
proc eco_leaf_port {net port} { dict set ::leaves $net [list "" $port] }
source $::env(ECO_EDITS)

set unchanged [dict create]
foreach inst [$block getInsts] {
    dict set unchanged [$inst getName] [$inst getPlacementStatus]
}

# NETS
# A leaf of a cone is the released net of a register's output, a kept
# instance's output or a port.  Every other net of the cones is new, the
# outputs of new registers too.
set nets [dict create]
proc eco_net {name} {
    global nets leaves block
    if {[dict exists $nets $name]} { return [dict get $nets $name] }
    if {[dict exists $leaves $name] && [lindex [dict get $leaves $name] 0] eq ""} {
        set net [$block findNet [lindex [dict get $leaves $name] 1]]
    } elseif {[dict exists $leaves $name] && [$block findInst [lindex [dict get $leaves $name] 0]] ne "NULL"} {
        lassign [dict get $leaves $name] inst pin
        set net [[[$block findInst $inst] findITerm $pin] getNet]
    } else {
        set net [odb::dbNet_create $block "eco_net[string trim $name _]"]
    }
    if {$net eq "NULL"} { error "ECO: no net for $name" }
    dict set nets $name $net
    return $net
}

# Some released nets, scan_en among them, are marked dont_touch against the
# repairs.  They take the new pins all the same.
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# NEW REGISTERS
# A plain flop of the patched netlist becomes its scan twin, with SE and SI
# joined below.  Its clock is the leaf net of a register that its cone reads,
# so it joins the tree where its neighbours are.
set touched {}
set lost {}
set added {}
foreach entry $registers {
    lassign $entry name master pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { error "ECO: register $name is a $master" }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    lappend added $flop
    set clock_net ""
    dict for {net leaf} $leaves {
        set inst [$block findInst [lindex $leaf 0]]
        if {$inst ne "NULL" && $inst ne $flop && [$inst findITerm CLK] ne "NULL"} {
            set clock_net [[$inst findITerm CLK] getNet]
            break
        }
    }
    if {$clock_net eq ""} { error "ECO: no clock leaf for $name" }
    attach [$flop findITerm CLK] $clock_net
    lappend touched $clock_net
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        attach [$flop findITerm $pin] [eco_net $net]
        lappend touched [eco_net $net]
    }
}

# GATES
foreach entry $gates {
    lassign $entry name master pins
    set gate [odb::dbInst_create $block [$db findMaster $master] "eco[string trim $name _]"]
    lappend added $gate
    foreach {pin net} $pins {
        attach [$gate findITerm $pin] [eco_net $net]
        lappend touched [eco_net $net]
    }
}

# CHANGED REGISTERS AND THE DEAD GATES
# The register's pin moves to the new cone.  A gate whose outputs then
# drive nothing goes, and so on back through its inputs.
set removed {}
proc sweep {net} {
    global block removed touched
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # Registers, clock gates, blocks and the RTL's own kit cells stay.
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} return
    if {![regexp {^(_|hold|rebuffer|split|input|output)} [$inst getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { sweep $input }
}
foreach entry $cuts {
    lassign $entry name pin net
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    attach $iterm [eco_net $net]
    lappend touched $old [eco_net $net]
    lappend lost $old
    # A flop kept off the chains has SI tied to D, and keeps it so.
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq $old} {
        $scan_in disconnect
        attach $scan_in [eco_net $net]
    }
    sweep $old
}
puts "ECO added [llength $added] cells, removed [llength $removed]"
foreach line $removed { puts "ECO removed $line" }

# PLACEMENT
# The new cells are placed as a star around the released cells that they
# are wired to: each goes, again and again, to the middle of its neighbours,
# with the clock, scan_en and nets of more than 24 pins left out.  Then each
# goes to the nearest free sites, and every released cell is locked.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbours {inst} {
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE} || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend peers [$other getInst] }
        }
    }
    return $peers
}
set position [dict create]
proc middle {inst} {
    global position added
    set xs {}
    set ys {}
    foreach peer [neighbours $inst] {
        if {[lsearch -exact $added $peer] >= 0} {
            if {![dict exists $position $peer]} continue
            lassign [dict get $position $peer] x y
        } else {
            lassign [centre_of $peer] x y
        }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return "" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# A leaf net that a tree of buffers copies is read from the copy nearest
# the cell, so that a cone does not reach back to the root of the reset tree.
proc copies {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend found {*}[copies $output] }
    }
    return $found
}
proc nearest_copies {} {
    global added leaves position block
    foreach inst $added {
        if {![dict exists $position $inst]} continue
        lassign [dict get $position $inst] cx cy
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set best $net
            set best_distance 1e18
            foreach copy [copies [lindex [root_of $net] 0]] {
                set driver [$copy getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [centre_of [$driver getInst]] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                attach $iterm $best
                lappend ::touched $net $best
                lappend ::lost $net
            }
        }
    }
}
# The root of a net's buffer tree, through buffers only.
proc root_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $net] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [lsearch -exact $::added $inst] >= 0} { return [list $net] }
    return [root_of [[$inst findITerm A] getNet]]
}

for {set round 1} {$round <= 30} {incr round} {
    foreach inst $added {
        set place [middle $inst]
        if {$place ne ""} { dict set position $inst $place }
    }
    if {$round == 10 || $round == 20} { nearest_copies }
}
foreach inst $added {
    if {![dict exists $position $inst]} { error "ECO: [$inst getName] has no place" }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Fillers fill every row, so each new cell takes the run of abutting fillers
# nearest its start that is wide enough, in the nearest rows, and the rest of
# the run is filled again below.
set fillers [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row list} $fillers {
    dict set fillers $row [lsort -integer -index 0 $list]
}
set cleared 0
foreach inst $added {
    lassign [centre_of $inst] cx cy
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e12
    dict for {row list} $fillers {
        if {abs($row - $cy) > 40000} continue
        set count [llength $list]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $list $first 0]
            set end [lindex $list $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $list [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $list $last 1]
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start + $width / 2 - $cx) + abs($row - $cy)}]
            if {$cost < $best_cost} {
                set best [list $row $first $last $start]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "ECO: no room for [$inst getName]" }
    lassign $best row first last start
    set list [dict get $fillers $row]
    set orient [[lindex $list $first 2] getOrient]
    for {set index $first} {$index <= $last} {incr index} {
        odb::dbInst_destroy [lindex $list $index 2]
        incr cleared
    }
    dict set fillers $row [lreplace $list $first $last]
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
}
puts "ECO took out $cleared fillers"

foreach inst [$block getInsts] {
    if {[dict exists $unchanged [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $unchanged [$inst getName]]} { $inst setPlacementStatus [dict get $unchanged [$inst getName]] }
}
foreach inst $added {
    puts "ECO placed [$inst getName] [[$inst getMaster] getName] at [centre_of $inst]"
}

# SCAN
# Each new flop goes into the chain just ahead of the nearest scan flop on
# its clock net: it takes over that flop's SI net and drives its SI, and its
# SE shares that flop's branch of the scan_en tree.
foreach entry $registers {
    set flop [$block findInst [lindex $entry 0]]
    set clock_net [[$flop findITerm CLK] getNet]
    lassign [centre_of $flop] fx fy
    set best ""
    set best_distance 1e12
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $flop || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {[[$other findITerm SI] getNet] eq "NULL"} continue
        lassign [centre_of $other] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no chain to join for [$flop getName]" }
    set next_si [$best findITerm SI]
    set chain_net [$next_si getNet]
    $next_si disconnect
    attach [$flop findITerm SI] $chain_net
    attach $next_si [[$flop findITerm QN] getNet]
    set scan_enable [[$best findITerm SE] getNet]
    attach [$flop findITerm SE] $scan_enable
    lappend touched $scan_enable
    lappend touched $chain_net [[$flop findITerm QN] getNet]
    lappend lost $chain_net
    puts "ECO chain: [$flop getName] ahead of [$best getName]"
}

# FILL
filler_placement -prefix FILLER_ECO_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ROUTING
# A net that lost a pin loses its wire, which still reaches that pin.  A net
# that only gained pins keeps its wire, and the routers join the new pins to
# it, so that the released wires of large nets such as scan_en stay.
set touched [lsort -unique $touched]
foreach net [lsort -unique $lost] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "ECO rerouted [llength $touched] nets: [lmap net $touched {$net getName}]"

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
check_antennas -report_file $reports/eco_antenna.rpt

source flow/common/save.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT).v
