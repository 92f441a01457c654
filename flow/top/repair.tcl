source [file dirname [info script]]/open.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which the repairs keep,
# so the outside load and drive meet one known cell.
buffer_ports -inputs -outputs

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
