source [file dirname [info script]]/../common/libs.tcl
read_db $::env(FLOW_IN)

# ABSTRACT
# The slice as a block for the top: its pins, its M6 supply straps as supply
# pins, and obstructions over M1 to M5 and the cuts below M6.  On M6 only the
# two slice tracks between reserved ones are obstructed, so every third M6
# track (y = 0.016 + 0.192 k) stays open over the whole slice for the top.
#
# Each slice track between reserved ones is its own strip, 0.024 um high,
# flush with the far side of the track.  One strip over both tracks is wide
# metal, which M6's spacing table keeps 0.072 um from any wire, and the
# router keeps 0.040 um (the M6 tip-to-tip value) from narrow obstructions,
# so either form closes the reserved tracks.  The strips keep 0.040 um to
# every wire on a reserved track, while the slice's own wires there keep
# 0.032 um, the M6 spacing of the checking deck.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

set pin_edge [$die xMax]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set pin_edge [expr {min($pin_edge, [$box xMin])}]
        }
    }
}

set lef [open $::env(FLOW_OUT).lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# PINS
set supply_tracks {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} {
        set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    if {$use in {POWER GROUND}} {
        puts $lef "    SHAPE ABUTMENT ;"
    }
    puts $lef "    PORT"
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            if {$use in {POWER GROUND}} {
                lappend supply_tracks [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

# OBSTRUCTIONS
puts $lef "  OBS"
# The slice's rails and cells reach its edge, so M1 to M3 are closed to the
# edge: left open, the strip along the pin edge drew the top's M2 and M3
# wires into the slice's metal.  M5 and the cuts on either side of it are
# closed to the edge as well, so the top reaches every pin along its own
# layer from outside; its M5 wires and vias in that strip broke M5 and V4
# spacing against the slice's own.
foreach layer {M1 V1 M2 V2 M3 V3 V4 M5 V5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [um [$die xMax]] [um [$die yMax]] ;"
}
set open_edge [expr {$pin_edge - round(0.048 * $dbu)}]

# Where each signal pin begins, by layer and track.
set pin_start [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set key [[$box getTechLayer] getName],[expr {([$box yMin] + [$box yMax]) / 2}]
            dict set pin_start $key [$box xMin]
        }
    }
}
# A strip on a pin's own track stops one end-of-line keep-out (0.048 um on
# M4 and M6) short of the pin: the top's wire ends on the pin's inner end,
# and the corners of a strip inside that keep-out break the rule.
set keep_out [expr {round(0.048 * $dbu)}]
proc strip_end {layer centre far} {
    if {[dict exists $::pin_start $layer,$centre]} {
        return [expr {[dict get $::pin_start $layer,$centre] - $::keep_out}]
    }
    return $far
}

# Between the obstruction and the edge, every M4 track is closed up to its
# pin, or to the edge where it has none, so the top meets the slice's metal
# nowhere but on the pins.  The tracks beside a pin stay open over the same
# keep-out, which reaches sideways as well.
puts $lef "    LAYER M4 ;"
puts $lef "      RECT 0.000 0.000 [um $open_edge] [um [$die yMax]] ;"
set m4_pitch [expr {round(0.048 * $dbu)}]
set half [expr {round(0.012 * $dbu)}]
for {set centre [expr {round(0.024 * $dbu)}]} {$centre + $half <= [$die yMax]} {incr centre $m4_pitch} {
    set end [strip_end M4 $centre [$die xMax]]
    foreach side [list -$m4_pitch $m4_pitch] {
        set neighbour [expr {$centre + $side}]
        if {[dict exists $pin_start M4,$neighbour]} {
            set end [expr {min($end, [dict get $pin_start M4,$neighbour] - $m4_pitch)}]
        }
    }
    if {$end > $open_edge} {
        puts $lef "      RECT [um $open_edge] [um [expr {$centre - $half}]] [um $end] [um [expr {$centre + $half}]] ;"
    }
}

# On M6 each slice track between reserved ones is closed up to its pin or
# to the edge; over the supply straps only the stretch beyond their end is.
puts $lef "    LAYER M6 ;"
set pitch [expr {round(0.192 * $dbu)}]
set strips [list [expr {round(0.056 * $dbu)}] [expr {round(0.080 * $dbu)}] \
    [expr {round(0.112 * $dbu)}] [expr {round(0.136 * $dbu)}]]
set above [expr {round(0.144 * $dbu)}]
set supply_end [expr {[[$block getCoreArea] xMax] + round(0.048 * $dbu)}]
for {set track [expr {round(0.016 * $dbu)}]} {$track + $above <= [$die yMax]} {incr track $pitch} {
    set strapped 0
    foreach supply $supply_tracks {
        if {$supply > $track && $supply < $track + $pitch} {
            set strapped 1
        }
    }
    set start [expr {$strapped ? $supply_end : 0}]
    foreach {low high} $strips centre [list [expr {$track + round(0.064 * $dbu)}] [expr {$track + round(0.128 * $dbu)}]] {
        set end [strip_end M6 $centre [$die xMax]]
        if {$end > $start} {
            puts $lef "      RECT [um $start] [um [expr {$track + $low}]] [um $end] [um [expr {$track + $high}]] ;"
        }
    }
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
