source [file dirname [info script]]/open.tcl

# SCAN FLOPS
# Every DFFHQNxN becomes SDFHxN of the same Vt, under the same name, with SE
# on scan_en.  The masters differ in pins, so each flop is rebuilt rather than
# swapped.  SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Only the reset synchronizers' flops (DFFASRHQN) may stay unscanned.
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
puts "SCAN swapped $swapped flops, $plain plain flops left"
if {$plain > 0} {
    error "flops without a scan twin remain"
}

source [file dirname [info script]]/save.tcl
