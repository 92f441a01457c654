source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }
proc box_of {name} {
    set box [[$::block findInst $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
lassign [box_of u_slice_0] - channel_y1 arm_x0 -
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
lassign [box_of u_slice_3] arm_x1 - - channel_y0

# Bits of the named ports in bus order, lowest first.
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach term [$::block getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] || [regexp "^[string map {* .*} $pattern]\\\[(\\d+)\\\]$" $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend found [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        lappend bits {*}[lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    }
    return $bits
}

# M6 tracks that cross a slice without touching its M6 shapes, obstructions
# and supply pins alike.
proc free_m6_tracks {inst} {
    set m6 [$::tech findLayer M6]
    set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
    set blocked {}
    set transform [$inst getTransform]
    set shapes [[$inst getMaster] getObstructions]
    foreach term [[$inst getMaster] getMTerms] {
        foreach pin [$term getMPins] { lappend shapes {*}[$pin getGeometry] }
    }
    foreach shape $shapes {
        if {[$shape getTechLayer] ne $m6} continue
        set rect [$shape getBox]
        $transform apply $rect
        lappend blocked [list [expr {[$rect yMin] - $keep}] [expr {[$rect yMax] + $keep}]]
    }
    set blocked [lsort -integer -index 0 $blocked]
    set box [$inst getBBox]
    set free {}
    set next 0
    foreach y [[$::block findTrackGrid $m6] getGridY] {
        if {$y <= [$box yMin] || $y >= [$box yMax]} continue
        while {$next < [llength $blocked] && [lindex $blocked $next 1] <= $y} { incr next }
        if {$next < [llength $blocked] && [lindex $blocked $next 0] < $y} continue
        lappend free $y
    }
    return $free
}

# Pins on a side edge go on M6: every free track over the slices and every
# second track of the channel, nearest the channel first, then in bus order
# from south to north.
proc place_side_pins {ports side north_slice south_slice} {
    set m6 [$::tech findLayer M6]
    set tracks [concat [free_m6_tracks [$::block findInst $north_slice]] [free_m6_tracks [$::block findInst $south_slice]]]
    set channel_tracks {}
    foreach y [[$::block findTrackGrid $m6] getGridY] {
        if {$y > round($::channel_y0 * $::dbu) && $y < round($::channel_y1 * $::dbu)} { lappend channel_tracks $y }
    }
    foreach {y -} $channel_tracks { lappend tracks $y }
    set centre [expr {($::channel_y0 + $::channel_y1) / 2 * $::dbu}]
    set nearest [lsort -real -command {apply {{a b} {
        upvar centre centre
        expr {abs($a - $centre) < abs($b - $centre) ? -1 : abs($a - $centre) > abs($b - $centre) ? 1 : 0}
    }}} $tracks]
    if {[llength $nearest] < [llength $ports]} { error "[llength $ports] $side pins, [llength $nearest] free M6 tracks" }
    set chosen [lsort -integer [lrange $nearest 0 [expr {[llength $ports] - 1}]]]
    set length 0.4
    set x [expr {$side eq "west" ? $length / 2 : [um [$::die xMax]] - $length / 2}]
    foreach port $ports y $chosen {
        place_pin -pin_name $port -layer M6 -location [list $x [um $y]] -pin_size [list $length [um [$m6 getWidth]]]
    }
    puts [format "%s edge: %d pins from y %.3f to %.3f um" $side [llength $ports] [um [lindex $chosen 0]] [um [lindex $chosen end]]]
}

# Pins on the north or south end of the arm go on every second M5 track east of
# the peer-table bank.
proc place_end_pins {ports side x0 x1} {
    set m5 [$::tech findLayer M5]
    set tracks {}
    foreach x [[$::block findTrackGrid $m5] getGridX] {
        if {$x > round($x0 * $::dbu) && $x < round($x1 * $::dbu)} { lappend tracks $x }
    }
    set tracks [lmap {x -} $tracks { set x }]
    set first [expr {([llength $tracks] - [llength $ports]) / 2}]
    if {$first < 0} { error "[llength $ports] $side pins, [llength $tracks] M5 tracks" }
    set length 0.4
    set y [expr {$side eq "south" ? $length / 2 : [um [$::die yMax]] - $length / 2}]
    foreach port $ports x [lrange $tracks $first end] {
        if {$port eq ""} break
        place_pin -pin_name $port -layer M5 -location [list [um $x] $y] -pin_size [list [um [$m5 getWidth]] $length]
    }
    puts [format "%s end: %d pins" $side [llength $ports]]
}

# HOST, WEST
# Data's low half lies south of the channel and its high half north, with the
# descriptor, handshakes and completions in the channel between them.
set host_data [port_bits {host_data}]
set host [concat [lrange $host_data 0 255] \
    [port_bits {host_valid host_ready host_first host_last host_op host_dest host_ctx host_done_valid host_done_kind host_done_ctx}] \
    [lrange $host_data 256 511]]
place_side_pins $host west u_slice_0 u_slice_2

# EGRESS AND ACKNOWLEDGMENTS, EAST
set mac_data [port_bits {mac_data}]
set east [concat [lrange $mac_data 0 255] \
    [port_bits {mac_valid mac_ready mac_first mac_last mac_dest mac_seq mac_retx mac_path mac_hdr mac_gen}] \
    [port_bits {ack_valid ack_ready ack_data}] \
    [lrange $mac_data 256 511]]
place_side_pins $east east u_slice_1 u_slice_3

# AHB-LITE AND FABRIC CLOCK, NORTH END OF THE ARM
lassign [box_of [lindex $banks 0]] - - bank_x1 -
set north [port_bits {hclk ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}]
place_end_pins $north north [expr {$bank_x1 + 1.08}] $arm_x1

# TEST AND RESETS, SOUTH END OF THE ARM
lassign [box_of [lindex $banks 1]] - - bank_x1 -
set south [port_bits {rst_n hresetn test_mode scan_en scan_in scan_out}]
place_end_pins $south south [expr {$bank_x1 + 1.08}] $arm_x1

# CORE CLOCK
# clk enters from above as an area pin on the M7 track nearest the die centre,
# where the trunk of the clock tree starts.
set m7 [$tech findLayer M7]
set centre_x [expr {($arm_x0 + $arm_x1) / 2}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2}]
set track_x [lindex [lsort -real -command {apply {{a b} {
    upvar centre_x centre_x
    expr {abs($a / $::dbu - $centre_x) < abs($b / $::dbu - $centre_x) ? -1 : 1}
}}} [[$block findTrackGrid $m7] getGridX]] 0]
place_pin -pin_name clk -layer M7 -location [list [um $track_x] $centre_y] -pin_size [list [um [$m7 getWidth]] 1.0]

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }
source [file dirname [info script]]/../common/save.tcl
