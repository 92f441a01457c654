source [file dirname [info script]]/open.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which the repairs keep,
# so the outside load and drive meet one known cell.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports leaves out the inputs under case analysis, so scan_en and
# test_mode get theirs here, at their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {scan_en test_mode} {
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -location [list $x $y] -buffer_name ${name}_port
}

# SIDE PORT BUFFERS
# A pin on the west or east edge lies over a slice, where no row is, so its
# buffer would land in the arm's first column, beside the slice's own pins;
# 1,100 of them there crowded the router (runs/top-15).  Each of these
# buffers goes to its loads instead, or for an output to its driver, and the
# legalizer finds it a site.
set die [$block getDieArea]
proc pins_beside {iterm} {
    set found {}
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} { lappend found [[$other getInst] getLocation] }
    }
    return $found
}
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box xMin] > [$die xMin] && [$pin_box xMax] < [$die xMax]} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set inner [expr {[$bterm getIoType] eq "OUTPUT" ? [$buffer findITerm A] : [$buffer findITerm Y]}]
    set places [pins_beside $inner]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    $buffer setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    incr moved
}
puts "PORTS $moved side port buffers moved to their logic"

# ELECTRICAL REPAIR
# scan_en and test_mode are constant in the functional constraints, so the
# repair would leave their nets alone; it runs without that case analysis to
# give both a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Wires over 150 um get repeaters: the scan, test and reset nets that run the
# length of the arm.  The buses that cross a slice on M6 (about 120 um, with
# no rows under them) stay whole.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150

# PORT NETS
# Each port's net keeps just the port and its buffer, and the buffer stays
# beside the port, so that the later repairs place their buffers behind it:
# hold repair had put its own on 15 host_data nets ahead of it, and those
# ports then drove logic directly (runs/top-13).  Left free, setup repair
# moved the scan inputs' buffers 177 um from their pins.  scan_en and
# test_mode drive their trees through the buffers added above.
set stronger 0
set faster 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        error "port [$bterm getName] has no buffer of its own"
    }
    # An output's buffer may by now be a repeater of the electrical repair,
    # and a BUFx2 there drove mac_data[454] across a slice at a 336 ps slew
    # (runs/top-17).  Every output is driven by a BUFx4 at least.
    set buffer [[lindex $iterms 0] getInst]
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^BUFx[23]_} [[$buffer getMaster] getName]]} {
        $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        incr stronger
    }
    # A grade may give every input its own cell (FLOW_INPUT_PORT_BUFFER).
    # An input's buffer stands in the arm, at the end of about 130 um of wire
    # from a side pin, and its threshold sets how long the slow edge there
    # takes to pass.
    if {[$bterm getIoType] eq "INPUT" && [info exists ::env(FLOW_INPUT_PORT_BUFFER)]} {
        $buffer swapMaster [[ord::get_db] findMaster $::env(FLOW_INPUT_PORT_BUFFER)]
        incr faster
    }
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
}
puts "PORTS $stronger output buffers made BUFx4, $faster input buffers made [expr {$faster ? $::env(FLOW_INPUT_PORT_BUFFER) : "none"}]"

# SETUP REPAIR
# In functional mode again.  The long nets across the slices (mac_ready, the
# north slices' scan outputs to the south end) need sized repeaters, which
# the electrical repair alone leaves weak.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# LEGAL PLACES
detailed_placement
check_placement -verbose

source [file dirname [info script]]/../common/save.tcl
