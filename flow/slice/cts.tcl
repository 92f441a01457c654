source [file dirname [info script]]/../common/open_corners.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MACRO CLOCK PINS
# The payload banks and register files ask 50 ps of hold at their inputs.
# Their clock pins leave the net while the tree is built, and come back on a
# branch of their own that arrives about 50 ps ahead of the registers, so
# the tree rather than hold buffers meets that hold.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "CTS [llength $macro_pins] macro clock pins held apart"

# TREE
# Clock wires are estimated on M5, where the tree's trunks run; the
# platform's default clock wire is three times as resistive.  The skew bound
# keeps the builder from spending skew on data paths.  No useful skew.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40 -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency at SS of a pin's rising clock, midway between its early and late
# arrival.
proc latency {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set sum [expr {$sum + [latency $pin]}]
    incr count
}
set register_latency [expr {$sum / $count}]
set macro_latency [expr {$register_latency - 50.0}]
puts [format "CTS register latency %.1f ps over %d registers, macro branch aims at %.1f ps" \
          $register_latency $count $macro_latency]

# MACRO BRANCH
# Two BUFx16f fed by the root of the tree, one for the payload banks and one
# for the register files, each drive a BUFx16f beside every macro's clock
# pins (a register file's two clock pins take 50 fF), which lie at its
# channel's mouth.  Each macro's branch then gets BUFx4 stages ahead of its
# own buffer until its latency is within 10 ps of the aim.
set master_of [dict create]
foreach name {BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    dict set master_of $name [[ord::get_db] findMaster $name]
}
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each trunk stands at the middle of its macros' clock pins.
set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
set trunk_nets [dict create]
foreach kind {fakeram_256x128 fakeregfile} {
    set x 0
    set y 0
    set count 0
    foreach iterm $macro_pins {
        if {![string match $kind* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        incr count
    }
    set trunk [add_buffer clkbuf_macro_trunk_$kind [dict get $master_of BUFx16f_ASAP7_75t_L] \
        [expr {$x / $count}] [expr {$y / $count}] $root_net]
    dict set trunk_nets $kind [[$trunk findITerm Y] getNet]
}

set branches {}
set branch 0
foreach inst [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]] {
    set pins {}
    set x 0
    set y 0
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        incr x [expr {$px / [llength $pins]}]
        incr y [expr {$py / [llength $pins]}]
    }
    set kind [expr {[string match fakeregfile* [[$inst getMaster] getName]] ? "fakeregfile" : "fakeram_256x128"}]
    set leaf [add_buffer clkbuf_macro_$branch [dict get $master_of BUFx16f_ASAP7_75t_L] $x $y \
        [dict get $trunk_nets $kind]]
    foreach iterm $pins {
        $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend branches [list $inst [lindex $pins 0] $leaf]
    incr branch
}
detailed_placement
estimate_parasitics -placement

foreach entry $branches {
    lassign $entry inst pin leaf
    set pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    set stage 0
    while {[set arrival [latency $pin]] < $macro_latency - 10.0 && $stage < 8} {
        lassign [$leaf getLocation] x y
        set input [[$leaf findITerm A] getNet]
        [$leaf findITerm A] disconnect
        set delay [add_buffer [$leaf getName]_delay_$stage [dict get $master_of BUFx4_ASAP7_75t_L] $x $y $input]
        [$leaf findITerm A] connect [[$delay findITerm Y] getNet]
        estimate_parasitics -placement
        incr stage
    }
    puts [format "CTS macro %s: %.1f ps, %d delay stages" [$inst getName] $arrival $stage]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -corner SS
report_clock_skew -corner FF

# SCAN ORDER ALONG THE TREE
# Within each chain the flops of one leaf now go one after the other, inside
# their gate's run.
source [file dirname [info script]]/../common/scan_order.tcl
order_chains_by_leaf
estimate_parasitics -placement

# PORT BUDGETS FROM THE TREE
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT SS AND FF
# A few ps of hold in hand, for what routing and the top's flat timing take.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 30

# LEGAL PLACES
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_tns
report_tns -min

source [file dirname [info script]]/../common/save.tcl
