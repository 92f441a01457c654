source [file dirname [info script]]/../common/open.tcl

# PIN ORDER
# Every pin lies on the east edge, which faces the top's arm.  From the south
# end (the inner corner of every copy) come reset and test, then the pins
# follow the logic opposite: the egress and ingress data, their handshakes and
# headers, acknowledgments, completions and the register bus.  clk stands
# alone at the middle of the edge, where the clock tree's leg arrives.
# Scan pins at the inner corner keep every copy's chains within 175 um of the
# test pins at the south end of the arm; at the outer corner the north
# copies' scan inputs missed the functional mode's port budget by 14 ps.
proc bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set order {}
foreach pattern {rst_n scan_en test_mode scan_in* scan_out*} {
    lappend order {*}[bits $pattern]
}
foreach bit [bits {eg_data\[*}] {
    lappend order $bit
    if {[regexp {\[(\d+)\]} $bit -> index] && $index < 256} {
        lappend order "in_data\[$index\]"
    }
}
foreach pattern {
    eg_valid eg_ready eg_first eg_last eg_dest* eg_seq* eg_retx eg_pidx*
    in_valid in_ready in_first in_last in_op* in_dest* in_ctx*
    ak_valid ak_dest* ak_cum* ak_sack*
    done_valid done_ctx*
    rb_valid rb_write rb_addr* rb_wdata* rb_rvalid rb_rdata*
} {
    lappend order {*}[bits $pattern]
}
set all [lsearch -all -inline -not [bits *] clk]
if {[llength [lsort -unique $order]] != [llength $all]} {
    error "pin order names [llength [lsort -unique $order]] of [llength $all] signal ports"
}

# PLACES
# Each 0.192 um of edge, from one reserved M6 track to the next, holds one pin
# on M4 (on the M4 track 0.104 past the reserved track) and one on M6 (on the
# first free track, 0.064 past it), so no pin sits on a reserved track.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge [expr {double([$die xMax]) / $dbu}]
set window 0.192
set middle_window [expr {int((double([$die yMax]) / $dbu / 2 - 0.016) / $window)}]
set first_window [expr {int(ceil((double([$core yMin]) / $dbu - 0.016) / $window))}]
set slot 0
foreach name $order {
    set index [expr {$first_window + $slot / 2}]
    if {$index == $middle_window} {
        incr slot 2
        set index [expr {$first_window + $slot / 2}]
    }
    set base [expr {0.016 + $window * $index}]
    if {$slot % 2 == 0} {
        place_pin -pin_name $name -layer M4 -location [list $edge [expr {$base + 0.104}]] -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M6 -location [list $edge [expr {$base + 0.064}]] -force_to_die_boundary
    }
    incr slot
}
place_pin -pin_name clk -layer M6 -location [list $edge [expr {0.016 + $window * $middle_window + 0.064}]] -force_to_die_boundary
puts "PINS [llength $order] signal pins up to y = [format %.2f [expr {0.016 + $window * ($first_window + $slot / 2)}]] um, clk at the middle"

source [file dirname [info script]]/../common/save.tcl
