source [file dirname [info script]]/open.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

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

# LEGAL PLACES
detailed_placement
check_placement -verbose

source [file dirname [info script]]/../common/save.tcl
