set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "CHECK PASS $name: $detail"
    } else {
        puts "CHECK FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# UTILIZATION AT THE FLOORPLAN
# Cells, taps and macros over the core, before placement adds any buffer.
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
if {$::env(CHECK_STAGE) eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area [$inst getMaster]]}]
    }
    set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
    verdict utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "%.1f%% at the floorplan (54 +- 1)" $utilization]

    set aspect [expr {double([$die dy]) / [$die dx]}]
    verdict outline [expr {abs($aspect - 1.3) <= 0.013}] [format "%.2f x %.2f um, %.3f high to 1 wide (1.3 +- 1%%)" \
        [um [$die dx]] [um [$die dy]] $aspect]
    if {$failures} {
        exit 1
    }
    puts "CHECK PASS the floorplan's size"
    exit 0
}

# PLACED DESIGN
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend found [list [um [$box xMin]] $inst]
        }
    }
    lmap entry [lsort -real -index 0 $found] {lindex $entry 1}
}

# UPRIGHT PAIRS
# From the west, pair by pair, two macros across a channel that holds no
# row: the four payload banks (R180 with pins east, MX with pins west) with
# 18 um channels, flush with the core's top; the ring files (MY, R0) and
# then the state and metadata files (MY, MY) with 16 um channels, flush with
# its bottom.  No macro is turned: the router reaches M4 pins only along
# M4.
proc pairs {name macros orientations channel edge} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set ok [expr {[llength $macros] == 4}]
    set detail "[llength $macros] macros"
    foreach {west east} $macros {west_orient east_orient} $orientations {
        if {$east eq ""} break
        set left [$west getBBox]
        set right [$east getBBox]
        set gap [expr {[um [$right xMin]] - [um [$left xMax]]}]
        append detail [format ", %s/%s channel %.2f um" [$west getOrient] [$east getOrient] $gap]
        if {[$west getOrient] ne $west_orient || [$east getOrient] ne $east_orient || abs($gap - $channel) > 0.5} {
            set ok 0
        }
        foreach box [list $left $right] {
            if {($edge eq "top" && [um [expr {[$core yMax] - [$box yMax]}]] > 0.1)
                || ($edge eq "bottom" && [um [expr {[$box yMin] - [$core yMin]}]] > 0.1)} {
                set ok 0
            }
        }
        set rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < [$right xMin] && [$box xMax] > [$left xMax]
                && [$box yMin] < min([$left yMax], [$right yMax]) && [$box yMax] > max([$left yMin], [$right yMin])} {
                incr rows
            }
        }
        append detail ", $rows rows in it"
        if {$rows} {
            set ok 0
        }
    }
    verdict $name $ok $detail
}
pairs banks [macros_of fakeram_256x128] {R180 MX R180 MX} 18.0 top
set files [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
set files [lmap entry [lsort -real -index 0 [lmap inst $files {list [um [[$inst getBBox] xMin]] $inst}]] {lindex $entry 1}]
pairs register_files $files {MY R0 MY MY} 16.0 bottom

# KEEP-OUTS
# No cell within 2 um of a macro, and every macro inside the core.
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set halo [expr {round(2.0 * [$block getDefUnits]) - 1}]
set intruders 0
set outside 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo
            && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0 && $outside == 0}] "$intruders cells within 2 um of a macro, $outside macros off the core"

# PINS
# Every signal pin on the east edge, on M4 or M6, and none on a reserved M6
# track; clk within 2 um of the middle of the edge.
set reserved_pitch [expr {round(0.192 * [$block getDefUnits])}]
set reserved_offset [expr {round(0.016 * [$block getDefUnits])}]
set misplaced {}
set clock_ok 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMax] != [$die xMax] || $layer ni {M4 M6}
                || ($layer eq "M6" && ($middle - $reserved_offset) % $reserved_pitch == 0)} {
                lappend misplaced [$bterm getName]
            }
            if {[$bterm getName] eq "clk" && abs([um $middle] - [um [$die dy]] / 2) <= 2.0} {
                set clock_ok 1
            }
        }
    }
}
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] pins off the east edge, off M4 and M6, or on a reserved track [lrange $misplaced 0 4]"
verdict clock_pin $clock_ok "clk at the middle of the east edge"

# RESERVED M6 TRACKS
# A blockage on every third M6 track over the whole die, and no supply wire
# on any of them.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
}
set missing 0
set tracks 0
for {set y $reserved_offset} {$y + $reserved_offset <= [$die yMax]} {incr y $reserved_pitch} {
    incr tracks
    if {![dict exists $blocked $y]} {
        incr missing
    }
}
set crossing 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set first [expr {([$box yMin] - $reserved_offset + $reserved_pitch - 1) / $reserved_pitch}]
            if {$first * $reserved_pitch + $reserved_offset - [$box yMin] < 0} continue
            if {$first * $reserved_pitch + $reserved_offset < [$box yMax] + $reserved_offset} {
                incr crossing
            }
        }
    }
}
verdict reserved_tracks [expr {$missing == 0 && $crossing == 0}] "$tracks reserved M6 tracks, $missing without a blockage, $crossing supply wires on them"

# ROUTING LAYERS
# The flow routes no signal above M6, and no supply wire lies above M6.
set top_layer ""
foreach script [glob $::env(CHECK_FLOW)/*.tcl] {
    set text [read [open $script]]
    foreach {match layer} [regexp -all -inline -- {set_routing_layers\s+-signal\s+M\d+-(M\d+)} $text] {
        lappend top_layer $layer
    }
}
set high 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
                incr high
            }
        }
    }
}
verdict routing_layers [expr {[llength $top_layer] > 0 && [lsort -unique $top_layer] eq "M6" && $high == 0}] \
    "signal layers up to [lsort -unique $top_layer], $high supply shapes above M6"

# SCAN
# Every flop is a scan flop with SE driven from scan_en, and the chains run
# from each scan_in bit to its scan_out bit, through buffers and inverters,
# covering every flop once.
proc follow {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[follow [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set plain 0
set scan {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match SDFH* $name]} {
        dict set scan [$inst getName] 0
    }
}
set enable_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set enable_reached {}
while {[llength $enable_nets]} {
    lassign [lindex $enable_nets 0] net inverted
    set enable_nets [lrange $enable_nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE" && !$inverted && [string match SDFH* $name]} {
            dict set enable_reached [$inst getName] 1
        } elseif {[regexp {^(BUF|HB|INV)} $name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend enable_nets [list [$output getNet] [expr {$inverted ^ [string match INV* $name]}]]
                }
            }
        }
    }
}
verdict scan_flops [expr {$plain == 0 && [dict size $scan] > 0 && [dict size $enable_reached] == [dict size $scan]}] \
    "[dict size $scan] scan flops, $plain plain flops, [dict size $enable_reached] with SE on scan_en"

set chains 0
set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    while {1} {
        set next [follow $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict get $scan [$flop getName]]} {
            lappend broken "loop at [$flop getName]"
            break
        }
        dict set scan [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$index\]"]} {
        lappend broken "chain $index ends before scan_out\[$index\]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {$chains == 8 && $unchained == 0 && ![llength $broken] && $spread <= 1}] \
    "$chains chains of $lengths flops, $unchained flops on no chain [lrange $broken 0 2]"

# SUPPLIES
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
verdict supplies [expr {$unpowered == 0}] "$unpowered supply pins on no net"

if {$failures} {
    puts "CHECK FAIL $failures of the floorplan checks"
    exit 1
}
puts "CHECK PASS every floorplan check"
